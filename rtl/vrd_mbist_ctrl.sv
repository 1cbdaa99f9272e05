// March C- memory BIST sequencer

module vrd_mbist_ctrl
  import vrd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  req,
  input  logic                  core_idle,
  output logic                  bist_active,
  output bist_cmd_t             cmd,
  input  logic [NUM_MACROS-1:0] fail,
  output logic                  ack,
  output logic                  accepted,
  output logic                  done,
  output logic [BIST_PASS_BITS-1:0] pass
);

  typedef enum logic [2:0] {
    IDLE,
    CLAIM,
    RUN,
    DRAIN,
    ANSWER
  } state_t;

  // March C- elements 0 to 5: w0, r0 w1, r1 w0, r0 w1 down, r1 w0 down, r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // Cycles from the last operation until every collar has compared it: the collar's command
  // register, the macro's read, the first compare level and the fail flag
  localparam logic [7:0] DRAIN_CYCLES = 8'd5;

  state_t     state;
  logic       gated_clk;
  logic       req_seen;
  logic       claim;
  logic       withdrawn;
  logic       answered;
  logic       answer_kept;
  logic [2:0] element;
  logic [7:0] count;
  logic       phase;
  logic       single_op;
  logic       descending;
  logic       last_op;
  logic       op_write;
  logic       op_data;
  logic       cmd_start;
  logic       cmd_enable;
  logic       cmd_write;
  logic [7:0] cmd_address;
  logic       cmd_data;
  logic [BIST_PASS_BITS-1:0] macro_pass;

  // Gate the clock while idle and the request is low and seen low
  vrd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((state != IDLE) | req | req_seen | bist_active | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Take a rising request only while the core is idle
  assign claim = req & ~req_seen & core_idle;

  // Answer a run only if its request stayed raised. A TAP reset lowers the request, and a request
  // raised after it must not take this run's result.
  assign answered = ~withdrawn & req;

  // Keep a given answer through a core reset until the TAP lowers its request, because the TAP
  // samples the result for up to two TCK periods after the acknowledge that it sees
  assign answer_kept = (state == ANSWER) & req;

  // Decode the current operation
  assign single_op = (element == 3'd0) | (element == LAST_ELEMENT);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign op_write = (element == 3'd0) | (~single_op & phase);
  assign op_data = (element == 3'd1) | (element == 3'd3) ? phase : (element == 3'd2) | (element == 3'd4) ? ~phase : 1'b0;
  assign last_op = (element == LAST_ELEMENT) & (count == 8'hFF);

  // Sequence the request, the run and the answer
  always_ff @(posedge gated_clk) begin
    if (rst & ~answer_kept) begin
      state <= IDLE;
      req_seen <= req;
      element <= '0;
      count <= '0;
      phase <= 1'b0;
    end else begin
      req_seen <= req;
      case (state)
        IDLE: begin
          if (claim) begin
            state <= CLAIM;
            element <= '0;
            count <= '0;
            phase <= 1'b0;
          end else if (req) begin
            state <= ANSWER;
          end
        end
        CLAIM: begin
          if (core_idle) begin
            state <= RUN;
          end else if (req) begin
            state <= ANSWER;
          end else begin
            state <= IDLE;
          end
        end
        RUN: begin
          if (last_op) begin
            state <= DRAIN;
            count <= '0;
          end else if (single_op | phase) begin
            phase <= 1'b0;
            count <= count + 8'd1;
            if (count == 8'hFF) begin
              element <= element + 3'd1;
            end
          end else begin
            phase <= 1'b1;
          end
        end
        DRAIN: begin
          count <= count + 8'd1;
          if (count == DRAIN_CYCLES - 8'd1) begin
            state <= answered ? ANSWER : IDLE;
          end
        end
        ANSWER: begin
          if (~req) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Own every macro port from the claim to the end of the drain.
  // A first symbol beat can be taken at the edge that raises bist_active, so the claim cycle
  // checks core_idle again and gives the macros back if that happened.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      bist_active <= 1'b0;
    end else if (state == IDLE) begin
      bist_active <= claim;
    end else if (state == CLAIM) begin
      bist_active <= core_idle;
    end else if (state == DRAIN) begin
      bist_active <= (count != DRAIN_CYCLES - 8'd1);
    end
  end

  // Note a request that falls during a claim or a run
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      withdrawn <= 1'b0;
    end else if (state == IDLE) begin
      withdrawn <= 1'b0;
    end else if (~req & (state != ANSWER)) begin
      withdrawn <= 1'b1;
    end
  end

  // Mark the first cycle of a claim, in which every collar clears its state
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      cmd_start <= 1'b0;
    end else begin
      cmd_start <= (state == IDLE) & claim;
    end
  end

  // Broadcast one operation a cycle
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      cmd_enable <= 1'b0;
      cmd_write <= 1'b0;
      cmd_address <= '0;
      cmd_data <= 1'b0;
    end else begin
      cmd_enable <= (state == RUN);
      cmd_write <= (state == RUN) & op_write;
      cmd_address <= descending ? ~count : count;
      cmd_data <= op_data;
    end
  end

  assign cmd.active = bist_active;
  assign cmd.start = cmd_start;
  assign cmd.enable = cmd_enable;
  assign cmd.write = cmd_write;
  assign cmd.address = cmd_address;
  assign cmd.data = cmd_data;

  // Report absent macros as failing
  for (genvar m = 0; m < BIST_PASS_BITS; m++) begin : g_pass
    if (m < NUM_MACROS) begin : g_present
      assign macro_pass[m] = ~fail[m];
    end else begin : g_absent
      assign macro_pass[m] = 1'b0;
    end
  end

  // Hold the answer until the request falls
  always_ff @(posedge gated_clk) begin
    if (rst & ~answer_kept) begin
      ack <= 1'b0;
      accepted <= 1'b0;
      done <= 1'b0;
      pass <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (req & ~claim) begin
            ack <= 1'b1;
            accepted <= 1'b0;
            done <= 1'b1;
            pass <= '0;
          end
        end
        CLAIM: begin
          if (~core_idle & req) begin
            ack <= 1'b1;
            accepted <= 1'b0;
            done <= 1'b1;
            pass <= '0;
          end
        end
        DRAIN: begin
          if ((count == DRAIN_CYCLES - 8'd1) & answered) begin
            ack <= 1'b1;
            accepted <= 1'b1;
            done <= 1'b1;
            pass <= macro_pass;
          end
        end
        ANSWER: begin
          if (~req) begin
            ack <= 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule

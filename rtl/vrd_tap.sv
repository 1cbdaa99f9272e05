// IEEE 1149.1 test access port

module vrd_tap
  import vrd_pkg::*;
(
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       tdo_en,
  output logic       bist_req,
  input  logic       bist_ack,
  input  logic       bist_accepted,
  input  logic       bist_done,
  input  logic [BIST_PASS_BITS-1:0] bist_pass
);

  // Controller states
  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR        = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR        = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE = 32'h2A5D_0001;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;
  logic [5:0]  dr_length;
  logic        in_reset;
  logic        request_update;
  logic        request_move;
  logic        pending;
  logic [BIST_STATUS_BITS-1:0] status;

  // Follow TMS through the controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  // Register the state
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  assign in_reset = (state == TEST_LOGIC_RESET);

  // Shift and update the instruction
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_IDCODE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (in_reset) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // Select the data register
  always_comb begin
    case (ir)
      IR_IDCODE: begin
        dr_length = 6'd32;
        dr_capture = IDCODE;
      end
      IR_BIST_CTRL: begin
        dr_length = 6'd1;
        dr_capture = '0;
      end
      IR_BIST_STATUS: begin
        dr_length = 6'(BIST_STATUS_BITS);
        dr_capture = 32'(status);
      end
      default: begin
        dr_length = 6'd1;
        dr_capture = '0;
      end
    endcase
  end

  // Enter TDI at the top bit of the selected length
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (i == int'(dr_length) - 1) begin
        dr_shifted[i] = tdi;
      end else if (i < 31) begin
        dr_shifted[i] = dr_shift[i + 1];
      end else begin
        dr_shifted[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // Enable and drive TDO from the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_en <= 1'b0;
    end else begin
      tdo_en <= (state == SHIFT_DR) | (state == SHIFT_IR);
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // Run the four-phase BIST handshake
  assign request_update = (state == UPDATE_DR) & (ir == IR_BIST_CTRL) & dr_shift[0];
  assign request_move = ~bist_req & ~bist_ack & (pending | request_update);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      pending <= 1'b0;
      bist_req <= 1'b0;
    end else if (in_reset) begin
      pending <= 1'b0;
      bist_req <= 1'b0;
    end else begin
      if (request_move) begin
        pending <= 1'b0;
      end else if (request_update) begin
        pending <= 1'b1;
      end
      if (request_move) begin
        bist_req <= 1'b1;
      end else if (bist_req & bist_ack) begin
        bist_req <= 1'b0;
      end
    end
  end

  // Keep the status clear from a request until its own answer
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status <= '0;
    end else if (in_reset) begin
      status <= '0;
    end else if (request_update) begin
      status <= '0;
    end else if (bist_req & bist_ack & ~pending) begin
      status <= {bist_pass, bist_done, bist_accepted};
    end
  end

endmodule

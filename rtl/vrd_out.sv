// Decoded frame output stage

module vrd_out
  import vrd_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         frame_valid,
  input  logic         frame_half,
  input  logic [2:0]   frame_depth,
  input  logic [63:0]  frame_status,
  output logic         frame_take,
  output logic         frame_done,

  output logic         mem_req,
  output logic [7:0]   mem_addr,
  input  logic         mem_gnt,
  input  logic         mem_valid,
  input  logic [127:0] mem_rdata,

  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tkeep,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,

  output logic         idle,
  output logic         busy,
  output logic [31:0]  frames_out,
  output logic [31:0]  frames_failed,
  output logic [63:0]  last_status,
  output logic         frame_done_toggle,
  output logic         frame_failed_toggle
);

  localparam int BUFFER_WORDS = 4;

  logic                      gated_clk;
  logic                      active;
  logic                      half;
  logic [2:0]                depth;
  logic [63:0]               status;
  logic                      failed;
  logic [4:0]                take_mask;
  logic                      take;

  logic [DEC_WORD_WIDTH-1:0] request_word;
  logic [DEC_WORD_WIDTH-1:0] requests_left;
  logic [DEC_WORD_WIDTH-1:0] requests_left_next;
  logic [2:0]                occupancy;
  logic [2:0]                occupancy_next;
  logic                      granted;

  logic [127:0]              buffer [BUFFER_WORDS];
  logic [1:0]                write_pointer;
  logic [1:0]                read_pointer;
  logic [2:0]                count;
  logic [31:0]               carry;
  logic                      phase;
  logic                      first_beat;
  logic [7:0]                beats_left;
  logic                      status_loaded;

  logic                      load_data;
  logic                      load_status;
  logic                      pop;
  logic                      last_data;
  logic                      status_sent;
  logic [127:0]              head;
  logic [63:0]               chunk;
  logic [63:0]               plain;
  logic [63:0]               sequence_bits;
  logic [7:0]                keep;
  logic [63:0]               data_bytes;

  logic                      beat_valid;
  logic [63:0]               beat_data;
  logic [7:0]                beat_keep;
  logic                      beat_status;
  logic                      skid_valid;
  logic [63:0]               skid_data;
  logic [7:0]                skid_keep;
  logic                      skid_status;
  logic                      send;
  logic                      fill;
  logic                      from_skid;
  logic [7:0]                lane_valid;
  logic [7:0]                lane_send;

  assign idle = ~active & ~frame_done;

  // Count a frame in the pass controller's queue as busy, since it leaves the input slot a cycle
  // before this stage takes it
  assign busy = ~idle | frame_valid;

  vrd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | frame_take | frame_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Take the next queued frame
  assign take = ~active & frame_valid;

  always_comb begin
    case (frame_depth)
      3'd1: take_mask = 5'b00001;
      3'd2: take_mask = 5'b00011;
      3'd3: take_mask = 5'b00111;
      3'd4: take_mask = 5'b01111;
      default: take_mask = 5'b11111;
    endcase
  end

  assign status_sent = m_axis_tvalid & m_axis_tready & m_axis_tuser;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      active <= 1'b0;
      frame_take <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      frame_take <= take;
      frame_done <= status_sent;
      if (take) begin
        active <= 1'b1;
      end else if (status_sent) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      half <= frame_half;
      depth <= frame_depth;
      status <= frame_status;
      failed <= |(take_mask & ~frame_status[4:0]);
    end
  end

  // Request words 0 to 14 I of the half while the buffer has room
  assign granted = mem_req & mem_gnt;
  assign occupancy_next = occupancy + 3'(granted) - 3'(pop);
  assign requests_left_next = requests_left - DEC_WORD_WIDTH'(granted);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      mem_req <= 1'b0;
      request_word <= '0;
      requests_left <= '0;
      occupancy <= '0;
    end else if (take) begin
      mem_req <= 1'b1;
      request_word <= '0;
      requests_left <= DEC_WORD_WIDTH'(14 * int'(frame_depth) + 1);
      occupancy <= '0;
    end else begin
      mem_req <= active & (requests_left_next != '0) & (occupancy_next < 3'(BUFFER_WORDS));
      request_word <= request_word + DEC_WORD_WIDTH'(granted);
      requests_left <= requests_left_next;
      occupancy <= occupancy_next;
    end
  end

  assign mem_addr = {half, request_word};

  // Realign each word so that a buffer entry holds beats 2j - 1 and 2j
  always_ff @(posedge gated_clk) begin
    if (mem_valid) begin
      buffer[write_pointer] <= {carry, mem_rdata[127:32]};
      carry <= mem_rdata[31:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst | take) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(mem_valid);
      read_pointer <= read_pointer + 2'(pop);
      count <= count + 3'(mem_valid) - 3'(pop);
    end
  end

  // Choose the next beat while the skid register is empty
  assign last_data = (beats_left == 8'd1);
  assign load_data = ~skid_valid & active & (beats_left != 8'd0) & (count >= (first_beat ? 3'd2 : 3'd1));
  assign load_status = ~skid_valid & active & (beats_left == 8'd0) & ~status_loaded;
  assign pop = load_data & (phase | last_data);

  // Entry 0 holds only beat 0 in its lower half. The first beat waits for entry 1 as well,
  // so that reads granted every other cycle still keep up with one beat per cycle.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      phase <= 1'b0;
      first_beat <= 1'b0;
      beats_left <= '0;
      status_loaded <= 1'b0;
    end else if (take) begin
      phase <= 1'b1;
      first_beat <= 1'b1;
      beats_left <= 8'(28 * int'(frame_depth));
      status_loaded <= 1'b0;
    end else begin
      if (load_data) begin
        phase <= ~pop;
        first_beat <= 1'b0;
        beats_left <= beats_left - 8'd1;
      end
      if (load_status) begin
        status_loaded <= 1'b1;
      end
    end
  end

  // Derandomize and put code byte 8b + i in byte lane i
  vrd_derand #(
    .WIDTH (64)
  ) u_derand (
    .clk     (gated_clk),
    .rst     (rst),
    .init    (take),
    .advance (load_data),
    .bits    (sequence_bits)
  );

  assign head = buffer[read_pointer];
  assign chunk = phase ? head[63:0] : head[127:64];
  assign plain = chunk ^ sequence_bits;
  assign keep = last_data ? (8'hFF >> depth) : 8'hFF;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      data_bytes[8*i +: 8] = plain[63 - 8*i -: 8] & {8{keep[i]}};
    end
  end

  // Form the beat, data or status
  assign beat_valid = load_data | load_status;
  assign beat_data = load_status ? status : data_bytes;
  assign beat_keep = load_status ? 8'hFF : keep;
  assign beat_status = load_status;

  // Hold one beat in the skid register while the port stalls.
  // Every beat is also copied into the skid register, so with skid_valid low it equals the
  // output register. The output register can then load in every cycle that the port allows,
  // and tready reaches it through one gate and the load mux, within the port's input budget.
  assign send = ~m_axis_tvalid | m_axis_tready;
  assign fill = skid_valid | beat_valid;
  assign from_skid = skid_valid | ~beat_valid;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= ~send & fill;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      skid_data <= '0;
      skid_keep <= '0;
      skid_status <= 1'b0;
    end else if (beat_valid) begin
      skid_data <= beat_data;
      skid_keep <= beat_keep;
      skid_status <= beat_status;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
    end else if (send) begin
      m_axis_tvalid <= fill;
      m_axis_tlast <= from_skid ? skid_status : beat_status;
      m_axis_tuser <= from_skid ? skid_status : beat_status;
    end
  end

  // Keep a copy of tvalid in every byte lane, so that tready drives eight small load enables
  // instead of one with 72 flip-flops behind it. The copies stay apart only because synthesis
  // keeps every register.
  assign lane_send = ~lane_valid | {8{m_axis_tready}};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      lane_valid <= '0;
    end else if (send) begin
      lane_valid <= {8{fill}};
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (rst) begin
        m_axis_tdata[8*i +: 8] <= '0;
        m_axis_tkeep[i] <= 1'b0;
      end else if (lane_send[i]) begin
        m_axis_tdata[8*i +: 8] <= from_skid ? skid_data[8*i +: 8] : beat_data[8*i +: 8];
        m_axis_tkeep[i] <= from_skid ? skid_keep[i] : beat_keep[i];
      end
    end
  end

  // Count a frame in the cycle after its status beat, to keep tready out of the counters
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      frames_out <= '0;
      frames_failed <= '0;
      last_status <= '0;
      frame_done_toggle <= 1'b0;
      frame_failed_toggle <= 1'b0;
    end else if (frame_done) begin
      frames_out <= frames_out + 32'd1;
      last_status <= status;
      frame_done_toggle <= ~frame_done_toggle;
      if (failed) begin
        frames_failed <= frames_failed + 32'd1;
        frame_failed_toggle <= ~frame_failed_toggle;
      end
    end
  end

endmodule

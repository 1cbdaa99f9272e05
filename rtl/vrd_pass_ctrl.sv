// Frame and pass controller

module vrd_pass_ctrl
  import vrd_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        scan_en,

  input  logic                                        frame_pending,
  input  logic                                        frame_slot,
  input  logic [2:0]                                  frame_depth,
  input  logic [2:0]                                  frame_pass_limit,
  input  logic [15:0]                                 frame_seq,
  output logic                                        frame_start,
  output logic                                        slot_release,
  output logic                                        slot_release_id,

  output logic                                        eng_start,
  output logic [NUM_ENGINES-1:0][BIT_INDEX_WIDTH-1:0] eng_seg_start,
  output logic [NUM_ENGINES-1:0][BIT_INDEX_WIDTH-1:0] eng_seg_end,
  output logic [BIT_INDEX_WIDTH-1:0]                  eng_frame_bits,
  output logic                                        eng_use_mask,
  input  logic [NUM_ENGINES-1:0]                      eng_done,
  output logic                                        rd_slot,
  output logic                                        dec_half,

  output logic                                        rs_start,
  output logic [2:0]                                  rs_depth,
  output logic [4:0]                                  rs_decode_mask,
  input  logic                                        rs_done,
  input  logic [4:0]                                  rs_cw_ok,
  input  logic [24:0]                                 rs_cw_errors,

  output logic                                        pb_start,
  output logic [2:0]                                  pb_depth,
  output logic [4:0]                                  pb_cw_ok,
  input  logic                                        pb_done,

  output logic                                        out_frame_valid,
  output logic                                        out_frame_half,
  output logic [2:0]                                  out_frame_depth,
  output logic [63:0]                                 out_frame_status,
  input  logic                                        out_frame_take,
  input  logic                                        out_frame_done,

  output logic                                        idle,
  output logic                                        decoding
);

  localparam int E = NUM_ENGINES;

  // Eight rows so that every depth code reads a defined entry; rows 0, 6 and 7 stay zero
  typedef logic [7:0][E-1:0][BIT_INDEX_WIDTH-1:0] segment_table_t;

  // Segment bounds of every engine at every depth
  function automatic segment_table_t segment_table(input bit upper);
    segment_table_t bounds;
    int bits;
    int words;
    int first;
    int count;
    bounds = '0;
    for (int d = 1; d <= MAX_DEPTH; d++) begin
      bits = 32 + 2040 * d;
      words = (bits + 127) / 128;
      first = 0;
      for (int e = 0; e < E; e++) begin
        count = words / E + ((e < words % E) ? 1 : 0);
        if (upper) begin
          bounds[d][e] = BIT_INDEX_WIDTH'((128 * (first + count) < bits) ? 128 * (first + count) : bits);
        end else begin
          bounds[d][e] = BIT_INDEX_WIDTH'(128 * first);
        end
        first = first + count;
      end
    end
    return bounds;
  endfunction

  localparam segment_table_t SEGMENT_START = segment_table(1'b0);
  localparam segment_table_t SEGMENT_END = segment_table(1'b1);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SETTLE,
    ENGINES,
    DECODE,
    DECIDE,
    BUILD
  } state_t;

  typedef struct packed {
    logic        half;
    logic [2:0]  depth;
    logic [63:0] status;
  } queue_entry_t;

  logic           gated_clk;
  state_t         state;
  logic           slot;
  logic           half;
  logic [2:0]     depth;
  logic [2:0]     pass_limit;
  logic [15:0]    seq;
  logic [4:0]     depth_mask;
  logic [4:0]     corrected;
  logic [24:0]    corrected_symbols;
  logic [2:0]     passes;
  logic [E-1:0]   engines_done;
  logic [4:0]     newly_corrected;
  logic           finished;
  logic [1:0]     half_busy;
  logic           free_half;
  logic           launch;
  logic           sending_half;

  queue_entry_t   queue [2];
  logic           queue_write;
  logic           queue_read;
  logic [1:0]     queue_count;
  logic           push;
  queue_entry_t   push_entry;

  assign idle = (state == IDLE) & (half_busy == 2'b00);
  assign decoding = (state != IDLE);

  vrd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (~idle | frame_pending | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Pick a free half of the decoded-bit store
  assign free_half = half_busy[0];
  assign launch = (state == IDLE) & frame_pending & (half_busy != 2'b11);

  always_comb begin
    case (depth)
      3'd1: depth_mask = 5'b00001;
      3'd2: depth_mask = 5'b00011;
      3'd3: depth_mask = 5'b00111;
      3'd4: depth_mask = 5'b01111;
      default: depth_mask = 5'b11111;
    endcase
  end

  assign newly_corrected = rs_cw_ok & depth_mask & ~corrected;
  assign finished = (corrected == depth_mask) | (passes == pass_limit);

  // Sequence passes. The input stage writes the frame's last word two cycles after
  // frame_start, so the engines start one cycle after that.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state <= IDLE;
      frame_start <= 1'b0;
      eng_start <= 1'b0;
      rs_start <= 1'b0;
      pb_start <= 1'b0;
      slot_release <= 1'b0;
      push <= 1'b0;
      engines_done <= '0;
    end else begin
      frame_start <= 1'b0;
      eng_start <= 1'b0;
      rs_start <= 1'b0;
      pb_start <= 1'b0;
      slot_release <= 1'b0;
      push <= 1'b0;
      case (state)
        IDLE: begin
          if (launch) begin
            frame_start <= 1'b1;
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= SETTLE;
        end
        SETTLE: begin
          eng_start <= 1'b1;
          engines_done <= '0;
          state <= ENGINES;
        end
        ENGINES: begin
          engines_done <= engines_done | eng_done;
          if (&(engines_done | eng_done)) begin
            rs_start <= 1'b1;
            state <= DECODE;
          end
        end
        DECODE: begin
          if (rs_done) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (finished) begin
            slot_release <= 1'b1;
            push <= 1'b1;
            state <= IDLE;
          end else begin
            pb_start <= 1'b1;
            state <= BUILD;
          end
        end
        BUILD: begin
          if (pb_done) begin
            eng_start <= 1'b1;
            engines_done <= '0;
            state <= ENGINES;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Capture the frame when its first pass is launched
  logic launch_clk;

  vrd_clock_gate u_launch_gate (
    .clk         (gated_clk),
    .enable      (rst | launch),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    if (rst) begin
      slot <= 1'b0;
      half <= 1'b0;
      depth <= 3'd1;
      pass_limit <= 3'd1;
      seq <= '0;
    end else begin
      slot <= frame_slot;
      half <= free_half;
      depth <= frame_depth;
      pass_limit <= frame_pass_limit;
      seq <= frame_seq;
    end
  end

  always_ff @(posedge launch_clk) begin
    if (rst) begin
      eng_frame_bits <= '0;
      eng_seg_start <= '0;
      eng_seg_end <= '0;
    end else begin
      eng_frame_bits <= frame_bits(frame_depth);
      for (int e = 0; e < E; e++) begin
        eng_seg_start[e] <= SEGMENT_START[frame_depth][e];
        eng_seg_end[e] <= SEGMENT_END[frame_depth][e];
      end
    end
  end

  // Keep per-codeword results across passes
  always_ff @(posedge gated_clk) begin
    if (rst | launch) begin
      corrected <= '0;
      corrected_symbols <= '0;
      passes <= '0;
      eng_use_mask <= 1'b0;
    end else begin
      if ((state == DECODE) & rs_done) begin
        corrected <= corrected | newly_corrected;
        passes <= passes + 3'd1;
        for (int c = 0; c < 5; c++) begin
          if (newly_corrected[c]) begin
            corrected_symbols[5*c +: 5] <= rs_cw_errors[5*c +: 5];
          end
        end
      end
      if (pb_start) begin
        eng_use_mask <= 1'b1;
      end
    end
  end

  assign rd_slot = slot;
  assign dec_half = half;
  assign slot_release_id = slot;
  assign rs_depth = depth;
  assign rs_decode_mask = depth_mask & ~corrected;
  assign pb_depth = depth;
  assign pb_cw_ok = corrected;

  // Hold each half from launch until the output stage has sent its frame
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      half_busy <= 2'b00;
      sending_half <= 1'b0;
    end else begin
      if (launch) begin
        half_busy[free_half] <= 1'b1;
      end
      if (out_frame_done) begin
        half_busy[sending_half] <= 1'b0;
      end
      if (out_frame_take) begin
        sending_half <= out_frame_half;
      end
    end
  end

  // Output queue in decoding order
  assign push_entry.half = half;
  assign push_entry.depth = depth;
  assign push_entry.status = {seq, 7'h00, corrected_symbols, 5'h00, passes, depth, corrected};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_write <= ~queue_write;
      end
      if (out_frame_take) begin
        queue_read <= ~queue_read;
      end
      queue_count <= queue_count + 2'(push) - 2'(out_frame_take);
    end
  end

  logic queue_clk;

  vrd_clock_gate u_queue_gate (
    .clk         (gated_clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue[queue_write] <= push_entry;
  end

  assign out_frame_valid = (queue_count != 2'd0);
  assign out_frame_half = queue[queue_read].half;
  assign out_frame_depth = queue[queue_read].depth;
  assign out_frame_status = queue[queue_read].status;

endmodule

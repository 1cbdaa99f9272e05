// Symbol input stage

module vrd_sym_in
  import vrd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic [31:0]               s_axis_tdata,
  input  logic                      s_axis_tvalid,
  output logic                      s_axis_tready,
  input  logic                      s_axis_tlast,

  input  logic                      cfg_enable,
  input  logic [2:0]                cfg_depth,
  input  logic [2:0]                cfg_pass_limit,
  input  logic                      bist_active,

  output logic                      wr_valid,
  output logic                      wr_slot,
  output logic [SYM_WORD_WIDTH-1:0] wr_word,
  output logic [119:0]              wr_data,

  output logic                      frame_pending,
  output logic                      frame_slot,
  output logic [2:0]                frame_depth,
  output logic [2:0]                frame_pass_limit,
  output logic [15:0]               frame_seq,
  input  logic                      frame_start,
  input  logic                      slot_release,
  input  logic                      slot_release_id,

  output logic                      idle,
  output logic                      busy,
  output logic [31:0]               frames_in,
  output logic [31:0]               len_errors,
  output logic                      len_error_toggle
);

  logic                      gated_clk;

  logic                      receiving;
  logic                      dropping;
  logic                      at_last;
  logic                      pending;
  logic                      reject;
  logic                      ready;
  logic [11:0]               beat;
  logic [11:0]               last_beat;
  logic [2:0]                lane;
  logic [SYM_WORD_WIDTH-1:0] word;
  logic [95:0]               pack;
  logic                      fill_slot;
  logic [1:0]                slot_full;
  logic [2:0]                depth;
  logic [2:0]                pass_limit;

  logic                      accept;
  logic                      frame_beat;
  logic                      first_beat;
  logic                      good_end;
  logic                      long_error;
  logic                      short_error;
  logic                      next_beat;
  logic                      write_word;
  logic                      beat_taken;
  logic                      beat_write;
  logic                      beat_slot;
  logic [2:0]                beat_lane;
  logic [SYM_WORD_WIDTH-1:0] beat_word;
  logic [23:0]               beat_pairs;
  logic [95:0]               pack_next;
  logic                      receiving_next;
  logic                      dropping_next;
  logic                      at_last_next;
  logic                      pending_next;
  logic                      reject_next;
  logic                      fill_slot_next;
  logic [1:0]                slot_full_next;
  logic                      ready_next;
  logic                      frame_counted;
  logic                      error_counted;

  // Clock only while a frame or a beat is present
  vrd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | s_axis_tvalid | beat_taken | wr_valid | frame_counted | error_counted | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The enable is sampled as each beat is offered, so a write to CTRL takes effect at once.
  // The frame_start term lets the held last beat through in the cycle the pass starts.
  assign s_axis_tready = ~rst & ~bist_active & (frame_start | (ready & (receiving | dropping | cfg_enable)));
  assign accept = s_axis_tvalid & s_axis_tready;

  // Classify the beat
  assign frame_beat = accept & ~dropping;
  assign first_beat = frame_beat & ~receiving;
  assign good_end = frame_beat & at_last & pending;
  assign long_error = frame_beat & at_last & ~pending;
  assign short_error = frame_beat & ~at_last & s_axis_tlast;
  assign next_beat = frame_beat & ~at_last & ~s_axis_tlast;

  assign write_word = (next_beat & (lane == 3'd4)) | good_end;

  // Frame state
  assign receiving_next = (receiving | first_beat) & ~good_end & ~long_error & ~short_error;
  assign dropping_next = (dropping & ~(accept & s_axis_tlast)) | long_error;
  assign at_last_next = receiving_next & (at_last | (next_beat & ~first_beat & (beat + 12'd1 == last_beat)));
  assign pending_next = receiving_next & (pending | (at_last & ~reject & s_axis_tvalid & s_axis_tlast));
  assign reject_next = receiving_next & (reject | (at_last & ~pending & s_axis_tvalid & ~s_axis_tlast));

  // Slot state
  assign fill_slot_next = fill_slot ^ good_end;

  always_comb begin
    slot_full_next = slot_full;
    if (slot_release) begin
      slot_full_next[slot_release_id] = 1'b0;
    end
    if (good_end) begin
      slot_full_next[fill_slot] = 1'b1;
    end
  end

  // Ready for the next cycle
  always_comb begin
    if (dropping_next) begin
      ready_next = 1'b1;
    end else if (receiving_next) begin
      ready_next = ~at_last_next | reject_next;
    end else begin
      ready_next = ~slot_full_next[fill_slot_next];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      receiving <= 1'b0;
      dropping <= 1'b0;
      at_last <= 1'b0;
      pending <= 1'b0;
      reject <= 1'b0;
      ready <= 1'b1;
      fill_slot <= 1'b0;
      slot_full <= '0;
    end else begin
      receiving <= receiving_next;
      dropping <= dropping_next;
      at_last <= at_last_next;
      pending <= pending_next;
      reject <= reject_next;
      ready <= ready_next;
      fill_slot <= fill_slot_next;
      slot_full <= slot_full_next;
    end
  end

  // Capture the configuration with the first beat
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      depth <= 3'd1;
      pass_limit <= 3'd1;
      last_beat <= '0;
    end else if (first_beat) begin
      depth <= cfg_depth;
      pass_limit <= cfg_pass_limit;
      last_beat <= frame_beats(cfg_depth) - 12'd1;
    end
  end

  // Count beats, lanes and words
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      beat <= '0;
      lane <= '0;
      word <= '0;
    end else if (next_beat) begin
      beat <= beat + 12'd1;
      if (lane == 3'd4) begin
        lane <= '0;
        word <= word + 1'b1;
      end else begin
        lane <= lane + 3'd1;
      end
    end else if (~receiving_next) begin
      beat <= '0;
      lane <= '0;
      word <= '0;
    end
  end

  // Register each beat's pairs and position, then pack them a cycle later. This keeps
  // the wide data registers off the paths that start at the stream handshake.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      beat_taken <= 1'b0;
      beat_write <= 1'b0;
    end else begin
      beat_taken <= next_beat | good_end;
      beat_write <= write_word;
    end
  end

  always_ff @(posedge gated_clk) begin
    beat_pairs <= {s_axis_tdata[29:24], s_axis_tdata[21:16], s_axis_tdata[13:8], s_axis_tdata[5:0]};
    beat_lane <= lane;
    beat_word <= word;
    beat_slot <= fill_slot;
  end

  // Pack four pairs per beat, clearing the word at its first beat
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (int'(beat_lane) == j) begin
        pack_next[24*j +: 24] = beat_pairs;
      end else if (beat_lane == 3'd0) begin
        pack_next[24*j +: 24] = '0;
      end else begin
        pack_next[24*j +: 24] = pack[24*j +: 24];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (beat_taken) begin
      pack <= pack_next;
    end
  end

  // Write whole soft words
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= beat_write;
    end
  end

  logic write_clk;

  vrd_clock_gate u_write_gate (
    .clk         (gated_clk),
    .enable      (beat_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_slot <= beat_slot;
    wr_word <= beat_word;
    wr_data <= {(beat_lane == 3'd4) ? beat_pairs : 24'h0, pack_next};
  end

  // Count in the cycle after the beat, to keep tvalid out of the counters
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      frame_counted <= 1'b0;
      error_counted <= 1'b0;
    end else begin
      frame_counted <= good_end;
      error_counted <= long_error | short_error;
    end
  end

  logic counter_clk;

  vrd_clock_gate u_counter_gate (
    .clk         (gated_clk),
    .enable      (rst | frame_counted | error_counted),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (rst) begin
      frames_in <= '0;
      len_errors <= '0;
      len_error_toggle <= 1'b0;
    end else begin
      if (frame_counted) begin
        frames_in <= frames_in + 32'd1;
      end
      if (error_counted) begin
        len_errors <= len_errors + 32'd1;
        len_error_toggle <= ~len_error_toggle;
      end
    end
  end

  assign frame_pending = pending;
  assign frame_slot = fill_slot;
  assign frame_depth = depth;
  assign frame_pass_limit = pass_limit;
  assign frame_seq = frames_in[15:0];

  assign idle = ~receiving & ~dropping & (slot_full == 2'b00);
  assign busy = ~idle;

endmodule

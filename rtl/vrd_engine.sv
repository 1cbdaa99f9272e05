// Viterbi engine

module vrd_engine
  import vrd_pkg::bist_cmd_t, vrd_pkg::BIT_INDEX_WIDTH, vrd_pkg::SYM_WORD_WIDTH, vrd_pkg::MASK_WORD_WIDTH;
  import vrd_pkg::DEC_WORD_WIDTH, vrd_pkg::METRIC_WIDTH, vrd_pkg::PAIRS_PER_WORD, vrd_pkg::SYNC_MARKER;
  import vrd_pkg::WARMUP_STEPS, vrd_pkg::TAIL_STEPS, vrd_pkg::PIN_PENALTY;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  bist_cmd_t                  bist_cmd,
  output logic                       bist_fail,

  input  logic                       start,
  input  logic [BIT_INDEX_WIDTH-1:0] seg_start,
  input  logic [BIT_INDEX_WIDTH-1:0] seg_end,
  input  logic [BIT_INDEX_WIDTH-1:0] frame_bits,
  input  logic                       seg_first,
  input  logic                       seg_last,
  input  logic                       use_mask,
  output logic                       busy,
  output logic                       done,

  output logic                       sym_req,
  output logic [SYM_WORD_WIDTH-1:0]  sym_word,
  input  logic                       sym_gnt,
  input  logic                       sym_valid,
  input  logic [119:0]               sym_data,

  output logic                       mask_req,
  output logic [MASK_WORD_WIDTH-1:0] mask_addr,
  input  logic                       mask_gnt,
  input  logic                       mask_valid,
  input  logic [127:0]               mask_data,

  output logic                       dec_req,
  output logic [DEC_WORD_WIDTH-1:0]  dec_addr,
  output logic [127:0]               dec_data,
  input  logic                       dec_gnt
);

  localparam int STEP_WIDTH = BIT_INDEX_WIDTH;
  localparam int SYM_SLOTS = 3;
  localparam int MASK_SLOTS = 2;
  localparam int DIVIDE_CYCLES = STEP_WIDTH - 4;

  typedef logic [STEP_WIDTH-1:0] step_t;

  // Gate the clock while idle
  logic gated_clk;

  vrd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | start | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Take the segment at start

  step_t segment_start;
  step_t segment_end;
  step_t frame_length;
  logic  segment_first;
  logic  segment_last;
  logic  mask_used;
  step_t first_step;
  step_t step_end;
  step_t last_step;
  step_t setup_first_step;
  step_t tail_end;

  logic segment_clk;

  vrd_clock_gate u_segment_gate (
    .clk         (gated_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    segment_start <= seg_start;
    segment_end <= seg_end;
    frame_length <= frame_bits;
    segment_first <= seg_first;
    segment_last <= seg_last;
    mask_used <= use_mask;
  end

  // Find steps t0 and t1 in the setup cycle after start
  assign setup_first_step = segment_first ? '0 : segment_start - step_t'(WARMUP_STEPS);
  assign tail_end = segment_end + step_t'(TAIL_STEPS);

  // Sequence the engine

  logic       setup;
  logic       dividing;
  logic       running;
  logic       finished;
  logic [3:0] divide_count;
  logic [4:0] divide_remainder;
  logic [9:0] divide_bits;
  logic [5:0] divide_trial;
  logic       divide_subtract;
  logic       divide_last;

  assign divide_trial = {divide_remainder, divide_bits[9]};
  assign divide_subtract = divide_trial >= 6'(PAIRS_PER_WORD);
  assign divide_last = dividing && (divide_count == 4'(DIVIDE_CYCLES));

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      setup <= 1'b0;
      dividing <= 1'b0;
      running <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      setup <= 1'b1;
      dividing <= 1'b0;
      running <= 1'b0;
    end else begin
      setup <= 1'b0;
      done <= finished;
      if (setup) begin
        dividing <= 1'b1;
      end
      if (divide_last) begin
        dividing <= 1'b0;
        running <= 1'b1;
      end
      if (finished) begin
        running <= 1'b0;
      end
      if (done) begin
        busy <= 1'b0;
      end
    end
  end

  logic step_limit_clk;

  vrd_clock_gate u_step_limit_gate (
    .clk         (gated_clk),
    .enable      (setup | dividing),
    .test_enable (scan_en),
    .gated_clk   (step_limit_clk)
  );

  always_ff @(posedge step_limit_clk) begin
    if (setup) begin
      first_step <= setup_first_step;
      step_end <= (segment_last || tail_end > frame_length) ? frame_length : tail_end;
    end
    if (dividing) begin
      last_step <= step_end - step_t'(1);
    end
  end

  // Divide t0 by 20 for the first soft word and lane, one quotient bit per cycle.
  // The top four bits of t0 are below 20, so they load the remainder directly.
  always_ff @(posedge gated_clk) begin
    if (setup) begin
      divide_count <= '0;
      divide_remainder <= {1'b0, setup_first_step[STEP_WIDTH-1:10]};
      divide_bits <= setup_first_step[9:0];
    end else if (dividing && !divide_last) begin
      divide_count <= divide_count + 4'd1;
      divide_remainder <= divide_subtract ? 5'(divide_trial - 6'(PAIRS_PER_WORD)) : divide_trial[4:0];
      divide_bits <= {divide_bits[8:0], divide_subtract};
    end
  end

  // Issue one step per cycle

  logic       issue;
  step_t      issue_step;
  logic [4:0] lane;
  logic       traceback_stall;
  logic [1:0] sym_count;
  logic [1:0] mask_count;
  logic       sym_pop;
  logic       mask_pop;

  assign issue = running && (issue_step != step_end) && (sym_count != 2'd0)
                 && (!mask_used || mask_count != 2'd0) && !traceback_stall;
  assign sym_pop = issue && (lane == 5'(PAIRS_PER_WORD - 1));
  assign mask_pop = issue && mask_used && (issue_step[5:0] == 6'd63);

  always_ff @(posedge gated_clk) begin
    if (divide_last) begin
      issue_step <= first_step;
      lane <= divide_remainder;
    end else if (issue) begin
      issue_step <= issue_step + step_t'(1);
      lane <= sym_pop ? 5'd0 : lane + 5'd1;
    end
  end

  // Prefetch the head soft word and two more

  logic [SYM_SLOTS-1:0][119:0] sym_buffer;
  logic [1:0]                  sym_inflight;
  step_t                       sym_pair;
  logic                        sym_grant;
  logic [2:0]                  sym_slots_kept;
  logic                        sym_more_kept;
  logic                        sym_more_granted;
  logic                        sym_want_kept;
  logic                        sym_want_granted;

  // Decide the next request for both outcomes of the grant, because the grant
  // arrives late in the cycle
  assign sym_grant = sym_req && sym_gnt;
  assign sym_slots_kept = 3'(sym_count) + 3'(sym_inflight) - 3'(sym_pop);
  assign sym_more_kept = sym_pair < step_end;
  assign sym_more_granted = sym_pair + step_t'(PAIRS_PER_WORD) < step_end;
  assign sym_want_kept = sym_more_kept && (sym_slots_kept < 3'(SYM_SLOTS));
  assign sym_want_granted = sym_more_granted && (sym_slots_kept + 3'd1 < 3'(SYM_SLOTS));

  // Request words before t1 while a slot is free
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sym_req <= 1'b0;
      sym_word <= '0;
      sym_count <= '0;
      sym_inflight <= '0;
    end else if (divide_last) begin
      sym_req <= 1'b0;
      sym_word <= divide_bits[SYM_WORD_WIDTH-1:0];
      sym_count <= '0;
      sym_inflight <= '0;
    end else begin
      sym_req <= running && (sym_grant ? sym_want_granted : sym_want_kept);
      if (sym_grant) begin
        sym_word <= sym_word + SYM_WORD_WIDTH'(1);
      end
      sym_count <= sym_count + 2'(sym_valid) - 2'(sym_pop);
      sym_inflight <= sym_inflight + 2'(sym_grant) - 2'(sym_valid);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (divide_last) begin
      sym_pair <= first_step - step_t'(divide_remainder);
    end else if (sym_grant) begin
      sym_pair <= sym_pair + step_t'(PAIRS_PER_WORD);
    end
  end

  // Keep the head word in slot 0
  logic sym_buffer_clk;

  vrd_clock_gate u_sym_buffer_gate (
    .clk         (gated_clk),
    .enable      (sym_pop | sym_valid),
    .test_enable (scan_en),
    .gated_clk   (sym_buffer_clk)
  );

  always_ff @(posedge sym_buffer_clk) begin
    for (int i = 0; i < SYM_SLOTS; i++) begin
      if (sym_pop) begin
        if (sym_valid && i == int'(sym_count) - 1) begin
          sym_buffer[i] <= sym_data;
        end else if (i < SYM_SLOTS - 1) begin
          sym_buffer[i] <= sym_buffer[i+1];
        end
      end else if (sym_valid && i == int'(sym_count)) begin
        sym_buffer[i] <= sym_data;
      end
    end
  end

  // Prefetch mask words in passes that use the mask

  logic [MASK_SLOTS-1:0][127:0] mask_buffer;
  logic [1:0]                   mask_inflight;
  logic                         mask_grant;
  logic [2:0]                   mask_slots_kept;
  logic                         mask_more_kept;
  logic                         mask_more_granted;
  logic                         mask_want_kept;
  logic                         mask_want_granted;

  assign mask_grant = mask_req && mask_gnt;
  assign mask_slots_kept = 3'(mask_count) + 3'(mask_inflight) - 3'(mask_pop);
  assign mask_more_kept = {mask_addr, 6'd0} < step_end;
  assign mask_more_granted = {mask_addr + MASK_WORD_WIDTH'(1), 6'd0} < step_end;
  assign mask_want_kept = mask_more_kept && (mask_slots_kept < 3'(MASK_SLOTS));
  assign mask_want_granted = mask_more_granted && (mask_slots_kept + 3'd1 < 3'(MASK_SLOTS));

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      mask_req <= 1'b0;
      mask_addr <= '0;
      mask_count <= '0;
      mask_inflight <= '0;
    end else if (divide_last) begin
      mask_req <= 1'b0;
      mask_addr <= first_step[STEP_WIDTH-1:6];
      mask_count <= '0;
      mask_inflight <= '0;
    end else begin
      mask_req <= running && mask_used && (mask_grant ? mask_want_granted : mask_want_kept);
      if (mask_grant) begin
        mask_addr <= mask_addr + MASK_WORD_WIDTH'(1);
      end
      mask_count <= mask_count + 2'(mask_valid) - 2'(mask_pop);
      mask_inflight <= mask_inflight + 2'(mask_grant) - 2'(mask_valid);
    end
  end

  logic mask_buffer_clk;

  vrd_clock_gate u_mask_buffer_gate (
    .clk         (gated_clk),
    .enable      (mask_pop | mask_valid),
    .test_enable (scan_en),
    .gated_clk   (mask_buffer_clk)
  );

  always_ff @(posedge mask_buffer_clk) begin
    for (int i = 0; i < MASK_SLOTS; i++) begin
      if (mask_pop) begin
        if (mask_valid && i == int'(mask_count) - 1) begin
          mask_buffer[i] <= mask_data;
        end else if (i < MASK_SLOTS - 1) begin
          mask_buffer[i] <= mask_buffer[i+1];
        end
      end else if (mask_valid && i == int'(mask_count)) begin
        mask_buffer[i] <= mask_data;
      end
    end
  end

  // Select the pair of the step

  logic [5:0]           pair;
  logic [2:0]           soft_g1;
  logic [2:0]           soft_g2;
  logic                 pinned;
  logic                 pin_value;
  logic [5:0]           mask_offset;
  logic [3:0][3:0]      pair_metric;
  logic [1:0][3:0][7:0] branch_metric_next;
  logic [3:0][4:0]      branch_delta_next;

  always_comb begin
    pair = '0;
    for (int l = 0; l < PAIRS_PER_WORD; l++) begin
      if (lane == 5'(l)) begin
        pair = sym_buffer[0][6*l +: 6];
      end
    end
  end

  assign soft_g1 = pair[5:3];
  assign soft_g2 = pair[2:0];
  assign mask_offset = issue_step[5:0];

  // Pin the sync marker in every pass and stored flags with the mask
  always_comb begin
    if (issue_step < step_t'(32)) begin
      pinned = 1'b1;
      pin_value = SYNC_MARKER[5'd31 - issue_step[4:0]];
    end else if (mask_used) begin
      pinned = mask_buffer[0][7'd63 - {1'b0, mask_offset}];
      pin_value = mask_buffer[0][7'd127 - {1'b0, mask_offset}];
    end else begin
      pinned = 1'b0;
      pin_value = 1'b0;
    end
  end

  // Compute branch metrics of expected pairs c = {c1, c2}
  logic [1:0][2:0] distance_g1;
  logic [1:0][2:0] distance_g2;

  assign distance_g1[0] = soft_g1;
  assign distance_g1[1] = ~soft_g1;
  assign distance_g2[0] = soft_g2;
  assign distance_g2[1] = ~soft_g2;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      pair_metric[c] = 4'(distance_g1[c / 2]) + 4'(distance_g2[c % 2]);
      branch_delta_next[c] = 5'd14 - {pair_metric[c], 1'b0};
      for (int b = 0; b < 2; b++) begin
        if (pinned && (b[0] != pin_value)) begin
          branch_metric_next[b][c] = 8'(pair_metric[c]) + 8'(PIN_PENALTY);
        end else begin
          branch_metric_next[b][c] = 8'(pair_metric[c]);
        end
      end
    end
  end

  // Register the step for the ACS array
  logic                 metric_valid;
  step_t                metric_step;
  logic                 metric_pinned;
  logic                 metric_pin_value;
  logic [1:0][3:0][7:0] branch_metric;
  logic [3:0][4:0]      branch_delta;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      metric_valid <= 1'b0;
    end else begin
      metric_valid <= issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      metric_step <= issue_step;
      metric_pinned <= pinned;
      metric_pin_value <= pin_value;
      branch_metric <= branch_metric_next;
      branch_delta <= branch_delta_next;
    end
  end

  // Add-compare-select

  logic [63:0][METRIC_WIDTH-1:0] metric;
  logic [63:0]                   decision;
  logic                          decision_valid;
  step_t                         decision_step;
  logic                          decision_pinned;
  logic                          decision_pin_value;

  vrd_acs u_acs (
    .clk           (gated_clk),
    .clear         (setup),
    .step_valid    (metric_valid),
    .branch_metric (branch_metric),
    .branch_delta  (branch_delta),
    .metric        (metric),
    .decision      (decision)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= metric_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (metric_valid) begin
      decision_step <= metric_step;
      decision_pinned <= metric_pinned;
      decision_pin_value <= metric_pin_value;
    end
  end

  // Trace back and write decoded words.
  // The survivor memory runs on the free clock, so that BIST reaches it while the engine idles.

  vrd_traceback u_traceback (
    .clk                (gated_clk),
    .memory_clk         (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .bist_cmd           (bist_cmd),
    .bist_fail          (bist_fail),
    .start              (setup),
    .seg_start          (segment_start),
    .seg_end            (segment_end),
    .step_end           (step_end),
    .last_step          (last_step),
    .metric             (metric),
    .decision_valid     (decision_valid),
    .decision_step      (decision_step),
    .decision           (decision),
    .decision_pinned    (decision_pinned),
    .decision_pin_value (decision_pin_value),
    .stall              (traceback_stall),
    .finished           (finished),
    .dec_req            (dec_req),
    .dec_addr           (dec_addr),
    .dec_data           (dec_data),
    .dec_gnt            (dec_gnt)
  );

endmodule

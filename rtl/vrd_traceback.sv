// Survivor path and traceback

module vrd_traceback
  import vrd_pkg::*;
(
  input  logic                          clk,
  input  logic                          memory_clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  bist_cmd_t                     bist_cmd,
  output logic                          bist_fail,

  input  logic                          start,
  input  logic [BIT_INDEX_WIDTH-1:0]    seg_start,
  input  logic [BIT_INDEX_WIDTH-1:0]    seg_end,
  input  logic [BIT_INDEX_WIDTH-1:0]    step_end,
  input  logic [BIT_INDEX_WIDTH-1:0]    last_step,

  input  logic [63:0][METRIC_WIDTH-1:0] metric,
  input  logic                          decision_valid,
  input  logic [BIT_INDEX_WIDTH-1:0]    decision_step,
  input  logic [63:0]                   decision,
  input  logic                          decision_pinned,
  input  logic                          decision_pin_value,

  output logic                          stall,
  output logic                          finished,

  output logic                          dec_req,
  output logic [DEC_WORD_WIDTH-1:0]     dec_addr,
  output logic [127:0]                  dec_data,
  input  logic                          dec_gnt
);

  localparam int W = METRIC_WIDTH;
  localparam int STEP_WIDTH = BIT_INDEX_WIDTH;
  localparam int JOB_SLOTS = 4;

  typedef logic [STEP_WIDTH-1:0] step_t;

  // Compare modulo 2^W
  function automatic logic metric_less(input logic [W-1:0] candidate, input logic [W-1:0] incumbent);
    logic [W-1:0] difference;
    difference = candidate - incumbent;
    return difference[W-1];
  endfunction

  // Find the end of the next block
  function automatic step_t following_block_end(input step_t block_end, input step_t limit);
    step_t candidate;
    candidate = block_end + step_t'(BLOCK_BITS);
    return (candidate < limit) ? candidate : limit;
  endfunction

  // Update the trace-forward pointer sets.
  // Set k restarts at every step t with t mod 64 = 32k and holds over the 16 steps
  // from t + 48 on. Each set therefore keeps the pointers of time u + T for the block
  // that ends at u = t until the best-state search has read them. This relies on
  // B = 32 and T = 48.
  logic [1:0][63:0][5:0] pointer;
  logic [1:0]            pointer_running;
  logic [1:0]            pointer_restart;

  assign pointer_running[0] = decision_step[5:4] != 2'b11;
  assign pointer_running[1] = decision_step[5:4] != 2'b01;
  assign pointer_restart[0] = decision_step[5:0] == 6'd0;
  assign pointer_restart[1] = decision_step[5:0] == 6'd32;

  for (genvar k = 0; k < 2; k++) begin : g_pointer
    logic             pointer_clk;
    logic [63:0][5:0] pointer_set;

    assign pointer[k] = pointer_set;

    vrd_clock_gate u_pointer_gate (
      .clk         (clk),
      .enable      (decision_valid & pointer_running[k]),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
      for (int n = 0; n < 64; n++) begin
        if (pointer_restart[k]) begin
          pointer_set[n] <= {5'(n), decision[n]};
        end else begin
          pointer_set[n] <= pointer_set[{5'(n), decision[n]}];
        end
      end
    end
  end

  // Launch blocks.
  // A block that ends at u is launched while the metrics of time min(u + T, t1) are
  // registered, which is the cycle in which the decisions of the step before that time
  // are written. launch_step is not capped at the segment end, because a block whose end
  // is capped is always launched by the last step.
  logic  launch_pending;
  step_t launch_block_end;
  step_t launch_step;
  logic  launch_final;
  logic  launch_normal;
  logic  launch;
  step_t launch_block_end_next;

  assign launch_final = decision_valid && (decision_step == last_step);
  assign launch_normal = decision_valid && launch_pending && (decision_step == launch_step) && !launch_final;
  assign launch = launch_normal | launch_final;
  assign launch_block_end_next = following_block_end(launch_block_end, seg_end);

  // Search the best state, two tree levels per cycle

  logic [31:0][W-1:0] min2_metric;
  logic [31:0]        min2_index;
  logic [15:0][W-1:0] min4_metric;
  logic [15:0][1:0]   min4_index;
  logic [7:0][W-1:0]  min8_metric;
  logic [7:0][2:0]    min8_index;
  logic [3:0][W-1:0]  min16_metric;
  logic [3:0][3:0]    min16_index;
  logic [1:0][W-1:0]  min32_metric;
  logic [1:0][4:0]    min32_index;
  logic [5:0]         min64_index;

  logic [15:0][W-1:0] search_min4_metric;
  logic [15:0][1:0]   search_min4_index;
  logic [3:0][W-1:0]  search_min16_metric;
  logic [3:0][3:0]    search_min16_index;
  logic [5:0]         best_state;

  logic [3:1]         search_valid;
  logic [3:1]         search_final;
  logic [3:1]         search_set;

  // Prefer the lower-numbered state on a tie
  logic [15:0] min4_upper;
  logic [7:0]  min8_upper;
  logic [3:0]  min16_upper;
  logic [1:0]  min32_upper;
  logic        min64_upper;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      min2_index[i] = metric_less(metric[2*i+1], metric[2*i]);
      min2_metric[i] = min2_index[i] ? metric[2*i+1] : metric[2*i];
    end
    for (int i = 0; i < 16; i++) begin
      min4_upper[i] = metric_less(min2_metric[2*i+1], min2_metric[2*i]);
      min4_metric[i] = min4_upper[i] ? min2_metric[2*i+1] : min2_metric[2*i];
      min4_index[i] = min4_upper[i] ? {1'b1, min2_index[2*i+1]} : {1'b0, min2_index[2*i]};
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      min8_upper[i] = metric_less(search_min4_metric[2*i+1], search_min4_metric[2*i]);
      min8_metric[i] = min8_upper[i] ? search_min4_metric[2*i+1] : search_min4_metric[2*i];
      min8_index[i] = min8_upper[i] ? {1'b1, search_min4_index[2*i+1]} : {1'b0, search_min4_index[2*i]};
    end
    for (int i = 0; i < 4; i++) begin
      min16_upper[i] = metric_less(min8_metric[2*i+1], min8_metric[2*i]);
      min16_metric[i] = min16_upper[i] ? min8_metric[2*i+1] : min8_metric[2*i];
      min16_index[i] = min16_upper[i] ? {1'b1, min8_index[2*i+1]} : {1'b0, min8_index[2*i]};
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      min32_upper[i] = metric_less(search_min16_metric[2*i+1], search_min16_metric[2*i]);
      min32_metric[i] = min32_upper[i] ? search_min16_metric[2*i+1] : search_min16_metric[2*i];
      min32_index[i] = min32_upper[i] ? {1'b1, search_min16_index[2*i+1]} : {1'b0, search_min16_index[2*i]};
    end
    min64_upper = metric_less(min32_metric[1], min32_metric[0]);
    min64_index = min64_upper ? {1'b1, min32_index[1]} : {1'b0, min32_index[0]};
  end

  // Clock each search level only in the cycle that it takes a result, with no
  // enable logic between the metrics and the first level
  logic search_min4_clk;
  logic search_min16_clk;

  vrd_clock_gate u_search_min4_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (search_min4_clk)
  );

  vrd_clock_gate u_search_min16_gate (
    .clk         (clk),
    .enable      (search_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (search_min16_clk)
  );

  always_ff @(posedge search_min4_clk) begin
    search_min4_metric <= min4_metric;
    search_min4_index <= min4_index;
  end

  always_ff @(posedge search_min16_clk) begin
    search_min16_metric <= min16_metric;
    search_min16_index <= min16_index;
  end

  always_ff @(posedge clk) begin
    if (search_valid[2]) begin
      best_state <= min64_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      search_valid <= '0;
      search_final <= '0;
      search_set <= '0;
    end else begin
      search_valid <= {search_valid[2:1], launch};
      search_final <= {search_final[2:1], launch_final};
      search_set <= {search_set[2:1], launch_block_end[5]};
    end
  end

  // Queue the start states in block order.
  // After the last step every block not yet launched takes the same best state, one
  // block per cycle. A block that ends at t1 starts from that state directly.
  logic                      final_push;
  logic                      job_push;
  logic                      job_direct;
  logic                      job_set;
  logic [5:0]                job_start_state;
  logic [JOB_SLOTS-1:0][5:0] job_state;
  logic [1:0]                job_write_index;
  logic [1:0]                job_read_index;
  logic [2:0]                job_count;
  logic                      job_pop;

  assign job_push = (search_valid[3] && !search_final[3]) || final_push;
  assign job_direct = final_push && (launch_block_end == step_end);
  assign job_set = final_push ? launch_block_end[5] : search_set[3];
  assign job_start_state = job_direct ? best_state : pointer[job_set][best_state];

  always_ff @(posedge clk) begin
    if (rst) begin
      launch_pending <= 1'b0;
      final_push <= 1'b0;
    end else if (start) begin
      launch_pending <= 1'b1;
      final_push <= 1'b0;
    end else begin
      if (launch_normal && launch_block_end == seg_end) begin
        launch_pending <= 1'b0;
      end
      if (search_valid[3] && search_final[3] && launch_pending) begin
        final_push <= 1'b1;
      end
      if (final_push && launch_block_end == seg_end) begin
        final_push <= 1'b0;
        launch_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      launch_block_end <= following_block_end(seg_start, seg_end);
      launch_step <= seg_start + step_t'(BLOCK_BITS + TAIL_STEPS - 1);
    end else if (launch_normal || final_push) begin
      launch_block_end <= launch_block_end_next;
      launch_step <= launch_step + step_t'(BLOCK_BITS);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      job_write_index <= '0;
      job_read_index <= '0;
      job_count <= '0;
    end else begin
      if (job_push) begin
        job_write_index <= job_write_index + 2'd1;
      end
      if (job_pop) begin
        job_read_index <= job_read_index + 2'd1;
      end
      job_count <= job_count + 3'(job_push) - 3'(job_pop);
    end
  end

  logic job_state_clk;

  vrd_clock_gate u_job_state_gate (
    .clk         (clk),
    .enable      (job_push),
    .test_enable (scan_en),
    .gated_clk   (job_state_clk)
  );

  always_ff @(posedge job_state_clk) begin
    job_state[job_write_index] <= job_start_state;
  end

  // Keep decisions and pins at address step mod 128

  logic        read_active;
  logic        read_first;
  logic [6:0]  read_address;
  logic [5:0]  read_count;
  logic [63:0] read_decision;
  logic [5:0]  read_start_state;
  logic [1:0]  read_quarter;
  logic [6:0]  read_word;
  logic        read_completes_word;
  logic        read_final;

  vrd_sram_128x64_2p u_survivor (
    .clk       (memory_clk),
    .test_mode (test_mode),
    .bist_cmd  (bist_cmd),
    .bist_fail (bist_fail),
    .wen       (decision_valid),
    .waddr     (decision_step[6:0]),
    .wdata     (decision),
    .ren       (read_active),
    .raddr     (read_address),
    .rdata     (read_decision)
  );

  logic [127:0] pin_flag;
  logic [127:0] pin_value;

  always_ff @(posedge clk) begin
    if (decision_valid) begin
      pin_flag[decision_step[6:0]] <= decision_pinned;
      pin_value[decision_step[6:0]] <= decision_pin_value;
    end
  end

  // Sequence the blocks of the segment

  step_t      block_first;
  logic [5:0] block_length;
  logic [1:0] block_quarter;
  logic [6:0] block_word;
  logic       block_last;
  logic       blocks_left;
  logic       block_completes_word;
  step_t      block_first_next;
  step_t      block_remaining_next;

  assign block_completes_word = (block_quarter == 2'd3) || block_last;
  assign block_first_next = block_first + step_t'(BLOCK_BITS);
  assign block_remaining_next = seg_end - block_first_next;

  logic read_free;
  logic deposit;
  logic holding_busy;
  logic block_ready;
  logic block_start;

  // Start a block only when the word that it completes can go to the holding register
  assign read_free = !read_active || (read_count == 6'd1);
  assign holding_busy = dec_req || deposit || (read_active && read_completes_word);
  assign block_ready = blocks_left && read_free && (job_count != 3'd0);
  assign block_start = block_ready && !(block_completes_word && holding_busy);
  assign job_pop = block_start;

  // Hold the trellis while a block waits, so that the survivor memory is not overwritten
  assign stall = block_ready && !block_start;

  always_ff @(posedge clk) begin
    if (start) begin
      block_first <= seg_start;
      if (seg_end - seg_start > step_t'(BLOCK_BITS)) begin
        block_length <= 6'(BLOCK_BITS);
      end else begin
        block_length <= 6'(seg_end - seg_start);
      end
      block_quarter <= '0;
      block_word <= seg_start[STEP_WIDTH-1:7];
      block_last <= (seg_end - seg_start <= step_t'(BLOCK_BITS));
    end else if (block_start) begin
      block_first <= block_first_next;
      if (block_remaining_next > step_t'(BLOCK_BITS)) begin
        block_length <= 6'(BLOCK_BITS);
      end else begin
        block_length <= 6'(block_remaining_next);
      end
      block_quarter <= block_quarter + 2'd1;
      if (block_quarter == 2'd3) begin
        block_word <= block_word + 7'd1;
      end
      block_last <= (block_remaining_next <= step_t'(BLOCK_BITS));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      blocks_left <= 1'b0;
      read_active <= 1'b0;
    end else if (start) begin
      blocks_left <= 1'b1;
      read_active <= 1'b0;
    end else begin
      if (block_start && block_last) begin
        blocks_left <= 1'b0;
      end
      if (block_start) begin
        read_active <= 1'b1;
      end else if (read_active && read_count == 6'd1) begin
        read_active <= 1'b0;
      end
    end
  end

  // Read one decision word per cycle, steps u - 1 down to the block's first bit
  always_ff @(posedge clk) begin
    if (block_start) begin
      read_first <= 1'b1;
      read_address <= 7'(block_first + step_t'(block_length) - step_t'(1));
      read_count <= block_length;
    end else if (read_active) begin
      read_first <= 1'b0;
      read_address <= read_address - 7'd1;
      read_count <= read_count - 6'd1;
    end
  end

  // Emit one bit per cycle, bit s from the state at time s + 1
  logic       emit_valid;
  logic       emit_first;
  logic       emit_last;
  logic       emit_pinned;
  logic       emit_pin_value;
  logic [5:0] emit_start_state;
  logic [1:0] emit_quarter;
  logic [6:0] emit_word;
  logic       emit_completes_word;
  logic       emit_final;
  logic [5:0] trace_state;
  logic [5:0] cursor_state;
  logic       decoded_bit;
  logic [31:1] block_bits;
  logic [31:0] block_bits_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_valid <= 1'b0;
    end else begin
      emit_valid <= read_active;
    end
  end

  always_ff @(posedge clk) begin
    emit_first <= read_first;
    emit_last <= (read_count == 6'd1);
    emit_pinned <= pin_flag[read_address];
    emit_pin_value <= pin_value[read_address];
  end

  // Carry the block's start state and place to the emit stage with its first read
  always_ff @(posedge clk) begin
    if (block_start) begin
      read_start_state <= job_state[job_read_index];
      read_quarter <= block_quarter;
      read_word <= block_word;
      read_completes_word <= block_completes_word;
      read_final <= block_last;
    end
  end

  always_ff @(posedge clk) begin
    if (read_active && read_first) begin
      emit_start_state <= read_start_state;
      emit_quarter <= read_quarter;
      emit_word <= read_word;
      emit_completes_word <= read_completes_word;
      emit_final <= read_final;
    end
  end

  // Force the known value of a pinned bit, whatever the path gives
  assign cursor_state = emit_first ? emit_start_state : trace_state;
  assign decoded_bit = emit_pinned ? emit_pin_value : cursor_state[5];
  assign block_bits_next = emit_first ? {decoded_bit, 31'd0} : {decoded_bit, block_bits[31:1]};
  assign deposit = emit_valid && emit_last && emit_completes_word;

  always_ff @(posedge clk) begin
    if (emit_valid) begin
      trace_state <= {cursor_state[4:0], read_decision[cursor_state]};
      block_bits <= block_bits_next[31:1];
    end
  end

  // Assemble words with bit t at bit 127 - (t mod 128)

  logic [2:0][31:0] word_quarters;
  logic [3:0][31:0] word_merged;
  logic             last_word;

  always_comb begin
    word_merged = {word_quarters, 32'd0};
    word_merged[3 - emit_quarter] = block_bits_next;
  end

  logic word_quarters_clk;
  logic dec_data_clk;

  vrd_clock_gate u_word_quarters_gate (
    .clk         (clk),
    .enable      (start | (emit_valid & emit_last)),
    .test_enable (scan_en),
    .gated_clk   (word_quarters_clk)
  );

  always_ff @(posedge word_quarters_clk) begin
    if (start) begin
      word_quarters <= '0;
    end else if (emit_completes_word) begin
      word_quarters <= '0;
    end else begin
      word_quarters <= word_merged[3:1];
    end
  end

  vrd_clock_gate u_dec_data_gate (
    .clk         (clk),
    .enable      (deposit),
    .test_enable (scan_en),
    .gated_clk   (dec_data_clk)
  );

  always_ff @(posedge dec_data_clk) begin
    dec_data <= word_merged;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_req <= 1'b0;
      dec_addr <= '0;
      last_word <= 1'b0;
    end else if (start) begin
      dec_req <= 1'b0;
      last_word <= 1'b0;
    end else if (deposit) begin
      dec_req <= 1'b1;
      dec_addr <= emit_word;
      last_word <= emit_final;
    end else if (dec_gnt) begin
      dec_req <= 1'b0;
    end
  end

  assign finished = dec_req && dec_gnt && last_word;

  // Arm the checks at the first reset. The state is arbitrary until the
  // synchronized reset arrives, which takes two cycles after power-up.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the queue and the holding register
  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!(job_push && job_count == 3'(JOB_SLOTS)));
      assert (!(deposit && dec_req));
    end
  end

endmodule

// RS decoder

module vrd_rs_ctrl
  import vrd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      start,
  input  logic [2:0]                depth,
  input  logic [4:0]                decode_mask,
  output logic                      busy,
  output logic                      done,
  output logic [4:0]                cw_ok,
  output logic [24:0]               cw_errors,
  output logic                      mem_req,
  output logic                      mem_write,
  output logic [DEC_WORD_WIDTH-1:0] mem_addr,
  output logic [127:0]              mem_wdata,
  input  logic                      mem_gnt,
  input  logic                      mem_valid,
  input  logic [127:0]              mem_rdata
);

  // Berlekamp's dual basis (CCSDS TM Synchronization and Channel Coding, annex on the
  // transformation between Berlekamp and conventional representations). Row k is the
  // image of bit k of the input symbol.
  localparam logic [7:0][7:0] TO_DUAL = {
    8'h8D, 8'hEF, 8'hEC, 8'h86, 8'hFA, 8'h99, 8'hAF, 8'h7B
  };
  localparam logic [7:0][7:0] FROM_DUAL = {
    8'hC5, 8'h42, 8'h2E, 8'hFD, 8'hF0, 8'h79, 8'hAC, 8'hCC
  };

  function automatic logic [7:0] convert(input logic [7:0] symbol, input logic [7:0][7:0] rows);
    logic [7:0] result;
    result = '0;
    for (int k = 0; k < 8; k++) begin
      result = result ^ (rows[k] & {8{symbol[k]}});
    end
    return result;
  endfunction

  localparam int FIFO_DEPTH = 16;

  typedef enum logic [1:0] {
    IDLE,
    SWEEP,
    DECODE
  } state_t;

  typedef enum logic [1:0] {
    WB_IDLE,
    WB_READ,
    WB_WAIT,
    WB_WRITE
  } writeback_state_t;

  state_t state;
  logic   gated_clk;
  logic   decode_finished;

  // Unit clock gate, kept open for the cycle that clears done
  vrd_clock_gate u_clock_gate (
    .clk          (clk),
    .enable       (state != IDLE || start || rst || done),
    .test_enable  (scan_en),
    .gated_clk    (gated_clk)
  );

  assign busy = state != IDLE;

  // Frame geometry
  logic [2:0]                frame_depth;
  logic [7:0]                frame_decode;
  logic [DEC_WORD_WIDTH-1:0] frame_words;

  always_ff @(posedge gated_clk) begin
    if (state == IDLE && start) begin
      frame_depth <= depth;
      frame_decode <= {3'b000, decode_mask};
      frame_words <= frame_dec_words(depth);
    end
  end

  // Request the next word once the previous one has arrived. Three of its groups leave
  // before the next word returns, so the last one leaves in the cycle the word arrives
  // and the sweep needs a single word register.
  logic                      read_request;
  logic                      read_in_flight;
  logic [DEC_WORD_WIDTH-1:0] read_word;
  logic                      first_word;
  logic [127:0]              word_data;
  logic [1:0]                word_lane;
  logic [2:0]                word_remaining;
  logic [8:0]                groups_left;
  logic [10:0]               bytes_left;
  logic                      emit_word;
  logic                      emit_padding;
  logic                      emit;
  logic [31:0]               raw_group;
  logic [31:0]               sequence_bits;

  assign emit_word = state == SWEEP && groups_left != '0 && word_remaining != '0;
  assign emit_padding = state == SWEEP && groups_left != '0 && word_remaining == '0
                      && read_word == frame_words && !read_request && !read_in_flight;
  assign emit = emit_word || emit_padding;
  assign raw_group = emit_word ? word_data[127 - 32 * word_lane -: 32] : '0;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_request <= 1'b0;
      read_in_flight <= 1'b0;
      read_word <= '0;
      first_word <= 1'b1;
      word_remaining <= '0;
      word_lane <= '0;
      groups_left <= '0;
      bytes_left <= '0;
    end else if (state == IDLE && start) begin
      read_request <= 1'b0;
      read_in_flight <= 1'b0;
      read_word <= '0;
      first_word <= 1'b1;
      word_remaining <= '0;
      word_lane <= '0;
      groups_left <= 9'(64 * int'(depth));
      bytes_left <= 11'(255 * int'(depth));
    end else if (state == SWEEP) begin
      if (read_request) begin
        if (mem_gnt) begin
          read_request <= 1'b0;
          read_in_flight <= 1'b1;
          read_word <= read_word + 1'b1;
        end
      end else if (!read_in_flight && read_word != frame_words) begin
        read_request <= 1'b1;
      end
      if (emit) begin
        groups_left <= groups_left - 9'd1;
        bytes_left <= bytes_left > 11'd4 ? bytes_left - 11'd4 : '0;
      end
      if (emit_word) begin
        word_remaining <= word_remaining - 3'd1;
        word_lane <= word_lane + 2'd1;
      end
      if (mem_valid) begin
        read_in_flight <= 1'b0;
        first_word <= 1'b0;
        word_remaining <= first_word ? 3'd3 : 3'd4;
        word_lane <= first_word ? 2'd1 : 2'd0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == SWEEP && mem_valid) begin
      word_data <= mem_rdata;
    end
  end

  // Derandomize and convert to the conventional basis
  logic        symbol_valid;
  logic [31:0] symbol_data;

  vrd_derand #(
    .WIDTH (32)
  ) u_derand (
    .clk      (gated_clk),
    .rst      (rst),
    .init     (state == IDLE && start),
    .advance  (emit),
    .bits     (sequence_bits)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= emit;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < 4; l++) begin
      if (11'(l) < bytes_left) begin
        symbol_data[31 - 8 * l -: 8] <= convert(raw_group[31 - 8 * l -: 8] ^ sequence_bits[31 - 8 * l -: 8], FROM_DUAL);
      end else begin
        symbol_data[31 - 8 * l -: 8] <= '0;
      end
    end
  end

  // Syndromes of every codeword
  logic             sweep_done;
  logic [2:0]       walk_codeword;
  logic [31:0][7:0] syndromes;
  logic             syndromes_zero;

  vrd_rs_syndrome u_syndrome (
    .clk             (gated_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start           (state == IDLE && start),
    .depth           (frame_depth),
    .symbol_valid    (symbol_valid),
    .symbol_data     (symbol_data),
    .read_select     (walk_codeword),
    .syndromes       (syndromes),
    .syndromes_zero  (syndromes_zero),
    .done            (sweep_done)
  );

  // Walk the codewords in order. Those not decoded must still have zero syndromes,
  // and those with zero syndromes skip the key equation.
  logic             walk_active;
  logic             walk_decode;
  logic             walk_advance;
  logic             keyeq_start;
  logic             keyeq_busy;
  logic             keyeq_valid;
  logic             keyeq_take;
  logic [2:0]       keyeq_codeword;
  logic [16:0][7:0] locator;
  logic [15:0][7:0] evaluator;
  logic [5:0]       locator_length;

  assign walk_decode = frame_decode[walk_codeword];
  assign keyeq_start = walk_active && walk_decode && !syndromes_zero && !keyeq_busy;
  assign walk_advance = walk_active && (!walk_decode || syndromes_zero || keyeq_start);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      walk_active <= 1'b0;
      walk_codeword <= '0;
    end else if (state == IDLE && start) begin
      walk_active <= 1'b0;
      walk_codeword <= '0;
    end else if (state == SWEEP && sweep_done) begin
      walk_active <= 1'b1;
    end else if (walk_advance) begin
      walk_codeword <= walk_codeword + 3'd1;
      if (walk_codeword == frame_depth - 3'd1) begin
        walk_active <= 1'b0;
      end
    end
  end

  // Arm the check at the first reset. The state is arbitrary until the
  // synchronized reset arrives, which takes two cycles after power-up.
  logic checks_armed = 1'b0;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst && checks_armed && walk_active && !walk_decode) begin
      assert (syndromes_zero)
        else $error("RS codeword %0d is not decoded but its syndromes are not zero", walk_codeword);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (keyeq_start) begin
      keyeq_codeword <= walk_codeword;
    end
  end

  vrd_rs_keyeq u_keyeq (
    .clk             (gated_clk),
    .rst             (rst),
    .start           (keyeq_start),
    .syndromes       (syndromes),
    .take            (keyeq_take),
    .busy            (keyeq_busy),
    .result_valid    (keyeq_valid),
    .locator         (locator),
    .evaluator       (evaluator),
    .locator_length  (locator_length)
  );

  // Hand the polynomials on once the previous codeword has left the search. A
  // locator longer than 16 fails at once.
  logic       chain_busy;
  logic       chain_start;
  logic [2:0] chain_codeword;
  logic [5:0] chain_length;

  assign keyeq_take = keyeq_valid && !chain_busy;
  assign chain_start = keyeq_take && locator_length <= 6'd16;

  logic            group_valid;
  logic            group_ready;
  logic            group_last;
  logic [5:0]      group_index;
  logic [3:0]      roots;
  logic [3:0][7:0] evaluator_values;
  logic [3:0][7:0] odd_values;

  vrd_rs_chien u_chien (
    .clk               (gated_clk),
    .rst               (rst),
    .start             (chain_start),
    .locator           (locator),
    .evaluator         (evaluator),
    .group_valid       (group_valid),
    .group_ready       (group_ready),
    .group_last        (group_last),
    .group_index       (group_index),
    .roots             (roots),
    .evaluator_values  (evaluator_values),
    .odd_values        (odd_values)
  );

  logic       issue_enable;
  logic [1:0] in_flight;
  logic       error_valid;
  logic [7:0] error_position;
  logic [7:0] error_value;
  logic       chain_finish;
  logic [4:0] root_count;
  logic       chain_ok;

  vrd_rs_forney u_forney (
    .clk               (gated_clk),
    .rst               (rst),
    .start             (chain_start),
    .group_valid       (group_valid),
    .group_ready       (group_ready),
    .group_last        (group_last),
    .group_index       (group_index),
    .roots             (roots),
    .evaluator_values  (evaluator_values),
    .odd_values        (odd_values),
    .issue_enable      (issue_enable),
    .in_flight         (in_flight),
    .error_valid       (error_valid),
    .error_position    (error_position),
    .error_value       (error_value),
    .finish            (chain_finish),
    .root_count        (root_count)
  );

  assign chain_ok = 6'(root_count) == chain_length;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      chain_busy <= 1'b0;
    end else if (chain_start) begin
      chain_busy <= 1'b1;
    end else if (chain_finish) begin
      chain_busy <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (chain_start) begin
      chain_codeword <= keyeq_codeword;
      chain_length <= locator_length;
    end
  end

  // Queue corrections until their codeword has passed. Byte k = c + depth x j lies in
  // word (k + 4) div 16 at byte lane (k + 4) mod 16, first byte at the top.
  logic [FIFO_DEPTH-1:0][DEC_WORD_WIDTH-1:0] fifo_word;
  logic [FIFO_DEPTH-1:0][3:0]                fifo_lane;
  logic [FIFO_DEPTH-1:0][7:0]                fifo_value;
  logic [4:0]                                write_pointer;
  logic [4:0]                                commit_pointer;
  logic [4:0]                                read_pointer;
  logic [4:0]                                fifo_used;
  logic [10:0]                               error_byte;

  assign fifo_used = write_pointer - read_pointer;
  assign issue_enable = 6'(fifo_used) + 6'(in_flight) < 6'(FIFO_DEPTH);
  assign error_byte = 11'(chain_codeword) + 11'(frame_depth) * 11'(error_position) + 11'd4;

  always_ff @(posedge gated_clk) begin
    if (error_valid) begin
      fifo_word[write_pointer[3:0]] <= error_byte[10:4];
      fifo_lane[write_pointer[3:0]] <= error_byte[3:0];
      fifo_value[write_pointer[3:0]] <= convert(error_value, TO_DUAL);
    end
  end

  logic writeback_pop;

  always_ff @(posedge gated_clk) begin
    if (rst || (state == IDLE && start)) begin
      write_pointer <= '0;
      commit_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (error_valid) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (chain_finish && chain_ok) begin
        commit_pointer <= write_pointer;
      end
      if (chain_finish && !chain_ok) begin
        write_pointer <= commit_pointer;
      end
      if (writeback_pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
    end
  end

  // Read, correct and write back one word per correction. The write goes out with
  // the read data, and waits in a register only when it is not granted at once.
  writeback_state_t          writeback_state;
  logic                      writeback_next;
  logic                      writeback_direct;
  logic                      writeback_more;
  logic [3:0]                writeback_entry;
  logic [DEC_WORD_WIDTH-1:0] writeback_word;
  logic [3:0]                writeback_lane;
  logic [7:0]                writeback_value;
  logic [127:0]              writeback_data;
  logic [127:0]              corrected_word;

  assign writeback_next = read_pointer != commit_pointer;
  assign writeback_direct = writeback_state == WB_WAIT && mem_valid;
  assign writeback_pop = (writeback_direct || writeback_state == WB_WRITE) && mem_gnt;
  assign writeback_more = read_pointer + 5'd1 != commit_pointer;
  assign writeback_entry = writeback_pop ? 4'(read_pointer + 5'd1) : read_pointer[3:0];

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      if (writeback_lane == 4'(b)) begin
        corrected_word[127 - 8 * b -: 8] = mem_rdata[127 - 8 * b -: 8] ^ writeback_value;
      end else begin
        corrected_word[127 - 8 * b -: 8] = mem_rdata[127 - 8 * b -: 8];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      writeback_state <= WB_IDLE;
    end else begin
      case (writeback_state)
        WB_IDLE: begin
          if (state == DECODE && writeback_next) begin
            writeback_state <= WB_READ;
          end
        end
        WB_READ: begin
          if (mem_gnt) begin
            writeback_state <= WB_WAIT;
          end
        end
        WB_WAIT: begin
          if (writeback_pop) begin
            writeback_state <= writeback_more ? WB_READ : WB_IDLE;
          end else if (mem_valid) begin
            writeback_state <= WB_WRITE;
          end
        end
        default: begin
          if (writeback_pop) begin
            writeback_state <= writeback_more ? WB_READ : WB_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      writeback_word <= '0;
    end else if ((writeback_state == WB_IDLE && writeback_next) || writeback_pop) begin
      writeback_word <= fifo_word[writeback_entry];
    end
  end

  always_ff @(posedge gated_clk) begin
    if ((writeback_state == WB_IDLE && writeback_next) || writeback_pop) begin
      writeback_lane <= fifo_lane[writeback_entry];
      writeback_value <= fifo_value[writeback_entry];
    end
    if (writeback_direct) begin
      writeback_data <= corrected_word;
    end
  end

  // Memory port
  assign mem_req = state == SWEEP ? read_request
                                  : writeback_state == WB_READ || writeback_state == WB_WRITE || writeback_direct;
  assign mem_write = state != SWEEP && (writeback_state == WB_WRITE || writeback_direct);
  assign mem_addr = state == SWEEP ? read_word : writeback_word;
  assign mem_wdata = writeback_direct ? corrected_word : writeback_data;

  // Sequence the run
  assign decode_finished = state == DECODE && !walk_active && !keyeq_busy && !chain_busy
                         && write_pointer == read_pointer && writeback_state == WB_IDLE;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SWEEP;
          end
        end
        SWEEP: begin
          if (sweep_done) begin
            state <= DECODE;
          end
        end
        default: begin
          if (decode_finished) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Codeword status
  logic [4:0] depth_mask;

  assign depth_mask = 5'b11111 >> (3'd5 - depth);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      cw_ok <= '0;
      cw_errors <= '0;
    end else if (state == IDLE && start) begin
      cw_ok <= depth_mask & ~decode_mask;
      cw_errors <= '0;
    end else begin
      if (walk_active && walk_decode && syndromes_zero) begin
        cw_ok[walk_codeword] <= 1'b1;
      end
      // Select the count field by a constant index. A part-select written at
      // 5 x chain_codeword becomes a shift by a negative offset in synthesis, which
      // the simulator reads as unknown for every codeword but the first.
      if (chain_finish && chain_ok) begin
        cw_ok[chain_codeword] <= 1'b1;
        for (int c = 0; c < 5; c++) begin
          if (chain_codeword == 3'(c)) begin
            cw_errors[5 * c +: 5] <= root_count;
          end
        end
      end
    end
  end

endmodule

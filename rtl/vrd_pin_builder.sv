// Pin builder

module vrd_pin_builder
  import vrd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       start,
  input  logic [2:0]                 depth,
  input  logic [4:0]                 cw_ok,
  output logic                       busy,
  output logic                       done,

  output logic                       mem_req,
  output logic [DEC_WORD_WIDTH-1:0]  mem_addr,
  input  logic                       mem_gnt,
  input  logic                       mem_valid,
  input  logic [127:0]               mem_rdata,

  output logic                       mask_valid,
  output logic [MASK_WORD_WIDTH-1:0] mask_addr,
  output logic [127:0]               mask_data
);

  logic                      gated_clk;
  logic                      running;
  logic [DEC_WORD_WIDTH-1:0] words;
  logic [2:0]                frame_depth;
  logic [19:0]               pattern;
  logic [19:0]               pattern_next;
  logic [2:0]                residue_start;
  logic [2:0]                residue_step;

  logic [DEC_WORD_WIDTH-1:0] request_word;
  logic                      request_gap;

  logic [DEC_WORD_WIDTH-1:0] receive_word;
  logic [2:0]                residue;
  logic [2:0]                residue_sum;
  logic [10:0]               bytes_left;
  logic [19:0]               pattern_shifted;
  logic [15:0]               byte_flags;

  logic [127:0]              word_data;
  logic [15:0]               word_flags;
  logic [DEC_WORD_WIDTH-1:0] write_word;
  logic                      write_half;
  logic                      write_active;
  logic                      last_write;
  logic [7:0]                half_flags;
  logic [63:0]               flag_bits;
  logic [63:0]               value_bits;

  vrd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (running | start | done | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Codeword flags repeat with period I: pattern bit k belongs to codeword k mod I,
  // and the first byte of word w is code byte 16w - 4, so its residue starts at -4 mod I
  always_comb begin
    pattern_next = '0;
    residue_start = 3'd0;
    for (int k = 0; k < 20; k++) begin
      case (depth)
        3'd2: pattern_next[k] = cw_ok[k % 2];
        3'd3: pattern_next[k] = cw_ok[k % 3];
        3'd4: pattern_next[k] = cw_ok[k % 4];
        3'd5: pattern_next[k] = cw_ok[k % 5];
        default: pattern_next[k] = cw_ok[0];
      endcase
    end
    case (depth)
      3'd3: residue_start = 3'd2;
      3'd5: residue_start = 3'd1;
      default: residue_start = 3'd0;
    endcase
  end

  // Advance by 16 mod I per word
  assign residue_step = ((frame_depth == 3'd3) | (frame_depth == 3'd5)) ? 3'd1 : 3'd0;

  // Start and finish
  assign last_write = write_active & write_half & (write_word == words - 1'b1);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= last_write;
      if (start) begin
        running <= 1'b1;
      end else if (last_write) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      frame_depth <= depth;
      words <= frame_dec_words(depth);
      pattern <= pattern_next;
    end
  end

  // Request every other cycle, so each word has two mask write cycles
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      mem_req <= 1'b0;
      request_word <= '0;
      request_gap <= 1'b0;
    end else if (start) begin
      mem_req <= 1'b1;
      request_word <= '0;
      request_gap <= 1'b0;
    end else if (mem_req & mem_gnt) begin
      mem_req <= 1'b0;
      request_word <= request_word + 1'b1;
      request_gap <= 1'b1;
    end else if (request_gap) begin
      mem_req <= running & (request_word != words);
      request_gap <= 1'b0;
    end
  end

  assign mem_addr = request_word;

  // Flag the bytes of each returned word
  assign pattern_shifted = pattern >> residue;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if ((receive_word == '0) && (j < 4)) begin
        byte_flags[j] = 1'b1;
      end else if ((bytes_left >= 11'd16) || (4'(j) < bytes_left[3:0])) begin
        byte_flags[j] = pattern_shifted[j];
      end else begin
        byte_flags[j] = 1'b0;
      end
    end
  end

  assign residue_sum = residue + residue_step;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      receive_word <= '0;
      residue <= residue_start;
      bytes_left <= 11'(255 * int'(depth) + 4);
    end else if (mem_valid) begin
      receive_word <= receive_word + 1'b1;
      bytes_left <= bytes_left - 11'd16;
      if (residue_sum >= frame_depth) begin
        residue <= residue_sum - frame_depth;
      end else begin
        residue <= residue_sum;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (mem_valid) begin
      word_data <= mem_rdata;
      word_flags <= byte_flags;
      write_word <= receive_word;
    end
  end

  // Write the two mask words of each decoded word
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_active <= 1'b0;
      write_half <= 1'b0;
    end else if (mem_valid) begin
      write_active <= 1'b1;
      write_half <= 1'b0;
    end else if (write_active & ~write_half) begin
      write_half <= 1'b1;
    end else begin
      write_active <= 1'b0;
      write_half <= 1'b0;
    end
  end

  assign half_flags = write_half ? word_flags[15:8] : word_flags[7:0];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      flag_bits[63 - 8*j -: 8] = {8{half_flags[j]}};
    end
  end

  assign value_bits = (write_half ? word_data[63:0] : word_data[127:64]) & flag_bits;

  assign mask_valid = write_active;
  assign mask_addr = {write_word, write_half};
  assign mask_data = {value_bits, flag_bits};
  assign busy = running;

endmodule

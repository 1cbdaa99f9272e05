// RS syndrome sweep

module vrd_rs_syndrome (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             start,
  input  logic [2:0]       depth,
  input  logic             symbol_valid,
  input  logic [31:0]      symbol_data,
  input  logic [2:0]       read_select,
  output logic [31:0][7:0] syndromes,
  output logic             syndromes_zero,
  output logic             done
);

  // GF(2^8) with x^8 + x^7 + x^2 + x + 1
  function automatic logic [7:0] gf_times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h87 : 8'h00);
  endfunction

  function automatic logic [7:0] gf_power(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < exponent % 255; i++) begin
      value = gf_times_alpha(value);
    end
    return value;
  endfunction

  // Product; b is the constant operand where there is one
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] image;
    logic [7:0] product;
    image = b;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      product = product ^ (image & {8{a[i]}});
      image = gf_times_alpha(image);
    end
    return product;
  endfunction

  // A window holds four symbols of each codeword (4 x depth bytes, byte k of the
  // window in codeword k mod depth). One buffer fills while the other is used.
  logic [1:0][19:0][7:0] window;
  logic                  fill_buffer;
  logic [2:0]            fill_slot;
  logic [1:0]            window_full;
  logic                  process_buffer;
  logic [2:0]            process_codeword;
  logic [5:0]            process_window;
  logic                  process_valid;
  logic                  process_last;
  logic                  fill_last;

  assign process_valid = window_full[process_buffer];
  assign process_last = process_codeword == depth - 3'd1;
  assign fill_last = fill_slot == depth - 3'd1;

  // Store incoming symbols
  always_ff @(posedge clk) begin
    if (symbol_valid) begin
      for (int l = 0; l < 4; l++) begin
        window[fill_buffer][4 * fill_slot + l] <= symbol_data[31 - 8 * l -: 8];
      end
    end
  end

  // Track both buffers
  always_ff @(posedge clk) begin
    if (rst || start) begin
      fill_buffer <= 1'b0;
      fill_slot <= '0;
      window_full <= '0;
      process_buffer <= 1'b0;
      process_codeword <= '0;
      process_window <= '0;
    end else begin
      if (symbol_valid) begin
        if (fill_last) begin
          fill_slot <= '0;
          fill_buffer <= ~fill_buffer;
          window_full[fill_buffer] <= 1'b1;
        end else begin
          fill_slot <= fill_slot + 3'd1;
        end
      end
      if (process_valid) begin
        if (process_last) begin
          process_codeword <= '0;
          process_buffer <= ~process_buffer;
          process_window <= process_window + 6'd1;
          window_full[process_buffer] <= 1'b0;
        end else begin
          process_codeword <= process_codeword + 3'd1;
        end
      end
    end
  end

  // Pick the four symbols of one codeword
  logic            stage_valid;
  logic [2:0]      stage_codeword;
  logic            stage_first;
  logic            stage_last;
  logic [3:0][7:0] stage_symbols;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      stage_valid <= 1'b0;
      stage_last <= 1'b0;
      done <= 1'b0;
    end else begin
      stage_valid <= process_valid;
      stage_last <= process_valid && process_last && process_window == 6'd63;
      done <= stage_valid && stage_last;
    end
  end

  logic [3:0][4:0] symbol_index;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      symbol_index[e] = 5'(process_codeword) + 5'(depth) * 5'(e);
    end
  end

  always_ff @(posedge clk) begin
    stage_codeword <= process_codeword;
    stage_first <= process_window == 6'd0;
    for (int e = 0; e < 4; e++) begin
      if (symbol_index[e] < 5'd20) begin
        stage_symbols[e] <= window[process_buffer][symbol_index[e]];
      end else begin
        stage_symbols[e] <= '0;
      end
    end
  end

  // Read one codeword's syndromes. Each bank's zero flag is registered a cycle after
  // the bank, before the codewords are walked, so the flag does not wait for the read
  // multiplexer.
  logic [4:0][31:0][7:0] bank_value;
  logic [4:0]            bank_zero;
  logic [2:0]            read_codeword;

  assign read_codeword = stage_valid ? stage_codeword : read_select;

  always_comb begin
    syndromes = '0;
    syndromes_zero = 1'b0;
    for (int c = 0; c < 5; c++) begin
      if (read_codeword == 3'(c)) begin
        syndromes = bank_value[c];
      end
      if (read_select == 3'(c)) begin
        syndromes_zero = bank_zero[c];
      end
    end
  end

  // Advance four Horner steps. The sweep appends one zero symbol to every codeword,
  // so each takes 64 windows and ends multiplied by its root, which is the syndrome
  // of the codeword rotated by one position.
  logic [31:0][7:0] previous;
  logic [31:0][7:0] update;

  assign previous = stage_first ? '0 : syndromes;

  for (genvar i = 0; i < 32; i++) begin : g_update
    localparam logic [7:0] ROOT = gf_power(11 * (112 + i));
    localparam logic [7:0] ROOT_2 = gf_mul(ROOT, ROOT);
    localparam logic [7:0] ROOT_3 = gf_mul(ROOT_2, ROOT);
    localparam logic [7:0] ROOT_4 = gf_mul(ROOT_2, ROOT_2);

    assign update[i] = gf_mul(previous[i], ROOT_4)
                     ^ gf_mul(stage_symbols[0], ROOT_3)
                     ^ gf_mul(stage_symbols[1], ROOT_2)
                     ^ gf_mul(stage_symbols[2], ROOT)
                     ^ stage_symbols[3];
  end

  // One clock gate per codeword bank
  for (genvar c = 0; c < 5; c++) begin : g_bank
    logic             bank_clk;
    logic [31:0][7:0] value;

    vrd_clock_gate u_bank_gate (
      .clk          (clk),
      .enable       (stage_valid && stage_codeword == 3'(c)),
      .test_enable  (scan_en),
      .gated_clk    (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      value <= update;
    end

    always_ff @(posedge clk) begin
      bank_zero[c] <= value == '0;
    end

    assign bank_value[c] = value;
  end

endmodule

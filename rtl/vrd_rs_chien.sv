// RS Chien search

module vrd_rs_chien (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic [16:0][7:0] locator,
  input  logic [15:0][7:0] evaluator,
  output logic             group_valid,
  input  logic             group_ready,
  output logic             group_last,
  output logic [5:0]       group_index,
  output logic [3:0]       roots,
  output logic [3:0][7:0]  evaluator_values,
  output logic [3:0][7:0]  odd_values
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

  // Product; b is the constant operand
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

  // The syndromes belong to the codeword rotated by one position, so symbol j (the j-th
  // sent) is tested at z = beta^j with beta = alpha^11, four symbols per group. Entry m
  // of the locator register holds L(m) z^m at the group's first symbol, entry m of the
  // evaluator register O(m) z^(m+112), which includes the factor X^-112 of Forney's
  // formula for the first root 112.
  logic [16:0][7:0] locator_terms;
  logic [15:0][7:0] evaluator_terms;
  logic             running;

  assign group_valid = running;
  assign group_last = group_index == 6'd63;

  // Evaluate four symbols
  for (genvar t = 0; t < 4; t++) begin : g_lane
    logic [7:0] even_sum;
    logic [7:0] odd_sum;
    logic [7:0] evaluator_sum;

    always_comb begin
      even_sum = '0;
      odd_sum = '0;
      for (int m = 0; m < 17; m += 2) begin
        even_sum = even_sum ^ gf_mul(locator_terms[m], gf_power(11 * m * t));
      end
      for (int m = 1; m < 17; m += 2) begin
        odd_sum = odd_sum ^ gf_mul(locator_terms[m], gf_power(11 * m * t));
      end
      evaluator_sum = '0;
      for (int m = 0; m < 16; m++) begin
        evaluator_sum = evaluator_sum ^ gf_mul(evaluator_terms[m], gf_power(11 * (m + 112) * t));
      end
    end

    // Position 255 does not exist
    assign roots[t] = (even_sum ^ odd_sum) == '0 && !(t == 3 && group_last);
    assign odd_values[t] = odd_sum;
    assign evaluator_values[t] = evaluator_sum;
  end

  // Step to the next group
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (running && group_ready && group_last) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      locator_terms <= locator;
      evaluator_terms <= evaluator;
      group_index <= '0;
    end else if (running && group_ready) begin
      for (int m = 0; m < 17; m++) begin
        locator_terms[m] <= gf_mul(locator_terms[m], gf_power(44 * m));
      end
      for (int m = 0; m < 16; m++) begin
        evaluator_terms[m] <= gf_mul(evaluator_terms[m], gf_power(44 * (m + 112)));
      end
      group_index <= group_index + 6'd1;
    end
  end

endmodule

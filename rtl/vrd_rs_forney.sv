// RS error values

module vrd_rs_forney (
  input  logic            clk,
  input  logic            rst,
  input  logic            start,
  input  logic            group_valid,
  output logic            group_ready,
  input  logic            group_last,
  input  logic [5:0]      group_index,
  input  logic [3:0]      roots,
  input  logic [3:0][7:0] evaluator_values,
  input  logic [3:0][7:0] odd_values,
  input  logic            issue_enable,
  output logic [1:0]      in_flight,
  output logic            error_valid,
  output logic [7:0]      error_position,
  output logic [7:0]      error_value,
  output logic            finish,
  output logic [4:0]      root_count
);

  // GF(2^8) with x^8 + x^7 + x^2 + x + 1
  function automatic logic [7:0] gf_times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h87 : 8'h00);
  endfunction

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

  // Inverse of every element, zero for zero
  typedef logic [255:0][7:0] inverse_table_t;

  function automatic inverse_table_t inverse_values();
    inverse_table_t values;
    logic [254:0][7:0] powers;
    logic [7:0] element;
    element = 8'h01;
    for (int i = 0; i < 255; i++) begin
      powers[i] = element;
      element = gf_times_alpha(element);
    end
    values = '0;
    for (int i = 0; i < 255; i++) begin
      values[powers[i]] = powers[(255 - i) % 255];
    end
    return values;
  endfunction

  localparam inverse_table_t INVERSE = inverse_values();

  // Hold one group of the Chien search and hand its roots on one per cycle. The
  // search waits while a group still has roots left.
  logic [3:0]      pending;
  logic [3:0][7:0] held_evaluator;
  logic [3:0][7:0] held_odd;
  logic [5:0]      held_group;
  logic            last_loaded;
  logic            active;
  logic            issue;
  logic [1:0]      lane;
  logic [3:0]      pending_after;

  always_comb begin
    lane = 2'd3;
    for (int t = 2; t >= 0; t--) begin
      if (pending[t]) begin
        lane = 2'(t);
      end
    end
  end

  assign issue = pending != '0 && issue_enable;
  assign pending_after = issue ? pending & ~(4'b0001 << lane) : pending;
  assign group_ready = active && !last_loaded && pending_after == '0;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      pending <= '0;
      last_loaded <= 1'b0;
      root_count <= '0;
    end else begin
      if (group_valid && group_ready) begin
        pending <= roots;
        last_loaded <= group_last;
      end else begin
        pending <= pending_after;
      end
      if (issue) begin
        root_count <= root_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid && group_ready) begin
      held_evaluator <= evaluator_values;
      held_odd <= odd_values;
      held_group <= group_index;
    end
  end

  // Invert the derivative term, then scale the evaluator
  logic       inverse_valid;
  logic [7:0] inverse_position;
  logic [7:0] inverse_evaluator;
  logic [7:0] inverse_odd;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      inverse_valid <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      inverse_valid <= issue;
      error_valid <= inverse_valid;
    end
  end

  always_ff @(posedge clk) begin
    inverse_position <= {held_group, lane};
    inverse_evaluator <= held_evaluator[lane];
    inverse_odd <= INVERSE[held_odd[lane]];
    error_position <= inverse_position;
    error_value <= gf_mul(inverse_odd, inverse_evaluator);
  end

  assign in_flight = 2'(inverse_valid) + 2'(error_valid);

  // Report the end of the codeword once the last root has left
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      finish <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      finish <= 1'b0;
    end else begin
      finish <= 1'b0;
      if (active && last_loaded && pending == '0 && !inverse_valid && !error_valid) begin
        active <= 1'b0;
        finish <= 1'b1;
      end
    end
  end

endmodule

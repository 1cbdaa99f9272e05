// RS key equation

module vrd_rs_keyeq (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic [31:0][7:0] syndromes,
  input  logic             take,
  output logic             busy,
  output logic             result_valid,
  output logic [16:0][7:0] locator,
  output logic [15:0][7:0] evaluator,
  output logic [5:0]       locator_length
);

  // GF(2^8) with x^8 + x^7 + x^2 + x + 1
  function automatic logic [7:0] gf_times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h87 : 8'h00);
  endfunction

  // Product; the multiples of b come straight from registers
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

  typedef enum logic [1:0] {
    IDLE,
    ITERATE,
    EVALUATE,
    RESULT
  } state_t;

  state_t           state;
  logic             update_phase;
  logic [4:0]       step;
  logic [31:0][7:0] ring;
  logic [16:0][7:0] auxiliary;
  logic [7:0]       gamma;
  logic [7:0]       discrepancy;

  assign busy = state != IDLE;
  assign result_valid = state == RESULT;

  // Inversionless Berlekamp-Massey, two cycles per iteration. The discrepancy cycle
  // multiplies the locator by the syndromes, the update cycle by gamma, so the 17
  // multipliers serve both. The ring holds S(r) in entry 0 at iteration r. Terms with
  // m > step are masked: in the iterations they are zero anyway, and while the
  // evaluator is formed they would wrap around the ring.
  logic [16:0][7:0] operand;
  logic [16:0][7:0] product;
  logic [7:0]       product_sum;
  logic [16:0][7:0] locator_next;
  logic             lengthen;

  always_comb begin
    product_sum = '0;
    for (int m = 0; m < 17; m++) begin
      if (update_phase) begin
        operand[m] = gamma;
      end else if (5'(m) <= step) begin
        operand[m] = ring[(32 - m) % 32];
      end else begin
        operand[m] = '0;
      end
      product[m] = gf_mul(operand[m], locator[m]);
      product_sum = product_sum ^ product[m];
    end
  end

  always_comb begin
    locator_next[0] = product[0];
    for (int m = 1; m < 17; m++) begin
      locator_next[m] = product[m] ^ gf_mul(discrepancy, auxiliary[m-1]);
    end
  end

  assign lengthen = discrepancy != '0 && {locator_length, 1'b0} <= 7'(step);

  // Sequence the iterations and the evaluator
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      update_phase <= 1'b0;
      step <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ITERATE;
            update_phase <= 1'b0;
            step <= '0;
          end
        end
        ITERATE: begin
          update_phase <= ~update_phase;
          if (update_phase) begin
            step <= step + 5'd1;
            if (step == 5'd31) begin
              state <= EVALUATE;
            end
          end
        end
        EVALUATE: begin
          step <= step + 5'd1;
          if (step == 5'd15) begin
            state <= RESULT;
          end
        end
        default: begin
          if (take) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Update the polynomials
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      ring <= syndromes;
      locator <= 136'd1;
      auxiliary <= 136'd1;
      gamma <= 8'd1;
      locator_length <= '0;
    end else if (state == ITERATE && !update_phase) begin
      discrepancy <= product_sum;
    end else if (state == ITERATE) begin
      locator <= locator_next;
      ring <= {ring[0], ring[31:1]};
      if (lengthen) begin
        auxiliary <= locator;
        locator_length <= 6'(step) + 6'd1 - locator_length;
        gamma <= discrepancy;
      end else begin
        auxiliary <= {auxiliary[15:0], 8'h00};
      end
    end else if (state == EVALUATE) begin
      evaluator <= {product_sum, evaluator[15:1]};
      ring <= {ring[0], ring[31:1]};
    end
  end

endmodule

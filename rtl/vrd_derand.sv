// Pseudo-randomizer sequence

module vrd_derand #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             init,
  input  logic             advance,
  output logic [WIDTH-1:0] bits
);

  // The state holds the next eight sequence bits, the earliest in bit 7. Every later
  // bit follows h(x) = x^8 + x^7 + x^5 + x^3 + 1 (CCSDS TM Synchronization and Channel
  // Coding, pseudo-randomizer section) and is precomputed as a sum of state bits.
  typedef logic [WIDTH+7:0][7:0] tap_table_t;

  function automatic tap_table_t tap_table();
    tap_table_t taps;
    for (int n = 0; n < 8; n++) begin
      taps[n] = 8'h80 >> n;
    end
    for (int n = 8; n < WIDTH + 8; n++) begin
      taps[n] = taps[n-8] ^ taps[n-5] ^ taps[n-3] ^ taps[n-1];
    end
    return taps;
  endfunction

  localparam tap_table_t TAPS = tap_table();

  logic [7:0] state;
  logic [7:0] state_next;

  // Expand the state
  always_comb begin
    for (int n = 0; n < WIDTH; n++) begin
      bits[WIDTH-1-n] = ^(state & TAPS[n]);
    end
    for (int n = 0; n < 8; n++) begin
      state_next[7-n] = ^(state & TAPS[WIDTH+n]);
    end
  end

  // Start from all ones
  always_ff @(posedge clk) begin
    if (rst || init) begin
      state <= 8'hFF;
    end else if (advance) begin
      state <= state_next;
    end
  end

endmodule

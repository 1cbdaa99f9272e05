// Add-compare-select array

module vrd_acs
  import vrd_pkg::*;
(
  input  logic                          clk,
  input  logic                          clear,
  input  logic                          step_valid,
  input  logic [1:0][3:0][7:0]          branch_metric,
  input  logic [3:0][4:0]               branch_delta,
  output logic [63:0][METRIC_WIDTH-1:0] metric,
  output logic [63:0]                   decision
);

  localparam int W = METRIC_WIDTH;

  logic [63:0][W-1:0] metric_next;
  logic [63:0]        decision_next;

  // Build one unit per state n, fed by states {n[4:0], 0} and {n[4:0], 1}
  for (genvar n = 0; n < 64; n++) begin : g_state
    localparam int INPUT_BIT = (n >> 5) & 1;
    localparam int PREDECESSOR0 = (n % 32) * 2;
    localparam int PREDECESSOR1 = PREDECESSOR0 + 1;
    localparam int EXPECTED_C1 = ((n >> 5) ^ (n >> 4) ^ (n >> 3) ^ (n >> 2)) & 1;
    localparam int EXPECTED_C2 = (1 ^ (n >> 5) ^ (n >> 3) ^ (n >> 2) ^ n) & 1;
    localparam int PAIR0 = 2 * EXPECTED_C1 + EXPECTED_C2;
    localparam int PAIR1 = 3 - PAIR0;

    logic [W-1:0] candidate0;
    logic [W-1:0] candidate1;
    logic [W-1:0] difference;

    assign candidate0 = metric[PREDECESSOR0] + W'(branch_metric[INPUT_BIT][PAIR0]);
    assign candidate1 = metric[PREDECESSOR1] + W'(branch_metric[INPUT_BIT][PAIR1]);

    // Take the sign of candidate1 - candidate0 from the metric difference plus the
    // registered branch difference, so the compare runs beside the two sums. The
    // pin penalty is common to both branches and cancels.
    assign difference = metric[PREDECESSOR1] - metric[PREDECESSOR0]
                        + {{(W - 5){branch_delta[PAIR0][4]}}, branch_delta[PAIR0]};
    assign decision_next[n] = difference[W-1];
    assign metric_next[n] = decision_next[n] ? candidate1 : candidate0;
  end

  // Clear the metrics for a new segment
  always_ff @(posedge clk) begin
    if (clear) begin
      metric <= '0;
    end else if (step_valid) begin
      metric <= metric_next;
    end
  end

  // Register the decisions
  always_ff @(posedge clk) begin
    if (step_valid) begin
      decision <= decision_next;
    end
  end

endmodule

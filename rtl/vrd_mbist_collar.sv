// Memory BIST collar

module vrd_mbist_collar
  import vrd_pkg::*;
#(
  parameter int WORDS = 256,
  parameter int WIDTH = 128,
  parameter int ADDR_WIDTH = 8
) (
  input  logic                  clk,
  input  bist_cmd_t             cmd,
  output logic                  running,
  output logic                  mem_enable,
  output logic                  mem_write,
  output logic [ADDR_WIDTH-1:0] mem_address,
  output logic [WIDTH-1:0]      mem_wdata,
  input  logic [WIDTH-1:0]      mem_rdata,
  output logic                  fail
);

  // Read data bits compared in each group of the first compare level
  localparam int GROUP_BITS = 16;
  localparam int GROUPS = WIDTH / GROUP_BITS;

  logic                  in_range;
  logic                  op_data;
  logic                  check;
  logic                  expected;
  logic                  compared;
  logic [GROUPS-1:0]     group_mismatch;
  logic                  mismatch;

  // Drop operations above a 128-word macro
  if (WORDS < 256) begin : g_short
    assign in_range = ~cmd.address[7];
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // Register the broadcast command next to the macro
  always_ff @(posedge clk) begin
    running <= cmd.active;
    mem_enable <= cmd.enable & in_range;
    mem_write <= cmd.write;
    mem_address <= cmd.address[ADDR_WIDTH-1:0];
    op_data <= cmd.data;
  end

  assign mem_wdata = {WIDTH{op_data}};

  // Expect the read one cycle after the macro takes it. The collar's registers hold stale or
  // power-up values when its clock gate opens, so the first cycle of a claim (cmd.start)
  // clears the compare pipeline and the fail flag, and no read is checked before the run.
  always_ff @(posedge clk) begin
    check <= mem_enable & ~mem_write & running & ~cmd.start;
    expected <= op_data;
  end

  // First compare level: one registered mismatch bit per group of read data bits
  always_ff @(posedge clk) begin
    compared <= check & ~cmd.start;
    for (int g = 0; g < GROUPS; g++) begin
      group_mismatch[g] <= |(mem_rdata[g*GROUP_BITS +: GROUP_BITS] ^ {GROUP_BITS{expected}});
    end
  end

  assign mismatch = compared & (|group_mismatch);

  // Keep the sticky fail flag for the whole run
  always_ff @(posedge clk) begin
    if (cmd.start) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule

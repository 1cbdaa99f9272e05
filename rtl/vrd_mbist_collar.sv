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

  logic                  in_range;
  logic                  op_data;
  logic                  check;
  logic                  expected;
  logic                  mismatch;
  logic                  run_start;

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

  // Expect the read one cycle after the macro takes it. The operation registers
  // hold stale values when the gate opens, so no read is checked before the run.
  always_ff @(posedge clk) begin
    check <= mem_enable & ~mem_write & running;
    expected <= op_data;
  end

  assign mismatch = check & (|(mem_rdata ^ {WIDTH{expected}}));
  assign run_start = cmd.active & ~running;

  // Keep the sticky fail flag for the whole run
  always_ff @(posedge clk) begin
    if (run_start) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule

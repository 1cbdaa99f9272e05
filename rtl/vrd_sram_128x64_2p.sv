// 128x64 two-port register file wrapper

module vrd_sram_128x64_2p
  import vrd_pkg::*;
(
  input  logic        clk,
  input  logic        test_mode,
  input  bist_cmd_t   bist_cmd,
  output logic        bist_fail,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic        gated_clk;
  logic        bist_owns;
  logic        collar_running;
  logic        bist_enable;
  logic        bist_write;
  logic [6:0]  bist_address;
  logic [63:0] bist_wdata;
  logic        macro_write_enable;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_wdata;
  logic        macro_read_enable;
  logic [6:0]  macro_read_address;
  logic [63:0] macro_rdata;
  logic [63:0] bypass_data;

  // Clock the collar and the bypass only while they work.
  // The wrapper has no scan_en, so test_mode opens the gate for shift and capture.
  vrd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (bist_cmd.active | collar_running),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // Check the read data after the test-mode multiplexer, so that scan capture never loads an
  // unknown macro output into the fail flag
  vrd_mbist_collar #(
    .WORDS      (128),
    .WIDTH      (64),
    .ADDR_WIDTH (7)
  ) u_collar (
    .clk         (gated_clk),
    .cmd         (bist_cmd),
    .running     (collar_running),
    .mem_enable  (bist_enable),
    .mem_write   (bist_write),
    .mem_address (bist_address),
    .mem_wdata   (bist_wdata),
    .mem_rdata   (rdata),
    .fail        (bist_fail)
  );

  // Give both ports to BIST while a run is active, but never in test mode, so that the
  // BIST-active register's wide fanout is no capture path
  assign bist_owns = bist_cmd.active & ~test_mode;
  assign macro_write_enable = bist_owns ? (bist_enable & bist_write) : wen;
  assign macro_write_address = bist_owns ? bist_address : waddr;
  assign macro_wdata = bist_owns ? bist_wdata : wdata;
  assign macro_read_enable = bist_owns ? (bist_enable & ~bist_write) : ren;
  assign macro_read_address = bist_owns ? bist_address : raddr;

  // Write whole words
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_address),
    .rdata_out (macro_rdata)
  );

  // Return registered write data in test mode, so capture never sees the macro
  always_ff @(posedge gated_clk) begin
    bypass_data <= wdata;
  end

  assign rdata = test_mode ? bypass_data : macro_rdata;

endmodule

// 256x128 single-port SRAM wrapper

module vrd_sram_256x128
  import vrd_pkg::*;
(
  input  logic         clk,
  input  logic         test_mode,
  input  bist_cmd_t    bist_cmd,
  output logic         bist_fail,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         gated_clk;
  logic         bist_owns;
  logic         collar_running;
  logic         bist_enable;
  logic         bist_write;
  logic [7:0]   bist_address;
  logic [127:0] bist_wdata;
  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;
  logic [127:0] bypass_data;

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
    .WORDS      (256),
    .WIDTH      (128),
    .ADDR_WIDTH (8)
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

  // Give the macro to BIST while a run is active, but never in test mode, so that the
  // BIST-active register's wide fanout is no capture path
  assign bist_owns = bist_cmd.active & ~test_mode;
  assign macro_enable = bist_owns ? bist_enable : ce;
  assign macro_write = bist_owns ? bist_write : we;
  assign macro_address = bist_owns ? bist_address : addr;
  assign macro_wdata = bist_owns ? bist_wdata : wdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // Return registered write data in test mode, so capture never sees the macro
  always_ff @(posedge gated_clk) begin
    bypass_data <= wdata;
  end

  assign rdata = test_mode ? bypass_data : macro_rdata;

endmodule

// Decoded-bit store

module vrd_dec_store
  import vrd_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       scan_en,
  input  logic                                       test_mode,
  input  bist_cmd_t                                  bist_cmd,
  output logic                                       bist_fail,

  input  logic                                       dec_half,

  input  logic [NUM_ENGINES-1:0]                     eng_req,
  input  logic [NUM_ENGINES-1:0][DEC_WORD_WIDTH-1:0] eng_addr,
  input  logic [NUM_ENGINES-1:0][127:0]              eng_data,
  output logic [NUM_ENGINES-1:0]                     eng_gnt,

  input  logic                                       rs_req,
  input  logic                                       rs_write,
  input  logic [DEC_WORD_WIDTH-1:0]                  rs_addr,
  input  logic [127:0]                               rs_wdata,
  output logic                                       rs_gnt,
  output logic                                       rs_valid,

  input  logic                                       pb_req,
  input  logic [DEC_WORD_WIDTH-1:0]                  pb_addr,
  output logic                                       pb_gnt,
  output logic                                       pb_valid,

  input  logic                                       out_req,
  input  logic [7:0]                                 out_addr,
  output logic                                       out_gnt,
  output logic                                       out_valid,

  output logic [127:0]                               rd_data
);

  localparam int E = NUM_ENGINES;

  logic                      eng_any;
  logic                      ce;
  logic                      we;
  logic [7:0]                addr;
  logic [127:0]              wdata;
  logic [127:0]              macro_rdata;

  logic                      rs_read;
  logic [2:0]                read_delayed;
  logic [2:0]                read_valid;

  // Fixed priority: engines, RS, pin builder, output stage
  always_comb begin
    eng_gnt = '0;
    for (int e = E - 1; e >= 0; e--) begin
      if (eng_req[e]) begin
        eng_gnt = '0;
        eng_gnt[e] = 1'b1;
      end
    end
  end

  assign eng_any = |eng_req;
  assign rs_gnt = rs_req & ~eng_any;
  assign pb_gnt = pb_req & ~eng_any & ~rs_req;
  assign out_gnt = out_req & ~eng_any & ~rs_req & ~pb_req;

  // Macro port
  always_comb begin
    wdata = rs_wdata;
    addr = {dec_half, rs_addr};
    for (int e = 0; e < E; e++) begin
      if (eng_gnt[e]) begin
        wdata = eng_data[e];
        addr = {dec_half, eng_addr[e]};
      end
    end
    if (pb_gnt) begin
      addr = {dec_half, pb_addr};
    end
    if (out_gnt) begin
      addr = out_addr;
    end
  end

  assign ce = eng_any | rs_req | pb_req | out_req;
  assign we = eng_any | (rs_gnt & rs_write);

  vrd_sram_256x128 u_macro (
    .clk        (clk),
    .test_mode  (test_mode),
    .bist_cmd   (bist_cmd),
    .bist_fail  (bist_fail),
    .ce         (ce),
    .we         (we),
    .addr       (addr),
    .wdata      (wdata),
    .rdata      (macro_rdata)
  );

  // Return read data two cycles after the grant
  assign rs_read = rs_gnt & ~rs_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_delayed <= '0;
      read_valid <= '0;
    end else begin
      read_delayed <= {out_gnt, pb_gnt, rs_read};
      read_valid <= read_delayed;
    end
  end

  logic rd_data_clk;

  vrd_clock_gate u_rd_data_gate (
    .clk         (clk),
    .enable      (|read_delayed),
    .test_enable (scan_en),
    .gated_clk   (rd_data_clk)
  );

  always_ff @(posedge rd_data_clk) begin
    rd_data <= macro_rdata;
  end

  assign rs_valid = read_valid[0];
  assign pb_valid = read_valid[1];
  assign out_valid = read_valid[2];

endmodule

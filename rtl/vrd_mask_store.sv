// Mask store

module vrd_mask_store
  import vrd_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        scan_en,
  input  logic                                        test_mode,
  input  bist_cmd_t                                   bist_cmd,
  output logic                                        bist_fail,

  input  logic                                        wr_valid,
  input  logic [MASK_WORD_WIDTH-1:0]                  wr_addr,
  input  logic [127:0]                                wr_data,

  input  logic [NUM_ENGINES-1:0]                      rd_req,
  input  logic [NUM_ENGINES-1:0][MASK_WORD_WIDTH-1:0] rd_addr,
  output logic [NUM_ENGINES-1:0]                      rd_gnt,
  output logic [NUM_ENGINES-1:0]                      rd_valid,
  output logic [127:0]                                rd_data
);

  localparam int E = NUM_ENGINES;
  localparam int INDEX_WIDTH = (E > 1) ? $clog2(E) : 1;

  logic [E-1:0]           grant;
  logic [INDEX_WIDTH-1:0] grant_index;
  logic [INDEX_WIDTH-1:0] last_index;
  logic                   read;
  logic [127:0]           macro_rdata;
  logic [E-1:0]           grant_delayed;
  logic                   read_delayed;

  // Rotate the engine read grant, starting after the last winner
  always_comb begin
    grant = '0;
    grant_index = '0;
    for (int last = 0; last < E; last++) begin
      if (int'(last_index) == last) begin
        for (int k = E; k >= 1; k--) begin
          if (rd_req[(last + k) % E] & ~wr_valid) begin
            grant = '0;
            grant[(last + k) % E] = 1'b1;
            grant_index = INDEX_WIDTH'((last + k) % E);
          end
        end
      end
    end
  end

  assign read = |grant;
  assign rd_gnt = grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_index <= '0;
    end else if (read) begin
      last_index <= grant_index;
    end
  end

  // Pin-builder writes win the port
  vrd_sram_256x128 u_macro (
    .clk        (clk),
    .test_mode  (test_mode),
    .bist_cmd   (bist_cmd),
    .bist_fail  (bist_fail),
    .ce         (wr_valid | read),
    .we         (wr_valid),
    .addr       (wr_valid ? wr_addr : rd_addr[grant_index]),
    .wdata      (wr_data),
    .rdata      (macro_rdata)
  );

  // Return read data two cycles after the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_delayed <= '0;
      rd_valid <= '0;
      read_delayed <= 1'b0;
    end else begin
      grant_delayed <= grant;
      rd_valid <= grant_delayed;
      read_delayed <= read;
    end
  end

  logic rd_data_clk;

  vrd_clock_gate u_rd_data_gate (
    .clk         (clk),
    .enable      (read_delayed),
    .test_enable (scan_en),
    .gated_clk   (rd_data_clk)
  );

  always_ff @(posedge rd_data_clk) begin
    rd_data <= macro_rdata;
  end

endmodule

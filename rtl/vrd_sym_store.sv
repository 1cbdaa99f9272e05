// Soft-symbol store

module vrd_sym_store
  import vrd_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      test_mode,
  input  bist_cmd_t                                 bist_cmd,
  output logic [3:0]                                bist_fail,

  input  logic                                      wr_valid,
  input  logic                                      wr_slot,
  input  logic [SYM_WORD_WIDTH-1:0]                 wr_word,
  input  logic [119:0]                              wr_data,

  input  logic                                      rd_slot,
  input  logic [NUM_ENGINES-1:0]                    rd_req,
  input  logic [NUM_ENGINES-1:0][SYM_WORD_WIDTH-1:0] rd_word,
  output logic [NUM_ENGINES-1:0]                    rd_gnt,
  output logic [NUM_ENGINES-1:0]                    rd_valid,
  output logic [119:0]                              rd_data
);

  localparam int E = NUM_ENGINES;
  localparam int INDEX_WIDTH = (E > 1) ? $clog2(E) : 1;

  logic [1:0]                wr_bank;
  logic [E-1:0]              eligible;
  logic [E-1:0]              grant;
  logic [INDEX_WIDTH-1:0]    grant_index;
  logic [INDEX_WIDTH-1:0]    last_index;
  logic                      read;
  logic [SYM_WORD_WIDTH-1:0] read_word;
  logic [1:0]                read_bank;

  logic [3:0]                bank_ce;
  logic [3:0]                bank_we;
  logic [3:0][7:0]           bank_addr;
  logic [3:0][127:0]         bank_rdata;

  logic [E-1:0]              grant_delayed;
  logic [1:0]                bank_delayed;
  logic                      read_delayed;

  // Skip engines whose bank takes the input write this cycle
  assign wr_bank = wr_word[1:0];

  always_comb begin
    for (int e = 0; e < E; e++) begin
      eligible[e] = rd_req[e] & ~(wr_valid & (rd_word[e][1:0] == wr_bank));
    end
  end

  // Rotate the engine read grant, starting after the last winner
  always_comb begin
    grant = '0;
    grant_index = '0;
    for (int last = 0; last < E; last++) begin
      if (int'(last_index) == last) begin
        for (int k = E; k >= 1; k--) begin
          if (eligible[(last + k) % E]) begin
            grant = '0;
            grant[(last + k) % E] = 1'b1;
            grant_index = INDEX_WIDTH'((last + k) % E);
          end
        end
      end
    end
  end

  assign read = |grant;
  assign read_word = rd_word[grant_index];
  assign read_bank = read_word[1:0];
  assign rd_gnt = grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_index <= '0;
    end else if (read) begin
      last_index <= grant_index;
    end
  end

  // Bank ports
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_we[b] = wr_valid & (wr_bank == 2'(b));
      bank_ce[b] = bank_we[b] | (read & (read_bank == 2'(b)));
      if (bank_we[b]) begin
        bank_addr[b] = {wr_slot, wr_word[SYM_WORD_WIDTH-1:2]};
      end else begin
        bank_addr[b] = {rd_slot, read_word[SYM_WORD_WIDTH-1:2]};
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    vrd_sram_256x128 u_bank (
      .clk        (clk),
      .test_mode  (test_mode),
      .bist_cmd   (bist_cmd),
      .bist_fail  (bist_fail[b]),
      .ce         (bank_ce[b]),
      .we         (bank_we[b]),
      .addr       (bank_addr[b]),
      .wdata      ({8'h00, wr_data}),
      .rdata      (bank_rdata[b])
    );
  end

  // Register the read two cycles after the grant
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

  always_ff @(posedge clk) begin
    if (read) begin
      bank_delayed <= read_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (read_delayed) begin
      rd_data <= bank_rdata[bank_delayed][119:0];
    end
  end

endmodule

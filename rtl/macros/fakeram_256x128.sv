// 256x128 single-port SRAM simulation model

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  localparam int FAULT_WORD = 9;
  localparam int FAULT_BIT = 5;

  logic [127:0] memory [256];
  logic [127:0] stuck_ones;
  logic         warned;

  string        pattern;
  string        path;

  // Find a stuck-at fault asked for by +sram_fault=TEXT on an instance path
  initial begin
    stuck_ones = '0;
    warned = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", pattern)) begin
      for (int i = 0; i + pattern.len() <= path.len(); i++) begin
        if (path.substr(i, i + pattern.len() - 1) == pattern) begin
          stuck_ones[FAULT_BIT] = 1'b1;
        end
      end
      if (stuck_ones != '0) begin
        $display("%m: bit %0d of word %0d stuck at 1", FAULT_BIT, FAULT_WORD);
      end
    end
  end

  // Read the old word, then write the new one in full
  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      for (int w = 0; w < 256; w++) begin
        memory[w] <= 'x;
      end
      rd_out <= 'x;
      if (!warned) begin
        $display("%m: unknown ce_in, we_in or addr_in, contents lost");
        warned <= 1'b1;
      end
    end else if (ce_in) begin
      if (int'(addr_in) == FAULT_WORD) begin
        rd_out <= memory[addr_in] | stuck_ones;
      end else begin
        rd_out <= memory[addr_in];
      end
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule

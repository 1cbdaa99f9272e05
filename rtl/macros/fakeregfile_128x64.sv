// 128x64 two-port register file simulation model

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  localparam int FAULT_WORD = 9;
  localparam int FAULT_BIT = 5;

  logic [63:0] memory [128];
  logic [63:0] stuck_ones;
  logic        write_warned;
  logic        read_warned;

  string       pattern;
  string       path;

  // Find a stuck-at fault asked for by +sram_fault=TEXT on an instance path
  initial begin
    stuck_ones = '0;
    write_warned = 1'b0;
    read_warned = 1'b0;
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

  // Write the masked bits
  always @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int w = 0; w < 128; w++) begin
        memory[w] <= 'x;
      end
      if (!write_warned) begin
        $display("%m: unknown wen_in or waddr_in, contents lost");
        write_warned <= 1'b1;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read the word as it was before a write on the same edge
  always @(posedge rclk) begin
    if ($isunknown(ren_in) || (ren_in && $isunknown(raddr_in))) begin
      rdata_out <= 'x;
      if (!read_warned) begin
        $display("%m: unknown ren_in or raddr_in, read data lost");
        read_warned <= 1'b1;
      end
    end else if (ren_in) begin
      if (int'(raddr_in) == FAULT_WORD) begin
        rdata_out <= memory[raddr_in] | stuck_ones;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule

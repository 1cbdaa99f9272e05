// Scan flush and capture on the netlist

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_SHIFTS = 4096;
  localparam int FLUSH_EXTRA = 100;
  localparam real PERIOD_NS = 10.0;

  logic                clock = 1'b0;
  logic                test_mode = 1'b1;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;

  logic [31:0]         chain_info [0:CHAINS];
  logic [16:0]         load_word [0:MAX_SHIFTS];
  logic [48:0]         unload_word [0:MAX_SHIFTS];
  int                  length [CHAINS];
  bit                  inverted [CHAINS];
  int                  shifts;
  int                  failures = 0;
  string               data;

  logic [CHAINS-1:0]   flush_in [0:MAX_SHIFTS-1];
  logic [CHAINS-1:0]   flush_out [0:MAX_SHIFTS-1];
  logic [CHAINS-1:0]   unloaded [0:MAX_SHIFTS-1];

  // Hold the TAP in reset, because its non-scan registers would otherwise be unknown in capture
  vrd dut (
    .core_clk          (clock),
    .core_rst_n        (1'b1),
    .ctrl_clk          (clock),
    .ctrl_rst_n        (1'b1),
    .s_axis_sym_tdata  (32'd0),
    .s_axis_sym_tvalid (1'b0),
    .s_axis_sym_tready (),
    .s_axis_sym_tlast  (1'b0),
    .m_axis_dec_tdata  (),
    .m_axis_dec_tkeep  (),
    .m_axis_dec_tvalid (),
    .m_axis_dec_tready (1'b0),
    .m_axis_dec_tlast  (),
    .m_axis_dec_tuser  (),
    .s_axil_awaddr     (8'd0),
    .s_axil_awvalid    (1'b0),
    .s_axil_awready    (),
    .s_axil_wdata      (32'd0),
    .s_axil_wstrb      (4'd0),
    .s_axil_wvalid     (1'b0),
    .s_axil_wready     (),
    .s_axil_bresp      (),
    .s_axil_bvalid     (),
    .s_axil_bready     (1'b0),
    .s_axil_araddr     (8'd0),
    .s_axil_arvalid    (1'b0),
    .s_axil_arready    (),
    .s_axil_rdata      (),
    .s_axil_rresp      (),
    .s_axil_rvalid     (),
    .s_axil_rready     (1'b0),
    .irq               (),
    .tck               (clock),
    .tms               (1'b1),
    .tdi               (1'b0),
    .tdo               (),
    .tdo_en            (),
    .trst_n            (1'b0),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  task automatic fail(input string message);
    failures++;
    $display("SCAN FAIL: %s", message);
  endtask

  // Drive the inputs while the clock is low, sample just before the rising edge
  task automatic shift_cycle(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] sampled);
    scan_in = bits;
    #(PERIOD_NS * 0.4);
    sampled = scan_out;
    #(PERIOD_NS * 0.1);
    clock = 1'b1;
    #(PERIOD_NS * 0.5);
    clock = 1'b0;
  endtask

  // Read the chain data written by the pattern script
  task automatic read_data();
    int end_index;
    if (!$value$plusargs("data=%s", data)) begin
      $fatal(1, "SCAN FAIL: give +data=FOLDER with chains.hex, load.hex and unload.hex");
    end
    for (int i = 0; i <= CHAINS; i++) begin
      chain_info[i] = '0;
    end
    for (int i = 0; i <= MAX_SHIFTS; i++) begin
      load_word[i] = '0;
      unload_word[i] = '0;
    end
    $readmemh({data, "/chains.hex"}, chain_info);
    $readmemh({data, "/load.hex"}, load_word);
    $readmemh({data, "/unload.hex"}, unload_word);
    if (chain_info[CHAINS] !== 32'hffff_ffff) begin
      $fatal(1, "SCAN FAIL: %s/chains.hex does not hold 16 chains and its terminator", data);
    end
    shifts = 0;
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = int'(chain_info[i][15:0]);
      inverted[i] = chain_info[i][16];
      if (length[i] < 1 || length[i] + FLUSH_EXTRA > MAX_SHIFTS) begin
        $fatal(1, "SCAN FAIL: chain %0d length %0d out of range", i, length[i]);
      end
      if (length[i] > shifts) begin
        shifts = length[i];
      end
    end
    end_index = -1;
    for (int i = MAX_SHIFTS; i >= 0; i--) begin
      if (load_word[i][16]) begin
        end_index = i;
      end
    end
    if (end_index != shifts) begin
      $fatal(1, "SCAN FAIL: load.hex ends after %0d words, the longest chain has %0d flops", end_index, shifts);
    end
    end_index = -1;
    for (int i = MAX_SHIFTS; i >= 0; i--) begin
      if (unload_word[i][48]) begin
        end_index = i;
      end
    end
    if (end_index != shifts) begin
      $fatal(1, "SCAN FAIL: unload.hex ends after %0d words, the longest chain has %0d flops", end_index, shifts);
    end
    $display("scan_tb: %0d chains from %s, longest %0d flops", CHAINS, data, shifts);
  endtask

  // Shift a pseudo-random stream through every chain and find its delay and polarity
  task automatic flush();
    logic [15:0] lfsr [CHAINS];
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] sampled;
    int cycles;
    int errors;
    int found;
    bit found_inverted;
    bit agrees;

    cycles = shifts + FLUSH_EXTRA;
    for (int i = 0; i < CHAINS; i++) begin
      lfsr[i] = 16'hace1 ^ 16'(i * 16'h1d3);
    end
    $display("scan_tb: flush, %0d shift cycles at %0.1f ns on all three clocks", cycles, PERIOD_NS);
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int t = 0; t < cycles; t++) begin
      for (int i = 0; i < CHAINS; i++) begin
        bits[i] = lfsr[i][0];
        lfsr[i] = {1'b0, lfsr[i][15:1]} ^ (lfsr[i][0] ? 16'hb400 : 16'h0000);
      end
      shift_cycle(bits, sampled);
      flush_in[t] = bits;
      flush_out[t] = sampled;
    end

    for (int i = 0; i < CHAINS; i++) begin
      errors = 0;
      for (int t = length[i]; t < cycles; t++) begin
        if (flush_out[t][i] !== (flush_in[t - length[i]][i] ^ inverted[i])) begin
          errors++;
        end
      end
      if (errors == 0) begin
        $display("scan_tb: chain %0d flushed: %0d flops, %s", i, length[i], inverted[i] ? "inverted" : "true");
        continue;
      end
      found = -1;
      found_inverted = 1'b0;
      for (int delay = 0; delay < cycles - 32 && found < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
          agrees = 1'b1;
          for (int t = delay; t < cycles && agrees; t++) begin
            if (flush_out[t][i] !== (flush_in[t - delay][i] ^ polarity[0])) begin
              agrees = 1'b0;
            end
          end
          if (agrees) begin
            found = delay;
            found_inverted = polarity[0];
          end
        end
      end
      if (found >= 0) begin
        fail($sformatf("chain %0d: the chain file gives %0d flops, %s, the netlist shifts through %0d, %s",
                       i, length[i], inverted[i] ? "inverted" : "true", found, found_inverted ? "inverted" : "true"));
      end else begin
        fail($sformatf("chain %0d: %0d of %0d bits wrong, and no delay or polarity explains scan_out",
                       i, errors, cycles - length[i]));
      end
    end
  endtask

  // Load the pattern, capture once with scan_en low, and unload against the prediction
  task automatic capture();
    logic [CHAINS-1:0] sampled;
    logic [15:0] expected;
    logic [15:0] known;
    logic [15:0] held;
    int mismatches [CHAINS];
    int changed [CHAINS];
    int unknown [CHAINS];
    int unpredicted [CHAINS];
    int total_changed;
    int total_unknown;
    int reported;

    $display("scan_tb: load, %0d shift cycles", shifts);
    scan_en = 1'b1;
    for (int t = 0; t < shifts; t++) begin
      shift_cycle(load_word[t][15:0], sampled);
    end

    $display("scan_tb: capture, one cycle with scan_en low");
    scan_en = 1'b0;
    #(PERIOD_NS * 0.5);
    clock = 1'b1;
    #(PERIOD_NS * 0.5);
    clock = 1'b0;
    #(PERIOD_NS * 0.5);
    scan_en = 1'b1;

    $display("scan_tb: unload, %0d shift cycles", shifts);
    for (int t = 0; t < shifts; t++) begin
      shift_cycle('0, sampled);
      unloaded[t] = sampled;
    end

    total_changed = 0;
    total_unknown = 0;
    reported = 0;
    for (int i = 0; i < CHAINS; i++) begin
      mismatches[i] = 0;
      changed[i] = 0;
      unknown[i] = 0;
      unpredicted[i] = 0;
      for (int t = 0; t < shifts; t++) begin
        expected = unload_word[t][15:0];
        known = unload_word[t][31:16];
        held = unload_word[t][47:32];
        if ($isunknown(unloaded[t][i])) begin
          unknown[i]++;
          if (reported < 20) begin
            reported++;
            $display("scan_tb: chain %0d flop %0d unloaded unknown", i, length[i] - t);
          end
        end else if (!known[i]) begin
          unpredicted[i]++;
        end else if (unloaded[t][i] !== expected[i]) begin
          mismatches[i]++;
          if (reported < 20) begin
            reported++;
            $display("scan_tb: chain %0d flop %0d unloaded %0d, predicted %0d",
                     i, length[i] - t, unloaded[t][i], expected[i]);
          end
        end
        if (t < length[i] && unloaded[t][i] !== held[i]) begin
          changed[i]++;
        end
      end
      total_changed += changed[i];
      total_unknown += unknown[i] + unpredicted[i];
      $display("scan_tb: chain %0d unloaded: %0d changed by capture, %0d unknown, %0d unpredicted, %0d differ from the prediction",
               i, changed[i], unknown[i], unpredicted[i], mismatches[i]);
      if (mismatches[i] != 0) begin
        fail($sformatf("chain %0d: %0d unloaded bits differ from the prediction", i, mismatches[i]));
      end
      if (unknown[i] != 0 || unpredicted[i] != 0) begin
        fail($sformatf("chain %0d: %0d bits unknown after capture, %0d unknown in the prediction",
                       i, unknown[i], unpredicted[i]));
      end
    end
    if (total_changed == 0) begin
      fail("capture changed no register in any chain");
    end
    $display("scan_tb: capture changed %0d registers in all, %0d bits unknown", total_changed, total_unknown);
  endtask

  initial begin
    read_data();
    #(PERIOD_NS * 2);
    flush();
    capture();
    if (failures == 0) begin
      $display("SCAN PASS");
      $finish;
    end else begin
      $fatal(1, "SCAN FAIL: %0d checks failed", failures);
    end
  end

endmodule

// Four-state reset check

`timescale 1ns / 1ps

module xcheck_tb;

  // Clock settings
  localparam real CORE_HIGH_NS = 0.555;
  localparam real CORE_LOW_NS = 0.556;
  localparam real CORE_FIRST_EDGE_NS = 1.0;
  localparam real TCK_HALF_NS = 10.0;

  // Reset sequence
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CTRL_RESET_CYCLES = 8;
  localparam int CHECK_DELAY_CYCLES = 4;
  localparam real TRST_LOW_AT_NS = 5.0;
  localparam real TRST_HIGH_AT_NS = 60.0;
  localparam real TCK_START_AT_NS = 100.0;
  localparam int TAP_CHECK_CYCLES = 4;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h0C;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h5652_4402;
  localparam int STATUS_BIST_ACTIVE = 3;

  // Frame settings (ENABLE, DEPTH 1, PASS_LIMIT 2) and the reset value of CTRL
  localparam logic [31:0] CTRL_FRAME = 32'h0000_0023;
  localparam logic [31:0] CTRL_RESET = 32'h0000_004A;
  localparam int FRAME_BEATS = 518;
  localparam int FRAME_TIMEOUT_CYCLES = 60000;

  // TAP instructions
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h2A5D_0001;
  localparam int BIST_POLL_LIMIT = 200;
  localparam int BIST_POLL_GAP = 20;

  localparam int NUM_MACROS = vrd_pkg::NUM_MACROS;
  localparam int REPORT_LIMIT = 40;
  localparam real RUN_LIMIT_NS = 200_000.0;

  // Ports
  logic        core_clk;
  logic        core_rst_n;
  logic        ctrl_clk;
  logic        ctrl_rst_n;
  logic [31:0] s_axis_sym_tdata;
  logic        s_axis_sym_tvalid;
  logic        s_axis_sym_tready;
  logic        s_axis_sym_tlast;
  logic [63:0] m_axis_dec_tdata;
  logic [7:0]  m_axis_dec_tkeep;
  logic        m_axis_dec_tvalid;
  logic        m_axis_dec_tready;
  logic        m_axis_dec_tlast;
  logic        m_axis_dec_tuser;
  logic [7:0]  s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [7:0]  s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        irq;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        tdo_en;
  logic        trst_n;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  vrd dut (.*);

  // Check state
  int    errors = 0;
  int    reports = 0;
  bit    core_checked = 1'b0;
  bit    ctrl_checked = 1'b0;
  bit    tap_checked = 1'b0;
  bit    scan_checked = 1'b0;
  int    samples = 0;
  int    shift_samples = 0;
  int    tdo_unknown_samples = 0;
  string first_unknown = "";
  int    unknown_samples [string];
  real   first_unknown_ns [string];

  // Macro probes, one bound into every macro model
  event  probe_sample;
  int    probe_macros = 0;
  int    probe_words = 0;
  int    probe_unknown_words = 0;
  int    probe_unknown_macros = 0;

  // Output beats seen
  int    out_beats = 0;
  int    out_frames = 0;

  // Count and report a failure
  function automatic void fail(input string text);
    errors++;
    if (reports < REPORT_LIMIT) begin
      $display("xcheck: FAIL at %0.3f ns: %s", $realtime, text);
      reports++;
    end else if (reports == REPORT_LIMIT) begin
      $display("xcheck: further failures are counted but not printed");
      reports++;
    end
  endfunction

  // Check one output and print only its first unknown sample
  function automatic void expect_known(input string name, input logic [15:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (!unknown_samples.exists(name)) begin
        unknown_samples[name] = 0;
        first_unknown_ns[name] = $realtime;
        $display("xcheck: FAIL at %0.3f ns: %s is unknown (%0b)", $realtime, name, value);
      end
      if (first_unknown == "") begin
        first_unknown = $sformatf("%s at %0.3f ns", name, $realtime);
      end
      unknown_samples[name]++;
    end
  endfunction

  // List every output that was seen unknown
  function automatic void report_unknowns();
    foreach (unknown_samples[name]) begin
      $display("xcheck: %s unknown in %0d samples, first at %0.3f ns", name, unknown_samples[name],
               first_unknown_ns[name]);
    end
  endfunction

  // Check each domain's control outputs
  function automatic void check_core_outputs();
    expect_known("s_axis_sym_tready", 16'(s_axis_sym_tready));
    expect_known("m_axis_dec_tvalid", 16'(m_axis_dec_tvalid));
    expect_known("m_axis_dec_tlast", 16'(m_axis_dec_tlast));
    expect_known("m_axis_dec_tuser", 16'(m_axis_dec_tuser));
    expect_known("m_axis_dec_tkeep", 16'(m_axis_dec_tkeep));
  endfunction

  function automatic void check_ctrl_outputs();
    expect_known("s_axil_awready", 16'(s_axil_awready));
    expect_known("s_axil_wready", 16'(s_axil_wready));
    expect_known("s_axil_bvalid", 16'(s_axil_bvalid));
    expect_known("s_axil_arready", 16'(s_axil_arready));
    expect_known("s_axil_rvalid", 16'(s_axil_rvalid));
    expect_known("irq", 16'(irq));
  endfunction

  // tdo may be unknown only while tdo_en is 0
  function automatic void check_tap_outputs();
    expect_known("tdo_en", 16'(tdo_en));
    if (tdo_en === 1'b1) begin
      expect_known("tdo while tdo_en is 1", 16'(tdo));
      shift_samples++;
    end else if ($isunknown(tdo)) begin
      tdo_unknown_samples++;
    end
  endfunction

  function automatic void check_scan_outputs();
    expect_known("scan_out", scan_out);
  endfunction

  // Count the control outputs that are unknown
  function automatic int unknown_outputs();
    int count = 0;
    count += int'($isunknown(s_axis_sym_tready));
    count += int'($isunknown(m_axis_dec_tvalid));
    count += int'($isunknown(m_axis_dec_tlast));
    count += int'($isunknown(m_axis_dec_tuser));
    count += int'($isunknown(m_axis_dec_tkeep));
    count += int'($isunknown(s_axil_awready));
    count += int'($isunknown(s_axil_wready));
    count += int'($isunknown(s_axil_bvalid));
    count += int'($isunknown(s_axil_arready));
    count += int'($isunknown(s_axil_rvalid));
    count += int'($isunknown(irq));
    count += int'($isunknown(tdo_en));
    count += int'($isunknown(scan_out));
    return count;
  endfunction

  // Generate the core clock and the ctrl clock divided from it
  initial begin
    core_clk = 1'b0;
    ctrl_clk = 1'b0;
    #(CORE_FIRST_EDGE_NS);
    forever begin
      core_clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #(CORE_HIGH_NS);
      core_clk = 1'b0;
      #(CORE_LOW_NS);
    end
  end

  // Sample every output between core edges once its reset has ended
  always @(negedge core_clk) begin
    if (core_checked) begin
      check_core_outputs();
    end
    if (ctrl_checked) begin
      check_ctrl_outputs();
    end
    if (tap_checked) begin
      check_tap_outputs();
    end
    if (scan_checked) begin
      check_scan_outputs();
    end
    if (core_checked | ctrl_checked | tap_checked) begin
      samples++;
    end
  end

  // Count decoded beats and frames
  always @(posedge core_clk) begin
    if (m_axis_dec_tvalid === 1'b1 && m_axis_dec_tready === 1'b1) begin
      out_beats++;
      if (m_axis_dec_tlast === 1'b1 && m_axis_dec_tuser === 1'b1) begin
        out_frames++;
      end
    end
  end

  // Stop a run that hangs
  initial begin
    #(RUN_LIMIT_NS);
    fail("run limit reached");
    report_unknowns();
    $error("XCHECK FAIL: %0d failures, first unknown output: %s", errors, first_unknown);
    $finish;
  end

  // Core and ctrl resets, each low for 8 of its own cycles
  initial begin
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("xcheck: core_rst_n released at %0.3f ns", $realtime);
    repeat (CHECK_DELAY_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    $display("xcheck: checking core outputs from %0.3f ns", $realtime);
    core_checked = 1'b1;
  end

  initial begin
    ctrl_rst_n = 1'b0;
    repeat (CTRL_RESET_CYCLES) @(posedge ctrl_clk);
    @(negedge ctrl_clk);
    ctrl_rst_n = 1'b1;
    $display("xcheck: ctrl_rst_n released at %0.3f ns", $realtime);
    repeat (CHECK_DELAY_CYCLES) @(posedge ctrl_clk);
    @(negedge core_clk);
    $display("xcheck: checking ctrl outputs from %0.3f ns", $realtime);
    ctrl_checked = 1'b1;
  end

  // AXI4-Lite write
  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge core_clk);
    wait (ctrl_clk === 1'b1);
    @(negedge ctrl_clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    while (s_axil_awvalid | s_axil_wvalid) begin
      @(posedge ctrl_clk);
      if (s_axil_awready === 1'b1) begin
        s_axil_awvalid <= 1'b0;
      end
      if (s_axil_wready === 1'b1) begin
        s_axil_wvalid <= 1'b0;
      end
      @(negedge ctrl_clk);
      waited++;
      if (waited > 100) begin
        fail($sformatf("write to 0x%02h not taken", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
    end
    waited = 0;
    while (s_axil_bvalid !== 1'b1 && waited <= 100) begin
      @(negedge ctrl_clk);
      waited++;
    end
    if (s_axil_bvalid !== 1'b1) begin
      fail($sformatf("write to 0x%02h got no response", address));
    end else if ($isunknown(s_axil_bresp)) begin
      fail($sformatf("write to 0x%02h answered with unknown bresp", address));
    end
    @(posedge ctrl_clk);
    @(negedge ctrl_clk);
  endtask

  // AXI4-Lite read
  task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge core_clk);
    wait (ctrl_clk === 1'b1);
    @(negedge ctrl_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (s_axil_arvalid) begin
      @(posedge ctrl_clk);
      if (s_axil_arready === 1'b1) begin
        s_axil_arvalid <= 1'b0;
      end
      @(negedge ctrl_clk);
      waited++;
      if (waited > 100) begin
        fail($sformatf("read of 0x%02h not taken", address));
        s_axil_arvalid = 1'b0;
      end
    end
    waited = 0;
    while (s_axil_rvalid !== 1'b1 && waited <= 100) begin
      @(negedge ctrl_clk);
      waited++;
    end
    data = s_axil_rdata;
    if (s_axil_rvalid !== 1'b1) begin
      fail($sformatf("read of 0x%02h got no response", address));
      data = 'x;
    end else if ($isunknown(s_axil_rdata) || $isunknown(s_axil_rresp)) begin
      fail($sformatf("read of 0x%02h returned unknown data %h or rresp %b", address, s_axil_rdata, s_axil_rresp));
    end
    @(posedge ctrl_clk);
    @(negedge ctrl_clk);
  endtask

  // One TCK cycle: drive TMS and TDI, sample TDO ahead of the rising edge
  task automatic tap_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF_NS);
    tdo_value = tdo;
    if ($isunknown(tdo_en)) begin
      fail("tdo_en is unknown at a TCK rising edge");
    end else if (tdo_en === 1'b1 && $isunknown(tdo)) begin
      fail("tdo is unknown at a TCK rising edge while tdo_en is 1");
    end
    tck = 1'b1;
    #(TCK_HALF_NS);
    tck = 1'b0;
  endtask

  task automatic tap_idle(input int cycles);
    logic ignored;
    repeat (cycles) begin
      tap_cycle(1'b0, 1'b0, ignored);
    end
  endtask

  // Shift an instruction from Run-Test/Idle and return there
  task automatic tap_instruction(input logic [3:0] code);
    logic ignored;
    tap_cycle(1'b1, 1'b0, ignored);
    tap_cycle(1'b1, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
    for (int i = 0; i < 4; i++) begin
      tap_cycle(i == 3, code[i], ignored);
    end
    tap_cycle(1'b1, 1'b0, ignored);
    tap_cycle(1'b0, 1'b0, ignored);
  endtask

  // Shift a data register from Run-Test/Idle and return there
  task automatic tap_data(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_cycle(1'b1, 1'b0, bit_out);
    tap_cycle(1'b0, 1'b0, bit_out);
  endtask

  // Soft symbols of the frame, a fixed pseudo-random pattern
  function automatic logic [31:0] frame_beat(input int beat);
    logic [31:0] value;
    value = 32'(beat) * 32'h9E37_79B9 + 32'h7F4A_7C15;
    return value & 32'h3F3F_3F3F;
  endfunction

  // Offer the frame, one beat a cycle whenever tready allows
  task automatic send_frame(input int beats);
    int sent = 0;
    int waited = 0;
    logic taken;
    while (sent < beats && waited < FRAME_TIMEOUT_CYCLES) begin
      @(negedge core_clk);
      s_axis_sym_tvalid = 1'b1;
      s_axis_sym_tdata = frame_beat(sent);
      s_axis_sym_tlast = (sent == beats - 1);
      #(0.1);
      taken = (s_axis_sym_tready === 1'b1);
      @(posedge core_clk);
      if (taken) begin
        sent++;
      end
      waited++;
    end
    @(negedge core_clk);
    s_axis_sym_tvalid = 1'b0;
    s_axis_sym_tlast = 1'b0;
    s_axis_sym_tdata = '0;
    if (sent < beats) begin
      fail($sformatf("only %0d of %0d frame beats were accepted", sent, beats));
    end
  endtask

  // Ask every macro probe for its unknown words
  task automatic sample_macros(input string when);
    probe_macros = 0;
    probe_words = 0;
    probe_unknown_words = 0;
    probe_unknown_macros = 0;
    -> probe_sample;
    #(0.01);
    $display("xcheck: %s: %0d of %0d words unknown in %0d of %0d macros", when, probe_unknown_words,
             probe_words, probe_unknown_macros, probe_macros);
    if (probe_macros != NUM_MACROS) begin
      fail($sformatf("%0d macro probes answered, %0d macros expected", probe_macros, NUM_MACROS));
    end
  endtask

  // Main sequence
  initial begin
    logic [31:0] value;
    logic [31:0] status;
    int start_unknown;
    int polls;
    int waited;

    // Drive every input to a known value from the start
    trst_n = 1'b1;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axis_sym_tdata = '0;
    s_axis_sym_tvalid = 1'b0;
    s_axis_sym_tlast = 1'b0;
    m_axis_dec_tready = 1'b1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;

    // Confirm an unknown start, since the TAP state stays unknown until trst_n falls
    #(0.5);
    start_unknown = unknown_outputs();
    $display("xcheck: %0d of 13 control outputs unknown before the first clock edge", start_unknown);
    if (tdo_en !== 1'bx) begin
      fail($sformatf("tdo_en is %b before any reset, so the run did not start unknown", tdo_en));
    end

    // Pulse trst_n with TCK stopped
    #(TRST_LOW_AT_NS - 0.5);
    trst_n = 1'b0;
    $display("xcheck: trst_n low at %0.3f ns, TCK stopped", $realtime);
    #(1.0);
    if ($isunknown(tdo_en)) begin
      fail("tdo_en stays unknown while trst_n is low with TCK stopped");
    end
    tap_checked = 1'b1;
    $display("xcheck: checking TAP outputs from %0.3f ns", $realtime);
    #(TRST_HIGH_AT_NS - $realtime);
    tms = 1'b1;
    trst_n = 1'b1;
    $display("xcheck: trst_n released at %0.3f ns with TMS 1", $realtime);

    // Start TCK in Test-Logic-Reset
    #(TCK_START_AT_NS - $realtime);
    repeat (TAP_CHECK_CYCLES) begin
      tap_cycle(1'b1, 1'b0, value[0]);
    end
    wait (core_checked & ctrl_checked);
    @(negedge core_clk);
    scan_checked = 1'b1;
    $display("xcheck: every reset has ended, all control outputs checked from %0.3f ns", $realtime);
    $display("xcheck: %0d control outputs unknown now", unknown_outputs());

    // Read the register file and confirm no BIST run started by itself
    axil_read(REG_ID, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
    end
    axil_read(REG_STATUS, status);
    $display("xcheck: STATUS reads %h after reset", status);
    if (status[STATUS_BIST_ACTIVE] !== 1'b0) begin
      fail("STATUS.BIST_ACTIVE is not 0 after reset");
    end

    // Read IDCODE, selected by the TAP reset
    tap_idle(1);
    tap_data(32, '0, value);
    $display("xcheck: IDCODE reads %h", value);
    if (value !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE reads %h, expected %h", value, IDCODE_VALUE));
    end

    // Decode one frame while the macros still hold unknown words
    sample_macros("after reset");
    if (probe_unknown_macros != NUM_MACROS) begin
      fail("some macro holds no unknown word after reset, so its unknown contents are not covered");
    end
    axil_write(REG_IRQ_ENABLE, 32'h7);
    axil_write(REG_CTRL, CTRL_FRAME);
    $display("xcheck: sending a depth-1 frame of %0d beats at %0.3f ns", FRAME_BEATS, $realtime);
    send_frame(FRAME_BEATS);
    waited = 0;
    while (out_frames < 1 && waited < FRAME_TIMEOUT_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    if (out_frames < 1) begin
      fail($sformatf("no status beat within %0d cycles of the frame's last beat", FRAME_TIMEOUT_CYCLES));
    end else begin
      $display("xcheck: frame left after %0d cycles in %0d beats, at %0.3f ns", waited, out_beats, $realtime);
    end
    sample_macros("after the frame");
    repeat (2 * CHECK_DELAY_CYCLES) @(posedge core_clk);
    axil_read(REG_IRQ_STATUS, value);
    $display("xcheck: IRQ_STATUS reads %h and irq is %b after the frame", value, irq);
    axil_write(REG_CTRL, CTRL_RESET);
    axil_write(REG_IRQ_STATUS, 32'h7);

    // Request BIST through the TAP and wait for its answer
    tap_instruction(IR_BIST_STATUS);
    tap_data(11, '0, status);
    $display("xcheck: BIST_STATUS reads %03h before the request", status[10:0]);
    if ($isunknown(status[10:0])) begin
      fail("BIST_STATUS is unknown before the request");
    end
    tap_instruction(IR_BIST_CTRL);
    tap_data(1, 32'h1, value);
    $display("xcheck: BIST requested at %0.3f ns", $realtime);
    tap_instruction(IR_BIST_STATUS);
    polls = 0;
    status = '0;
    while (status[1] !== 1'b1 && polls < BIST_POLL_LIMIT) begin
      tap_idle(BIST_POLL_GAP);
      tap_data(11, '0, status);
      if ($isunknown(status[10:0])) begin
        fail($sformatf("BIST_STATUS reads unknown bits %b", status[10:0]));
      end
      polls++;
    end
    $display("xcheck: BIST_STATUS reads %03h after %0d polls: accepted %b, done %b, pass %b",
             status[10:0], polls, status[0], status[1], status[10:2]);
    if (status[1] !== 1'b1) begin
      fail("BIST was not answered");
    end else if (status[0] !== 1'b1) begin
      fail("BIST was refused while the core was idle, so no run was covered");
    end

    // Check again after the run
    tap_idle(TAP_CHECK_CYCLES);
    axil_read(REG_STATUS, status);
    $display("xcheck: STATUS reads %h after BIST", status);
    if (status[STATUS_BIST_ACTIVE] !== 1'b0) begin
      fail("STATUS.BIST_ACTIVE is not 0 after the BIST answer");
    end
    repeat (CHECK_DELAY_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    check_core_outputs();
    check_ctrl_outputs();
    check_tap_outputs();
    check_scan_outputs();
    sample_macros("after BIST");

    // Report
    $display("xcheck: %0d samples of the control outputs after reset, %0d of them with tdo_en 1", samples,
             shift_samples);
    $display("xcheck: tdo unknown in %0d samples with tdo_en 0, which is allowed", tdo_unknown_samples);
    report_unknowns();
    if (errors != 0) begin
      $error("XCHECK FAIL: %0d failures, first unknown output: %s", errors,
             first_unknown == "" ? "none" : first_unknown);
    end else begin
      $display("XCHECK PASS: no control output unknown after reset, %0d samples", samples);
    end
    $finish;
  end

endmodule

// Count the unknown words of one macro model
module xcheck_macro_probe #(
  parameter int WORDS = 256,
  parameter int WIDTH = 128
) (
  input logic [WIDTH-1:0] memory [WORDS]
);

  always @(xcheck_tb.probe_sample) begin
    int unknown_words;
    unknown_words = 0;
    for (int w = 0; w < WORDS; w++) begin
      if ($isunknown(memory[w])) begin
        unknown_words++;
      end
    end
    xcheck_tb.probe_macros++;
    xcheck_tb.probe_words += WORDS;
    xcheck_tb.probe_unknown_words += unknown_words;
    if (unknown_words != 0) begin
      xcheck_tb.probe_unknown_macros++;
    end
  end

endmodule

bind fakeram_256x128 xcheck_macro_probe #(.WORDS(256), .WIDTH(128)) u_xcheck_probe (.memory(memory));
bind fakeregfile_128x64 xcheck_macro_probe #(.WORDS(128), .WIDTH(64)) u_xcheck_probe (.memory(memory));

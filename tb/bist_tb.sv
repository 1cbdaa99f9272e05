// Memory BIST through the TAP on the netlist

`timescale 1ns / 1ps

module bist_tb;

  localparam real CORE_HALF_NS = 0.5555;
  localparam real TCK_HALF_NS = 10.0;
  localparam int POLL_LIMIT = 40;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE = 32'h2a5d_0001;
  localparam int NUM_MACROS = vrd_pkg::NUM_MACROS;

  logic        core_clk = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ctrl_rst_n = 1'b0;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        trst_n = 1'b0;
  logic        sym_ready;
  int          failures = 0;

  vrd dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ctrl_clk          (ctrl_clk),
    .ctrl_rst_n        (ctrl_rst_n),
    .s_axis_sym_tdata  (32'd0),
    .s_axis_sym_tvalid (1'b0),
    .s_axis_sym_tready (sym_ready),
    .s_axis_sym_tlast  (1'b0),
    .m_axis_dec_tdata  (),
    .m_axis_dec_tkeep  (),
    .m_axis_dec_tvalid (),
    .m_axis_dec_tready (1'b1),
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
    .s_axil_bready     (1'b1),
    .s_axil_araddr     (8'd0),
    .s_axil_arvalid    (1'b0),
    .s_axil_arready    (),
    .s_axil_rdata      (),
    .s_axil_rresp      (),
    .s_axil_rvalid     (),
    .s_axil_rready     (1'b1),
    .irq               (),
    .tck               (tck),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .tdo_en            (tdo_en),
    .trst_n            (trst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (16'd0),
    .scan_out          ()
  );

  // Run core at 900 MHz and ctrl at half of it, rising together
  initial begin
    forever begin
      #(CORE_HALF_NS);
      core_clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #(CORE_HALF_NS);
      core_clk = 1'b0;
    end
  end

  // Instance path of macro m, in the order of the pass bits
  function automatic string macro_path(input int m);
    if (m < 4) begin
      return $sformatf("u_sym_store.g_bank[%0d].u_bank.u_macro", m);
    end
    if (m == 4) begin
      return "u_dec_store.u_macro.u_macro";
    end
    if (m == 5) begin
      return "u_mask_store.u_macro.u_macro";
    end
    return $sformatf("g_engine[%0d].u_engine.u_traceback.u_survivor.u_macro", m - 6);
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("BIST FAIL: %s", message);
  endtask

  // Drive TMS and TDI while TCK is low, and sample TDO just before the rising edge
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF_NS * 0.9);
    tdo_value = tdo;
    #(TCK_HALF_NS * 0.1);
    tck = 1'b1;
    #(TCK_HALF_NS);
    tck = 1'b0;
  endtask

  task automatic tap_idle(input int cycles);
    logic ignored;
    for (int i = 0; i < cycles; i++) begin
      tap_step(1'b0, 1'b0, ignored);
    end
  endtask

  // Shift an instruction from Run-Test/Idle and return to it
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic ignored;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  // Shift a data register of the given length from Run-Test/Idle and return to it
  task automatic shift_dr(input logic [31:0] value, input int length, output logic [31:0] captured);
    logic ignored;
    captured = '0;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  // Request a run through BIST_CTRL, poll BIST_STATUS until done, and check the answer
  task automatic run_bist(input int run, input logic [NUM_MACROS-1:0] expected_pass);
    logic [3:0] ir_captured;
    logic [31:0] captured;
    logic [10:0] status;
    int polls;
    longint start_ns;

    shift_ir(IR_BIST_CTRL, ir_captured);
    if (ir_captured !== 4'b0001) begin
      fail($sformatf("run %0d: Capture-IR gives %04b, expected 0001", run, ir_captured));
    end
    shift_dr(32'd1, 1, captured);
    start_ns = longint'($realtime);
    $display("bist_tb: run %0d requested through BIST_CTRL at %0d ns", run, start_ns);

    shift_ir(IR_BIST_STATUS, ir_captured);
    polls = 0;
    status = '0;
    while (status[1] !== 1'b1 && polls < POLL_LIMIT) begin
      shift_dr('0, 11, captured);
      status = captured[10:0];
      polls++;
      if (polls == 1 && status !== '0) begin
        fail($sformatf("run %0d: the first poll reads %011b, expected 0 until the answer", run, status));
      end
      if (status[1] !== 1'b1) begin
        tap_idle(8);
      end
    end
    if (status[1] !== 1'b1) begin
      fail($sformatf("run %0d: BIST_STATUS not done after %0d polls (%0d ns)", run, polls,
                     longint'($realtime) - start_ns));
      return;
    end
    $display("bist_tb: run %0d BIST_STATUS %011b after %0d polls, %0d ns: accepted %b, done %b, pass %b",
             run, status, polls, longint'($realtime) - start_ns, status[0], status[1], status[2 +: NUM_MACROS]);

    if (status[0] !== 1'b1) begin
      fail($sformatf("run %0d: the request was not accepted", run));
    end
    for (int m = 0; m < NUM_MACROS; m++) begin
      if (status[2 + m] !== expected_pass[m]) begin
        fail($sformatf("run %0d: macro %0d (%s) pass bit %b, expected %b", run, m, macro_path(m), status[2 + m],
                       expected_pass[m]));
      end
    end
    // Check that the pass bits of absent macros read 0
    for (int m = NUM_MACROS; m < 9; m++) begin
      if (status[2 + m] !== 1'b0) begin
        fail($sformatf("run %0d: pass bit %0d reads %b, expected 0 because there is no macro %0d", run, m,
                       status[2 + m], m));
      end
    end
    tap_idle(4);
  endtask

  initial begin
    string fault;
    string path;
    logic [NUM_MACROS-1:0] expected_pass;
    logic [31:0] captured;
    logic ignored;
    int faulted;

    // Work out which pass bits the injected fault must clear
    expected_pass = '1;
    faulted = 0;
    if ($value$plusargs("sram_fault=%s", fault)) begin
      for (int m = 0; m < NUM_MACROS; m++) begin
        path = macro_path(m);
        for (int i = 0; i + fault.len() <= path.len(); i++) begin
          if (path.substr(i, i + fault.len() - 1) == fault) begin
            expected_pass[m] = 1'b0;
          end
        end
        faulted += !expected_pass[m];
      end
      if (faulted == 0) begin
        $fatal(1, "BIST FAIL: +sram_fault=%s names no macro", fault);
      end
      $display("bist_tb: stuck cell in %0d macro(s), expected pass bits %b", faulted, expected_pass);
    end else begin
      $display("bist_tb: clean memory models, %0d macros, expected pass bits %b", NUM_MACROS, expected_pass);
    end

    // Reset every domain, with TMS high while trst_n is released
    $display("bist_tb: reset");
    #(50.0);
    trst_n = 1'b1;
    #(20.0);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0, ignored);
    end
    tap_idle(4);

    // Read IDCODE, which reset selects
    shift_dr('0, 32, captured);
    $display("bist_tb: IDCODE %08h", captured);
    if (captured !== IDCODE) begin
      fail($sformatf("IDCODE reads %08h, expected %08h", captured, IDCODE));
    end

    // Run twice, because the first run after power-up starts from the collars' own state
    for (int run = 1; run <= 2; run++) begin
      run_bist(run, expected_pass);
    end
    if (failures == 0) begin
      $display("BIST PASS");
      $finish;
    end else begin
      $fatal(1, "BIST FAIL: %0d checks failed", failures);
    end
  end

endmodule

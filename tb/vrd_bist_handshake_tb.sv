// BIST handshake testbench

`timescale 1ns / 1ps

module vrd_bist_handshake_tb;

  localparam int NUM_MACROS = vrd_pkg::NUM_MACROS;
  localparam int PASS_BITS = (vrd_pkg::NUM_MACROS > 9) ? vrd_pkg::NUM_MACROS : 9;
  localparam int STATUS_BITS = PASS_BITS + 2;

  typedef logic [STATUS_BITS-1:0] status_t;

  localparam status_t REFUSED = status_t'(2'b10);

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h2A5D_0001;

  // Clocks
  // Split the core period of 1.111 ns into 555 and 556 ps, since the bench resolves 1 ps.
  localparam real CORE_HIGH_NS = 0.555;
  localparam real CORE_LOW_NS = 0.556;
  localparam real TCK_HALF_NS = 10.0;
  localparam real TCK_OFFSET_NS = 7.319;
  localparam real TCK_PHASE_STEP_NS = 0.337;
  localparam int TCK_PHASE_STEPS = 59;

  // Limits in core cycles
  localparam int ANSWER_TIMEOUT = 12000;
  localparam int START_TIMEOUT = 4000;
  localparam int QUIET_TIMEOUT = 4000;
  localparam int QUIET_CYCLES = 50;
  localparam real TIME_LIMIT_NS = 40.0e6;

  // Reset anchors
  localparam int FROM_REQUEST = 0;
  localparam int FROM_START = 1;
  localparam int FROM_ANSWER = 2;
  localparam int FROM_TCK_AFTER_ANSWER = 3;

  // Printed errors of a kind
  localparam int PRINT_LIMIT = 3;

  logic                  core_clk = 1'b0;
  logic                  core_rst = 1'b1;
  logic                  tck = 1'b0;
  logic                  trst_n = 1'b0;
  logic                  tms = 1'b1;
  logic                  tdi = 1'b0;
  logic                  tdo;
  logic                  tdo_en;
  logic                  scan_en = 1'b0;
  logic                  core_idle = 1'b1;
  logic [NUM_MACROS-1:0] bist_fail = '0;
  logic                  tap_bist_req;
  logic                  core_bist_req;
  logic                  core_bist_ack;
  logic                  tap_bist_ack;
  logic                  bist_accepted;
  logic                  bist_done;
  logic [PASS_BITS-1:0]  bist_pass;
  logic                  bist_active;
  vrd_pkg::bist_cmd_t    bist_cmd;

  // Test access port
  vrd_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .bist_req       (tap_bist_req),
    .bist_ack       (tap_bist_ack),
    .bist_accepted  (bist_accepted),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass)
  );

  vrd_sync u_bist_req_sync (
    .clk (core_clk),
    .d   (tap_bist_req),
    .q   (core_bist_req)
  );

  vrd_sync u_bist_ack_sync (
    .clk (tck),
    .d   (core_bist_ack),
    .q   (tap_bist_ack)
  );

  // Memory BIST sequencer
  vrd_mbist_ctrl u_mbist (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .req          (core_bist_req),
    .core_idle    (core_idle),
    .bist_active  (bist_active),
    .cmd          (bist_cmd),
    .fail         (bist_fail),
    .ack          (core_bist_ack),
    .accepted     (bist_accepted),
    .done         (bist_done),
    .pass         (bist_pass)
  );

  // ---------------------------------------------------------------
  // Clocks

  longint core_cycle = 0;
  real    tck_stretch_ns = 0.0;
  int     phase_steps = 0;

  // Count core cycles
  initial begin : core_clock
    forever begin
      #(CORE_LOW_NS);
      core_cycle = core_cycle + 1;
      core_clk = 1'b1;
      #(CORE_HIGH_NS);
      core_clk = 1'b0;
    end
  end

  // Drive TCK with phase steps
  initial begin : tap_clock
    real stretch;
    #(TCK_OFFSET_NS);
    forever begin
      tck = 1'b1;
      #(TCK_HALF_NS);
      tck = 1'b0;
      stretch = tck_stretch_ns;
      tck_stretch_ns = 0.0;
      #(TCK_HALF_NS + stretch);
    end
  end

  // Move TCK by a step of its own in each trial once the trial has begun. A run starts a fixed
  // number of core edges after a TCK edge, so without the step the TAP would meet every answer at
  // the same phase.
  task automatic shift_tck_phase();
    phase_steps = phase_steps + 1;
    tck_stretch_ns = TCK_PHASE_STEP_NS * real'(phase_steps % TCK_PHASE_STEPS);
  endtask

  function automatic real sub_cycle_ns();
    return 0.001 * real'((phase_steps * 263) % 1111);
  endfunction

  // ---------------------------------------------------------------
  // Reporting

  string  group_name = "start";
  int     group_trials = 0;
  int     group_errors = 0;
  int     kind_count [string];
  int     printed [string];
  int     section_trials = 0;
  int     section_errors = 0;
  int     total_trials = 0;
  int     error_total = 0;
  string  summary [$];
  bit     trial_lines = 1'b0;

  task automatic progress(input string message);
    $display("[%0.3f ns, core %0d] %s", $realtime, core_cycle, message);
  endtask

  task automatic error(input string kind, input string message);
    error_total = error_total + 1;
    group_errors = group_errors + 1;
    if (!kind_count.exists(kind)) kind_count[kind] = 0;
    if (!printed.exists(kind)) printed[kind] = 0;
    kind_count[kind] = kind_count[kind] + 1;
    printed[kind] = printed[kind] + 1;
    if (printed[kind] <= PRINT_LIMIT) begin
      $display("[%0.3f ns, core %0d] ERROR %s: %s", $realtime, core_cycle, kind, message);
    end
    else if (printed[kind] == PRINT_LIMIT + 1) begin
      $display("[%0.3f ns, core %0d] ERROR %s: further errors of this kind in this part of %s are counted, not printed",
               $realtime, core_cycle, kind, group_name);
    end
  endtask

  task automatic begin_group(input string name);
    group_name = name;
    group_trials = 0;
    group_errors = 0;
    section_trials = 0;
    section_errors = 0;
    kind_count.delete();
    printed.delete();
    progress($sformatf("%s: started", name));
  endtask

  task automatic end_section(input string name);
    progress($sformatf("%s, %s: %0d trials, %0d errors", group_name, name, group_trials - section_trials,
                       group_errors - section_errors));
    section_trials = group_trials;
    section_errors = group_errors;
    printed.delete();
  endtask

  task automatic end_group();
    string line;
    line = $sformatf("%s: %0d trials, %0d errors", group_name, group_trials, group_errors);
    foreach (kind_count[kind]) line = {line, $sformatf(", %s %0d", kind, kind_count[kind])};
    progress(line);
    summary.push_back(line);
    total_trials = total_trials + group_trials;
  endtask

  task automatic finish_bench();
    foreach (summary[i]) $display("%s", summary[i]);
    $display("%0d trials, %0d errors, %0.1f us simulated", total_trials, error_total, $realtime / 1000.0);
    if (error_total == 0 && total_trials > 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
  endtask

  task automatic abort(input string reason);
    error("aborted", reason);
    end_group();
    finish_bench();
  endtask

  // Stop a bench that hangs
  initial begin : time_limit
    #(TIME_LIMIT_NS);
    abort($sformatf("the bench ran past %0.1f ms of simulated time", TIME_LIMIT_NS / 1.0e6));
  end

  // ---------------------------------------------------------------
  // Runs at the sequencer

  int                    run_count = 0;
  longint                run_start_cycle [$];
  longint                run_answer_cycle [$];
  longint                run_active_cycles [$];
  bit                    run_reset [$];
  logic [NUM_MACROS-1:0] run_fail [$];
  longint                run_cycles = 0;
  longint                active_cycles = 0;
  longint                start_delay = 0;
  longint                update_to_start = 0;

  function automatic logic [NUM_MACROS-1:0] fail_pattern(input int run);
    logic [31:0] mixed;
    mixed = 32'(run) * 32'd157 + 32'd89;
    return mixed[NUM_MACROS-1:0];
  endfunction

  // Expected status of a run
  function automatic status_t run_answer(input int run);
    logic [PASS_BITS-1:0] pass;
    pass = '0;
    for (int m = 0; m < NUM_MACROS; m++) pass[m] = ~run_fail[run][m];
    return {pass, 2'b11};
  endfunction

  logic    active_before = 1'b0;
  logic    ack_before = 1'b0;
  status_t result_before = '0;

  // Watch the sequencer's ports
  always @(negedge core_clk) begin : sequencer_watch
    status_t result;
    int run;
    result = {bist_pass, bist_done, bist_accepted};

    // Give each run a pattern
    if (bist_active === 1'b1 && active_before !== 1'b1) begin
      run_start_cycle.push_back(core_cycle);
      run_answer_cycle.push_back(-1);
      run_active_cycles.push_back(-1);
      run_reset.push_back(1'b0);
      run_fail.push_back(fail_pattern(run_count));
      bist_fail = fail_pattern(run_count);
      run_count = run_count + 1;
    end
    run = run_count - 1;
    if (bist_active === 1'b1 && core_rst === 1'b1) run_reset[run] = 1'b1;

    // Check full run lengths
    if (bist_active !== 1'b1 && active_before === 1'b1) begin
      run_active_cycles[run] = core_cycle - run_start_cycle[run];
      if (active_cycles > 0 && !run_reset[run] && run_active_cycles[run] != active_cycles)
        error("run length", $sformatf("run %0d held bist_active for %0d cycles, a full run for %0d", run,
                                      run_active_cycles[run], active_cycles));
    end

    // Check accepted answers
    if (core_bist_ack === 1'b1 && ack_before !== 1'b1 && bist_accepted === 1'b1 && run >= 0) begin
      run_answer_cycle[run] = core_cycle;
      if (result !== run_answer(run))
        error("core result", $sformatf("the core answered run %0d with %03h, expected %03h", run, result,
                                       run_answer(run)));
    end

    // Check the result under ack
    if (ack_before === 1'b1 && core_bist_ack === 1'b1 && result !== result_before)
      error("result moved under ack", $sformatf("the core's result changed from %03h to %03h while its ack was high",
                                                result_before, result));
    active_before = bist_active;
    ack_before = core_bist_ack;
    result_before = result;
  end

  logic tap_req_before = 1'b0;
  logic tap_ack_before = 1'b0;

  // Check req against the TAP's ack
  always @(negedge tck) begin : tap_watch
    if (trst_n === 1'b1 && tap_req_before === 1'b0 && tap_bist_req === 1'b1 && tap_ack_before === 1'b1)
      error("req rose with ack high", "the TAP raised req while its synchronized ack was still high");
    tap_req_before = tap_bist_req;
    tap_ack_before = tap_bist_ack;
  end

  // ---------------------------------------------------------------
  // TAP access

  logic [3:0] tap_ir = IR_IDCODE;
  longint     update_entry_cycle = 0;
  int         update_entries = 0;

  // Step the TAP controller
  task automatic tap_step(input logic tms_bit, input logic tdi_bit, output logic tdo_bit);
    @(negedge tck);
    tms = tms_bit;
    tdi = tdi_bit;
    @(posedge tck);
    tdo_bit = tdo;
  endtask

  // Scan one register
  task automatic tap_scan(input bit instruction, input int length, input logic [31:0] value,
                          output logic [31:0] captured);
    logic ignored;
    captured = '0;
    tap_step(1'b1, 1'b0, ignored);
    if (instruction) tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int i = 0; i < length; i++) tap_step(i == length - 1, value[i], captured[i]);
    tap_step(1'b1, 1'b0, ignored);
    if (!instruction) begin
      update_entry_cycle = core_cycle;
      update_entries = update_entries + 1;
    end
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_select(input logic [3:0] code);
    logic [31:0] captured;
    if (tap_ir != code) begin
      tap_scan(1'b1, 4, {28'd0, code}, captured);
      if (captured[3:0] !== 4'b0001) error("instruction capture", $sformatf("Capture-IR gave %04b", captured[3:0]));
      tap_ir = code;
    end
  endtask

  // Pulse trst_n with TMS high
  task automatic tap_reset_pin(input real low_ns);
    logic ignored;
    tms = 1'b1;
    trst_n = 1'b0;
    #(low_ns);
    if (tdo_en !== 1'b0) error("tdo_en in reset", "tdo_en high while trst_n was low");
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, ignored);
    tap_ir = IR_IDCODE;
  endtask

  // Reset through five TMS ones
  task automatic tap_reset_tms();
    logic ignored;
    repeat (5) tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_ir = IR_IDCODE;
  endtask

  // ---------------------------------------------------------------
  // Requests and answers

  longint request_cycle = 0;
  longint request_entry_cycle = 0;
  int     request_count = 0;
  bit     request_busy = 1'b0;
  longint reset_end_cycle = 0;

  // Request through BIST_CTRL
  task automatic bist_request();
    logic [31:0] unused;
    tap_select(IR_BIST_CTRL);
    tap_scan(1'b0, 1, 32'h1, unused);
    request_cycle = core_cycle;
    request_entry_cycle = update_entry_cycle;
    request_count = request_count + 1;
    request_busy = (bist_active === 1'b1);
  endtask

  task automatic bist_status(output status_t status);
    logic [31:0] captured;
    tap_select(IR_BIST_STATUS);
    tap_scan(1'b0, STATUS_BITS, 32'h0, captured);
    status = captured[STATUS_BITS-1:0];
  endtask

  // Find the answer deadline
  function automatic longint answer_deadline();
    longint base;
    base = request_cycle + (request_busy ? run_cycles + 100 : 0);
    if (reset_end_cycle > base) base = reset_end_cycle;
    return base + ANSWER_TIMEOUT;
  endfunction

  // Poll for the answer
  task automatic wait_answer(input string what, output status_t status, output bit answered);
    int reads;
    answered = 1'b0;
    reads = 0;
    forever begin
      bist_status(status);
      reads = reads + 1;
      if (status !== '0) begin
        answered = 1'b1;
        break;
      end
      if (core_cycle > answer_deadline()) break;
    end
    if (!answered)
      error("never answered", $sformatf("%s: BIST_STATUS still 000 %0d cycles after the Update-DR and %0d reads, so the request was never answered",
                                        what, core_cycle - request_cycle, reads));
  endtask

  // Judge an answer against the runs
  task automatic check_answer(input string what, input status_t status, input bit need_run);
    int oldest;
    if (status === REFUSED) begin
      if (need_run)
        error("refused on an idle block", $sformatf("%s: refused (002), though the block was idle with the handshake at rest",
                                                    what));
      return;
    end
    oldest = (run_count > 64) ? run_count - 64 : 0;
    for (int run = run_count - 1; run >= oldest; run--) begin
      if (status === run_answer(run)) begin
        if (run_start_cycle[run] > request_cycle) return;
        error("earlier run's result", $sformatf("%s: BIST_STATUS %03h is the result of run %0d, which started %0d cycles before the request's Update-DR",
                                                what, status, run, request_cycle - run_start_cycle[run]));
        return;
      end
    end
    error("no answer's value", $sformatf("%s: BIST_STATUS %03h is neither refused (002) nor the result of a run (the last, run %0d, gives %03h)",
                                         what, status, run_count - 1, (run_count > 0) ? run_answer(run_count - 1) : status_t'(0)));
  endtask

  int recoveries = 0;

  // Wait for the handshake to rest
  task automatic wait_quiet(input string what);
    longint deadline;
    int calm;
    deadline = core_cycle + QUIET_TIMEOUT + ((bist_active === 1'b1) ? run_cycles : 0);
    calm = 0;
    while (calm < QUIET_CYCLES) begin
      @(posedge core_clk);
      if (tap_bist_req === 1'b0 && core_bist_req === 1'b0 && core_bist_ack === 1'b0 && tap_bist_ack === 1'b0
          && bist_active === 1'b0) begin
        calm = calm + 1;
      end
      else begin
        calm = 0;
      end
      if (core_cycle > deadline) begin
        error("handshake stuck", $sformatf("%s: req %b/%b, ack %b/%b, bist_active %b after %0d cycles", what, tap_bist_req,
                                           core_bist_req, core_bist_ack, tap_bist_ack, bist_active, QUIET_TIMEOUT));
        recover(what);
        deadline = core_cycle + QUIET_TIMEOUT;
      end
    end
  endtask

  // Recover from a stuck handshake
  task automatic recover(input string what);
    recoveries = recoveries + 1;
    if (recoveries > 8) abort("the handshake stuck more than eight times");
    progress($sformatf("%s: resetting the TAP and the core to go on", what));
    tap_reset_pin(30.0);
    core_reset(8);
  endtask

  // Read the answer again
  task automatic check_settled(input string what, input status_t answer);
    status_t again;
    wait_quiet(what);
    bist_status(again);
    if (again !== answer)
      error("answer changed", $sformatf("%s: BIST_STATUS read %03h, then %03h once the handshake rested", what, answer, again));
  endtask

  // Wait for a run after the request
  task automatic wait_run_start(input string what, output int run, output bit started);
    longint deadline;
    deadline = core_cycle + START_TIMEOUT;
    started = 1'b0;
    run = -1;
    while (core_cycle <= deadline) begin
      if (run_count > 0 && run_start_cycle[run_count - 1] > request_cycle) begin
        started = 1'b1;
        run = run_count - 1;
        break;
      end
      @(posedge core_clk);
    end
    if (!started) error("no run", $sformatf("%s: no run started within %0d cycles of the request", what, START_TIMEOUT));
  endtask

  realtime ack_rise_time = 0.0;
  realtime tck_rise_time = 0.0;
  longint  tck_rise_cycle = 0;

  // Note ack and TCK rises
  always @(posedge core_bist_ack) ack_rise_time = $realtime;

  always @(posedge tck) begin
    tck_rise_time = $realtime;
    tck_rise_cycle = core_cycle;
  end

  // Wait for the core's ack
  task automatic wait_core_ack(input string what, output bit raised);
    longint deadline;
    deadline = core_cycle + run_cycles + START_TIMEOUT;
    raised = 1'b0;
    while (core_cycle <= deadline) begin
      @(negedge core_clk);
      if (core_bist_ack === 1'b1) begin
        raised = 1'b1;
        break;
      end
    end
    if (!raised) error("no answer at the core", $sformatf("%s: the core raised no ack within %0d cycles", what, run_cycles + START_TIMEOUT));
  endtask

  // Expect a run of its own
  task automatic expect_run(input string what, output int run);
    status_t status;
    bit answered;
    run = -1;
    wait_quiet(what);
    bist_request();
    wait_answer(what, status, answered);
    if (!answered) begin
      wait_quiet(what);
      return;
    end
    check_answer(what, status, 1'b1);
    for (int r = run_count - 1; r >= 0 && run_start_cycle[r] > request_cycle; r--) begin
      if (status === run_answer(r)) run = r;
    end
    check_settled(what, status);
  endtask

  // Reset the core at a cycle
  task automatic core_reset_at(input longint cycle, input int length);
    while (core_cycle < cycle) @(posedge core_clk);
    core_reset(length);
  endtask

  task automatic core_reset(input int length);
    @(negedge core_clk);
    core_rst = 1'b1;
    repeat (length) @(posedge core_clk);
    @(negedge core_clk);
    core_rst = 1'b0;
    reset_end_cycle = core_cycle;
  endtask

  // ---------------------------------------------------------------
  // Groups

  task automatic group_idle();
    int run;
    begin_group("requests on an idle block");
    for (int k = 0; k < 4; k++) begin
      group_trials = group_trials + 1;
      shift_tck_phase();
      expect_run($sformatf("request %0d on an idle block", k + 1), run);

      // Measure the first run
      if (k == 0) begin
        if (run < 0 || run_answer_cycle[run] < 0 || run_active_cycles[run] < 0) abort("the first request on an idle block got no run");
        run_cycles = run_answer_cycle[run] - run_start_cycle[run];
        active_cycles = run_active_cycles[run];
        start_delay = run_start_cycle[run] - request_cycle;
        update_to_start = run_start_cycle[run] - request_entry_cycle;
        if (run_cycles < 1000 || run_cycles > 8000) abort($sformatf("a run answered after %0d cycles", run_cycles));
        progress($sformatf("run %0d started %0d cycles after the edge into Update-DR, %0d after the edge out of it, and answered %0d cycles later, bist_active for %0d cycles",
                           run, update_to_start, start_delay, run_cycles, active_cycles));
      end
    end
    end_group();
  endtask

  task automatic group_busy();
    status_t status;
    bit answered;
    int run;
    string what;
    begin_group("requests while the core is busy");
    for (int k = 0; k < 2; k++) begin
      group_trials = group_trials + 1;
      what = $sformatf("request %0d with core_idle low", k + 1);
      shift_tck_phase();
      wait_quiet(what);
      @(negedge core_clk);
      core_idle = 1'b0;
      bist_request();
      wait_answer(what, status, answered);
      if (answered && status !== REFUSED)
        error("busy core not refused", $sformatf("%s: BIST_STATUS %03h, expected refused (002)", what, status));
      if (answered) check_settled(what, status);
      @(negedge core_clk);
      core_idle = 1'b1;
      expect_run($sformatf("request %0d once the core is idle again", k + 1), run);
    end
    end_group();
  endtask

  // Queue a second request
  task automatic group_queued();
    status_t status;
    bit answered;
    bit started;
    int run;
    string what;
    begin_group("a second request during a run");
    for (int k = 0; k < 2; k++) begin
      group_trials = group_trials + 1;
      what = $sformatf("second request %0d cycles into a run", 600 + 1400 * k);
      wait_quiet(what);
      bist_request();
      wait_run_start(what, run, started);
      if (!started) continue;
      shift_tck_phase();
      while (core_cycle < run_start_cycle[run] + 600 + 1400 * k) @(posedge core_clk);
      bist_request();
      wait_answer(what, status, answered);
      if (!answered) continue;
      check_answer(what, status, 1'b1);
      check_settled(what, status);
    end
    end_group();
  endtask

  // Reset the TAP in a run
  task automatic tap_reset_trial(input bit by_pin, input longint point, input int anchor, input bit at_once);
    status_t status;
    bit answered;
    bit started;
    int run;
    int next;
    longint target;
    string what;
    group_trials = group_trials + 1;
    what = "request before a TAP reset";
    wait_quiet(what);
    bist_request();
    wait_run_start(what, run, started);
    if (!started) return;
    shift_tck_phase();
    target = run_start_cycle[run] + point + ((anchor == FROM_ANSWER) ? run_cycles : 0);
    if (by_pin) what = "trst_n";
    else what = "TMS ones";
    if (anchor == FROM_ANSWER) what = $sformatf("TAP reset by %s %0d cycles from the answer of run %0d", what, point, run);
    else what = $sformatf("TAP reset by %s %0d cycles into run %0d", what, point, run);
    if (at_once) what = {what, ", new request at once"};
    else what = {what, ", new request on the idle block"};
    while (core_cycle < target) @(posedge core_clk);
    #(sub_cycle_ns());
    if (by_pin) tap_reset_pin(25.0 + 0.1 * real'((phase_steps * 31) % 150));
    else tap_reset_tms();

    // Check the status is clear
    if (!at_once) begin
      wait_quiet(what);
      bist_status(status);
      if (status !== '0)
        error("status kept over a TAP reset", $sformatf("%s: BIST_STATUS %03h with no request since the reset", what, status));
    end

    bist_request();
    wait_answer(what, status, answered);
    if (answered) begin
      check_answer(what, status, !at_once);
      check_settled(what, status);
    end
    if (!answered) status = '0;
    expect_run({what, ", then a request on the idle block"}, next);
    if (trial_lines) progress($sformatf("%s: answered %03h, next request run %0d", what, status, next));
  endtask

  task automatic group_tap_reset();
    int points [4] = '{300, 900, 1500, 2100};
    begin_group("TAP reset");

    // Request during the interrupted run
    foreach (points[i]) begin
      tap_reset_trial(1'b1, points[i], FROM_START, 1'b1);
      tap_reset_trial(1'b0, points[i], FROM_START, 1'b1);
    end
    end_section("in a run, new request at once");

    // Request on the idle block
    for (int i = 0; i < 2; i++) begin
      tap_reset_trial(1'b1, points[2 * i], FROM_START, 1'b0);
      tap_reset_trial(1'b0, points[2 * i], FROM_START, 1'b0);
    end
    end_section("in a run, new request on the idle block");

    // Request at the interrupted answer
    for (int d = -340; d <= -260; d += 8) begin
      tap_reset_trial(1'b1, d, FROM_ANSWER, 1'b1);
      tap_reset_trial(1'b0, d - 100, FROM_ANSWER, 1'b1);
    end
    end_section("new request at the interrupted run's answer");

    // Reset around the answer
    for (int d = -12; d <= 90; d += 3) tap_reset_trial(1'b1, d, FROM_ANSWER, (d / 3) % 2 == 0);
    end_section("trst_n around the answer");
    for (int d = -90; d <= 100; d += 5) tap_reset_trial(1'b0, d, FROM_ANSWER, (d / 5) % 2 == 0);
    end_section("TMS ones around the answer");
    end_group();
  endtask

  // Armed core reset
  bit reset_armed = 1'b0;
  int reset_anchor = FROM_REQUEST;
  int reset_offset = 0;
  int reset_length = 0;
  string reset_what = "";

  // Place the armed reset
  initial begin : reset_driver
    longint at;
    bit started;
    int run;
    int entries;
    int requests;
    forever begin
      wait (reset_armed);
      entries = update_entries;
      requests = request_count;
      if (reset_anchor == FROM_REQUEST) begin
        wait (update_entries != entries);
        at = update_entry_cycle + reset_offset;
      end
      else begin
        wait (request_count != requests);
        wait_run_start(reset_what, run, started);
        shift_tck_phase();
        at = started ? run_start_cycle[run] + reset_offset + ((reset_anchor == FROM_ANSWER) ? run_cycles : 0) : -1;
      end
      if (reset_anchor == FROM_TCK_AFTER_ANSWER && started) begin
        wait_core_ack(reset_what, started);
        at = tck_rise_cycle + reset_offset;
        if (tck_rise_time <= ack_rise_time) begin
          @(posedge tck);
          at = core_cycle + reset_offset;
        end
        if (!started) at = -1;
      end
      if (at >= 0) core_reset_at(at, reset_length);
      reset_armed = 1'b0;
    end
  end

  // Reset the core around a request
  task automatic core_reset_trial(input int anchor, input int offset, input int length);
    status_t status;
    bit answered;
    int next;
    string what;
    group_trials = group_trials + 1;
    if (anchor == FROM_REQUEST) what = "the edge into the request's Update-DR";
    else if (anchor == FROM_START) what = "the run's start";
    else if (anchor == FROM_ANSWER) what = "the run's answer";
    else what = "the first TCK edge after the run's answer";
    what = $sformatf("core reset of %0d cycles %0d cycles after %s", length, offset, what);
    wait_quiet(what);
    if (anchor == FROM_REQUEST) shift_tck_phase();
    reset_anchor = anchor;
    reset_offset = offset;
    reset_length = length;
    reset_what = what;
    reset_armed = 1'b1;
    bist_request();
    wait_answer(what, status, answered);
    wait (!reset_armed);
    if (answered) begin
      check_answer(what, status, 1'b0);
      check_settled(what, status);
    end
    if (!answered) status = '0;
    expect_run({what, ", then a request on the idle block"}, next);
    if (trial_lines) progress($sformatf("%s: answered %03h, next request run %0d", what, status, next));
  endtask

  task automatic group_core_reset();
    int in_run [10];
    int long_offsets [14] = '{-10, -5, 0, 5, 10, 15, 20, 25, 30, 35, 40, 50, 70, 100};
    begin_group("core reset");
    in_run = '{1, 2, 3, 4, 5, 40, 700, 1400, 2100, int'(run_cycles) - 30};

    // Sweep from Update-DR to the start
    for (int offset = 0; offset <= update_to_start + 3; offset++) core_reset_trial(FROM_REQUEST, offset, 4 + offset % 5);
    end_section("from the request's Update-DR through the run's start");

    foreach (in_run[i]) core_reset_trial(FROM_START, in_run[i], 4 + i % 5);
    end_section("in the run");

    // Sweep around the answer
    for (int offset = -10; offset <= 120; offset++) core_reset_trial(FROM_ANSWER, offset, 4 + (offset + 10) % 5);
    end_section("around the run's answer");

    // Sweep every length from the TAP's first sample of ack to req falling at the core. The fall
    // comes about 38 cycles later: two TCK edges through the synchronizer, one to take the result
    // and two core edges back.
    for (int offset = 0; offset <= 44; offset++) begin
      for (int length = 4; length <= 8; length++) core_reset_trial(FROM_TCK_AFTER_ANSWER, offset, length);
    end
    end_section("while the TAP takes the answer and drops req");

    // Reset for 40 cycles
    core_reset_trial(FROM_REQUEST, 6, 40);
    core_reset_trial(FROM_START, 700, 40);
    foreach (long_offsets[i]) core_reset_trial(FROM_ANSWER, long_offsets[i], 40);
    end_section("40 cycles long");
    end_group();
  endtask

  // ---------------------------------------------------------------
  // Sequence

  initial begin : main
    logic [31:0] captured;
    logic ignored;
    status_t status;
    trial_lines = $test$plusargs("trials");
    progress($sformatf("%0d macros, BIST_STATUS of %0d bits, core period %0.3f ns, TCK period %0.1f ns",
                       NUM_MACROS, STATUS_BITS, CORE_HIGH_NS + CORE_LOW_NS, 2.0 * TCK_HALF_NS));

    // Release both resets
    repeat (16) @(posedge core_clk);
    @(negedge core_clk);
    core_rst = 1'b0;
    reset_end_cycle = core_cycle;
    @(negedge tck);
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, ignored);

    // Read IDCODE and BIST_STATUS
    tap_scan(1'b0, 32, 32'h0, captured);
    if (captured !== IDCODE_VALUE) error("idcode", $sformatf("IDCODE reads %08h, expected %08h", captured, IDCODE_VALUE));
    bist_status(status);
    if (status !== '0) error("status after reset", $sformatf("BIST_STATUS reads %03h after reset, expected 000", status));

    group_idle();
    group_busy();
    group_queued();
    group_tap_reset();
    group_core_reset();
    finish_bench();
  end

endmodule

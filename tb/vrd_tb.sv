// Veery-VRD top-level testbench

`timescale 1ns / 1ps

module vrd_tb;

  // Case storage limits
  localparam int MAX_FRAMES = 64;
  localparam int MAX_IN_BEATS = 65536;
  localparam int MAX_OUT_BEATS = 16384;
  localparam int MAX_ENTRIES = 256;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h0C;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h10;
  localparam logic [7:0] REG_FRAMES_IN = 8'h14;
  localparam logic [7:0] REG_FRAMES_OUT = 8'h18;
  localparam logic [7:0] REG_FRAMES_FAILED = 8'h1C;
  localparam logic [7:0] REG_LEN_ERRORS = 8'h20;
  localparam logic [7:0] REG_LAST_STATUS_LO = 8'h24;
  localparam logic [7:0] REG_LAST_STATUS_HI = 8'h28;

  localparam logic [31:0] ID_VALUE = 32'h5652_4402;
  localparam logic [31:0] CTRL_RESET = 32'h0000_004A;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [2:0] IRQ_FRAME_DONE = 3'b001;
  localparam logic [2:0] IRQ_FRAME_FAILED = 3'b010;
  localparam logic [2:0] IRQ_LEN_ERR = 3'b100;

  localparam logic [3:0] STATUS_INPUT_BUSY = 4'b0001;
  localparam logic [3:0] STATUS_DECODING = 4'b0010;
  localparam logic [3:0] STATUS_OUTPUT_BUSY = 4'b0100;
  localparam logic [3:0] STATUS_BIST_ACTIVE = 4'b1000;

  // TAP instructions and values
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h2A5D_0001;

  // Engine and macro counts
  localparam int NUM_ENGINES = vrd_pkg::NUM_ENGINES;
  localparam int NUM_MACROS = vrd_pkg::NUM_MACROS;
  localparam logic [NUM_MACROS-1:0] PASS_ALL = '1;
  // BIST_STATUS holds accepted, done and one pass bit for each macro, and at least the eleven bits of
  // three engines
  localparam int STATUS_BITS = (NUM_MACROS > 9) ? NUM_MACROS + 2 : 11;
  typedef logic [STATUS_BITS-1:0] bist_status_t;

  // Cycle table at two engines: cycles from the engine start to the first step, and from the last
  // step to done, for the first segment and for the last one at depths 1 to 5
  localparam int FIRST_STEP_DELAY [2] = '{18, 17};
  localparam int INNER_TAIL = 41;
  localparam int LAST_TAIL [5] = '{91, 92, 91, 88, 88};

  // Clock settings
  localparam real TCK_HALF_NS = 10.0;
  localparam real TCK_OFFSET_NS = 7.319;

  // Output ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;

  // Reset settle time before outputs are judged
  localparam int CORE_RESET_SETTLE = 6;
  localparam int CTRL_RESET_SETTLE = 4;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic        ctrl_rst_n = 1'b0;
  logic [31:0] s_axis_sym_tdata = '0;
  logic        s_axis_sym_tvalid = 1'b0;
  logic        s_axis_sym_tready;
  logic        s_axis_sym_tlast = 1'b0;
  logic [63:0] m_axis_dec_tdata;
  logic [7:0]  m_axis_dec_tkeep;
  logic        m_axis_dec_tvalid;
  logic        m_axis_dec_tready = 1'b0;
  logic        m_axis_dec_tlast;
  logic        m_axis_dec_tuser;
  logic [7:0]  s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [7:0]  s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        irq;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        trst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  vrd dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ctrl_clk          (ctrl_clk),
    .ctrl_rst_n        (ctrl_rst_n),
    .s_axis_sym_tdata  (s_axis_sym_tdata),
    .s_axis_sym_tvalid (s_axis_sym_tvalid),
    .s_axis_sym_tready (s_axis_sym_tready),
    .s_axis_sym_tlast  (s_axis_sym_tlast),
    .m_axis_dec_tdata  (m_axis_dec_tdata),
    .m_axis_dec_tkeep  (m_axis_dec_tkeep),
    .m_axis_dec_tvalid (m_axis_dec_tvalid),
    .m_axis_dec_tready (m_axis_dec_tready),
    .m_axis_dec_tlast  (m_axis_dec_tlast),
    .m_axis_dec_tuser  (m_axis_dec_tuser),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .irq               (irq),
    .tck               (tck),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .tdo_en            (tdo_en),
    .trst_n            (trst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Run state
  real    period_ns = 1.111;
  real    core_high_ns = 0.556;
  real    core_low_ns = 0.555;
  real    drive_skew_ns = 0.111;
  longint core_cycle = 0;
  longint watchdog_cycles = 400000;
  bit     bench_failed = 1'b0;
  int     error_count = 0;
  string  first_error = "";
  string  case_dir = "tests/cases";
  string  case_name = "";
  int     case_first_entry = 0;
  logic [31:0] rng_state = 32'h2545_F491;

  // Case contents
  logic [31:0] case_frames [MAX_FRAMES];
  logic [35:0] case_in [MAX_IN_BEATS];
  logic [75:0] case_out [MAX_OUT_BEATS];
  int frame_count = 0;
  int frame_depth [MAX_FRAMES];
  int frame_limit [MAX_FRAMES];
  bit frame_lenerr [MAX_FRAMES];
  bit frame_has_out [MAX_FRAMES];
  int frame_beats [MAX_FRAMES];
  int frame_beat_start [MAX_FRAMES];
  int frame_out_start [MAX_FRAMES];
  int frame_out_beats [MAX_FRAMES];

  // Frames queued for sending, one entry each
  int          entry_count = 0;
  int          entry_frame [MAX_ENTRIES];
  bit          entry_check [MAX_ENTRIES];
  logic [31:0] entry_ctrl [MAX_ENTRIES];
  int          entry_seq [MAX_ENTRIES];
  bit          entry_dropped [MAX_ENTRIES];
  bit          entry_done [MAX_ENTRIES];
  longint      entry_first_accept [MAX_ENTRIES];
  longint      entry_last_accept [MAX_ENTRIES];
  real         entry_last_accept_ns [MAX_ENTRIES];
  longint      entry_out_first [MAX_ENTRIES];
  longint      entry_out_last [MAX_ENTRIES];
  logic [63:0] entry_status [MAX_ENTRIES];
  int          entry_delay [MAX_ENTRIES];

  // Symbol source
  int sym_entry = 0;
  int sym_beat = 0;
  int sym_started = 0;
  int sym_gap_pct = 0;
  bit sym_hold = 1'b0;

  // Output sink
  int exp_queue [MAX_ENTRIES];
  int exp_head = 0;
  int exp_tail = 0;
  int out_beat = 0;
  int out_ready_mode = READY_ALWAYS;
  int out_ready_pct = 100;
  bit out_hold_status = 1'b0;

  // Expected core-domain state since the last core reset
  int          seq_next = 0;
  int          count_in = 0;
  int          count_out = 0;
  int          count_failed = 0;
  int          count_len_errors = 0;
  logic [63:0] last_status = '0;
  bit          last_status_known = 1'b0;
  logic [2:0]  irq_expected = '0;

  // Core reset control
  bit     core_in_reset = 1'b1;
  bit     core_reset_pending = 1'b0;
  longint core_reset_at = 0;
  int     core_reset_length = 0;
  longint core_reset_until = 64'h7FFF_FFFF_FFFF_FFFF;
  int     core_reset_cycles = 0;
  int     core_resets = 0;

  // Control register model and automatic configuration
  bit          cfg_auto = 1'b1;
  int          cfg_entry = 0;
  logic [31:0] ctrl_shadow = CTRL_RESET;
  bit          ctrl_in_reset = 1'b1;

  // AXI4-Lite master state
  bit     axil_write_busy = 1'b0;
  bit     axil_read_busy = 1'b0;
  longint axil_aw_cycle = 0;
  longint axil_w_cycle = 0;
  longint axil_b_cycle = 0;
  longint axil_ar_cycle = 0;
  logic [1:0]  fork_wresp = '0;
  logic [1:0]  fork_rresp = '0;
  logic [31:0] fork_rdata = '0;

  // TAP state
  logic [3:0] tap_ir = IR_IDCODE;

  // Windows that the clock gate testbench watches: every unit of the core idle, and one frame of the
  // given depth and passes decoded alone
  bit idle_window = 1'b0;
  bit sweep_window = 1'b0;
  int sweep_window_depth = 0;
  int sweep_window_passes = 0;

  // ---------------------------------------------------------------
  // Reporting

  task automatic progress(input string message);
    $display("[%0.1f ns, core %0d] %s", $realtime, core_cycle, message);
  endtask

  task automatic fail(input string reason);
    if (!bench_failed) begin
      bench_failed = 1'b1;
      $display("BENCH FAIL: %s", reason);
    end
    $finish;
  endtask

  task automatic error(input string message);
    error_count = error_count + 1;
    if (error_count == 1) first_error = message;
    $display("[%0.1f ns, core %0d] ERROR %s", $realtime, core_cycle, message);
  endtask

  // Stop after ten errors
  initial begin : error_limit
    wait (error_count >= 10);
    fail($sformatf("%0d errors, first: %s", error_count, first_error));
  end

  task automatic finish_run();
    if (error_count > 0) fail($sformatf("%0d errors, first: %s", error_count, first_error));
    if (!bench_failed) begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  task automatic check_deadline(input longint deadline, input string what);
    if (core_cycle > deadline) fail($sformatf("timeout waiting for %s", what));
  endtask

  // xorshift32, seeded from +seed so that runs repeat on any simulator
  function automatic logic [31:0] random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic logic [31:0] ctrl_word(input bit enable, input int depth, input int limit);
    return {25'b0, 3'(limit), 3'(depth), enable};
  endfunction

  function automatic int out_beats_for_depth(input int depth);
    return (223 * depth + 7) / 8 + 1;
  endfunction

  function automatic bit status_failed(input logic [63:0] status);
    int depth;
    logic [4:0] wanted;
    depth = int'(status[7:5]);
    wanted = 5'((1 << depth) - 1);
    return (~status[4:0] & wanted) != 5'b0;
  endfunction

  function automatic bit text_contains(input string text, input string part);
    if (part.len() == 0) return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------
  // Clocks

  // Generate core and ctrl together so that every ctrl rising edge falls on a core rising edge
  initial begin : clock_source
    real period_ps;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns < 0.1 || period_ns > 100.0) begin
        $display("BENCH FAIL: +period_ns=%f out of range", period_ns);
        $finish;
      end
    end
    period_ps = $floor(period_ns * 1000.0 + 0.5);
    core_high_ns = $floor(period_ps / 2.0 + 0.5) / 1000.0;
    core_low_ns = (period_ps / 1000.0) - core_high_ns;
    drive_skew_ns = $floor(period_ps / 10.0) / 1000.0;
    core_clk = 1'b0;
    ctrl_clk = 1'b0;
    forever begin
      #(core_low_ns);
      core_cycle = core_cycle + 1;
      core_clk = 1'b1;
      ctrl_clk = !ctrl_clk;
      #(core_high_ns);
      core_clk = 1'b0;
    end
  end

  // Run TCK from its own source with an offset that no core period divides
  initial begin : tck_source
    tck = 1'b0;
    #(TCK_OFFSET_NS);
    forever begin
      tck = 1'b1;
      #(TCK_HALF_NS);
      tck = 1'b0;
      #(TCK_HALF_NS);
    end
  end

  // ---------------------------------------------------------------
  // Case files

  task automatic load_case(input string name);
    string path;
    int handle;
    int beat_total;
    int out_total;
    logic [31:0] word;
    logic [75:0] beat;

    // Check that every file is there
    foreach (case_frames[i]) case_frames[i] = 32'hFFFF_FFFF;
    foreach (case_in[i]) case_in[i] = '0;
    foreach (case_out[i]) case_out[i] = '0;
    path = {case_dir, "/", name, ".frames.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) fail($sformatf("missing case file %s", path));
    $fclose(handle);
    path = {case_dir, "/", name, ".in.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) fail($sformatf("missing case file %s", path));
    $fclose(handle);
    path = {case_dir, "/", name, ".out.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) fail($sformatf("missing case file %s", path));
    $fclose(handle);

    // Read the three files
    $readmemh({case_dir, "/", name, ".frames.hex"}, case_frames);
    $readmemh({case_dir, "/", name, ".in.hex"}, case_in);
    $readmemh({case_dir, "/", name, ".out.hex"}, case_out);

    // Index the frames
    frame_count = 0;
    beat_total = 0;
    out_total = 0;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      word = case_frames[f];
      if (word == 32'h0) break;
      if (word == 32'hFFFF_FFFF) fail($sformatf("%s.frames.hex has no terminator", name));
      frame_depth[f] = int'(word[2:0]);
      frame_limit[f] = int'(word[6:4]);
      frame_lenerr[f] = word[8];
      frame_has_out[f] = word[9];
      frame_beats[f] = int'(word[31:16]);
      frame_beat_start[f] = beat_total;
      if (frame_depth[f] < 1 || frame_depth[f] > 5 || frame_limit[f] < 1 || frame_limit[f] > 4)
        fail($sformatf("%s frame %0d: depth %0d or pass limit %0d out of range", name, f, frame_depth[f], frame_limit[f]));
      if (frame_lenerr[f] == frame_has_out[f])
        fail($sformatf("%s frame %0d: length error and output flags disagree", name, f));
      if (!frame_lenerr[f] && frame_beats[f] != 8 + 510 * frame_depth[f])
        fail($sformatf("%s frame %0d: %0d beats for depth %0d", name, f, frame_beats[f], frame_depth[f]));
      beat_total = beat_total + frame_beats[f];
      if (beat_total >= MAX_IN_BEATS) fail($sformatf("%s has more input beats than the bench holds", name));
      if (frame_has_out[f]) begin
        frame_out_start[f] = out_total;
        frame_out_beats[f] = out_beats_for_depth(frame_depth[f]);
        out_total = out_total + frame_out_beats[f];
        if (out_total >= MAX_OUT_BEATS) fail($sformatf("%s has more output beats than the bench holds", name));
      end
      else begin
        frame_out_start[f] = -1;
        frame_out_beats[f] = 0;
      end
      frame_count = f + 1;
    end
    if (frame_count == 0 || frame_count == MAX_FRAMES) fail($sformatf("%s.frames.hex holds no frames or too many", name));

    // Check terminators and frame boundaries
    if (!case_in[beat_total][35]) fail($sformatf("%s.in.hex does not end after %0d beats", name, beat_total));
    if (!case_out[out_total][75]) fail($sformatf("%s.out.hex does not end after %0d beats", name, out_total));
    for (int f = 0; f < frame_count; f++) begin
      if (!frame_lenerr[f] && !case_in[frame_beat_start[f] + frame_beats[f] - 1][32])
        fail($sformatf("%s frame %0d: last beat has no tlast", name, f));
      if (frame_has_out[f]) begin
        for (int b = 0; b < frame_out_beats[f]; b++) begin
          beat = case_out[frame_out_start[f] + b];
          if (beat[75] || beat[73] != (b == frame_out_beats[f] - 1) || beat[72] != (b == frame_out_beats[f] - 1))
            fail($sformatf("%s frame %0d: expected beat %0d has the wrong tlast or tuser", name, f, b));
        end
      end
    end
    case_name = name;
    case_first_entry = entry_count;
    progress($sformatf("case %s: %0d frames, %0d input beats, %0d output beats", name, frame_count, beat_total, out_total));
  endtask

  function automatic logic [63:0] frame_status(input int frame);
    logic [75:0] beat;
    beat = case_out[frame_out_start[frame] + frame_out_beats[frame] - 1];
    return beat[63:0];
  endfunction

  function automatic int frame_passes(input int frame);
    logic [63:0] status;
    status = frame_status(frame);
    return int'(status[10:8]);
  endfunction

  // ---------------------------------------------------------------
  // Frame queue

  task automatic queue_frame(input int frame, input bit check, input int limit);
    int e;
    if (entry_count >= MAX_ENTRIES) fail("too many frames queued");
    if (frame >= frame_count) fail($sformatf("frame %0d is not in case %s", frame, case_name));
    e = entry_count;
    entry_frame[e] = frame;
    entry_check[e] = check;
    entry_ctrl[e] = ctrl_word(1'b1, frame_depth[frame], limit);
    entry_seq[e] = -1;
    entry_dropped[e] = 1'b0;
    entry_done[e] = 1'b0;
    entry_first_accept[e] = -1;
    entry_last_accept[e] = -1;
    entry_last_accept_ns[e] = 0.0;
    entry_out_first[e] = -1;
    entry_out_last[e] = -1;
    entry_status[e] = '0;
    entry_delay[e] = 0;
    entry_count = entry_count + 1;
  endtask

  // Hold a frame's first beat until some cycles after the previous frame's last beat
  function automatic bit first_beat_due(input int e);
    if (sym_hold) return 1'b0;
    if (e == 0 || entry_delay[e] == 0) return 1'b1;
    return entry_last_accept[e - 1] >= 0 && core_cycle >= entry_last_accept[e - 1] + 64'(entry_delay[e]);
  endfunction

  task automatic queue_case();
    for (int f = 0; f < frame_count; f++) queue_frame(f, 1'b1, frame_limit[f]);
  endtask

  task automatic wait_output_drained(input int timeout_cycles, input string what);
    longint deadline;
    deadline = core_cycle + 64'(timeout_cycles);
    while (sym_entry < entry_count || exp_head != exp_tail) begin
      @(posedge core_clk);
      check_deadline(deadline, what);
    end
  endtask

  // ---------------------------------------------------------------
  // Core-domain agent: symbol source, output sink and core reset

  task automatic restart_core_counts();
    while (exp_head != exp_tail) begin
      entry_dropped[exp_queue[exp_head]] = 1'b1;
      exp_head = exp_head + 1;
    end
    if (out_beat != 0) progress($sformatf("core reset cut an output frame after %0d beats", out_beat));
    out_beat = 0;
    seq_next = 0;
    count_in = 0;
    count_out = 0;
    count_failed = 0;
    count_len_errors = 0;
    last_status = '0;
    last_status_known = 1'b1;
  endtask

  task automatic check_output_beat(input logic [63:0] data, input logic [7:0] keep, input logic last, input logic user);
    int e;
    int f;
    logic [75:0] expected;
    logic [63:0] expected_data;
    logic [63:0] data_mask;
    bit status_beat;

    if (exp_head == exp_tail) begin
      error($sformatf("output beat with no frame expected (data %016h last %0b user %0b)", data, last, user));
      return;
    end
    e = exp_queue[exp_head];
    f = entry_frame[e];
    expected = case_out[frame_out_start[f] + out_beat];
    expected_data = expected[63:0];
    status_beat = expected[73];
    if (out_beat == 0) entry_out_first[e] = core_cycle;

    // Put the bench's own frame count into the sequence field
    if (status_beat) expected_data[63:48] = 16'(entry_seq[e]);

    // Compare only the kept bytes of a data beat
    data_mask = '0;
    for (int b = 0; b < 8; b++) if (expected[64 + b]) data_mask[8 * b +: 8] = 8'hFF;
    if (keep != expected[71:64] || last != expected[72] || user != expected[73])
      error($sformatf("frame %0d (%s frame %0d) beat %0d: tkeep %02h tlast %0b tuser %0b, expected %02h %0b %0b",
                      e, case_name, f, out_beat, keep, last, user, expected[71:64], expected[72], expected[73]));
    else if (entry_check[e] && ((data ^ expected_data) & data_mask) != 64'b0)
      error($sformatf("frame %0d (%s frame %0d) beat %0d: data %016h, expected %016h",
                      e, case_name, f, out_beat, data, expected_data));

    // Count a finished frame
    if (status_beat) begin
      entry_status[e] = data;
      last_status = entry_check[e] ? expected_data : data;
      last_status_known = 1'b1;
      count_out = count_out + 1;
      if (status_failed(last_status)) begin
        count_failed = count_failed + 1;
        irq_expected = irq_expected | IRQ_FRAME_FAILED;
      end
      else begin
        irq_expected = irq_expected | IRQ_FRAME_DONE;
      end
    end
    if (last || status_beat) begin
      entry_out_last[e] = core_cycle;
      entry_done[e] = 1'b1;
      exp_head = exp_head + 1;
      out_beat = 0;
    end
    else begin
      out_beat = out_beat + 1;
    end
  endtask

  task automatic accept_symbol_beat();
    int e;
    int f;
    e = sym_entry;
    f = entry_frame[e];
    if (sym_beat == 0) begin
      entry_first_accept[e] = core_cycle;
      sym_started = sym_started + 1;
    end
    if (sym_beat == frame_beats[f] - 1) begin
      entry_last_accept[e] = core_cycle;
      entry_last_accept_ns[e] = $realtime - drive_skew_ns;
      if (frame_lenerr[f]) begin
        count_len_errors = count_len_errors + 1;
        irq_expected = irq_expected | IRQ_LEN_ERR;
        entry_done[e] = 1'b1;
      end
      else begin
        entry_seq[e] = seq_next;
        seq_next = (seq_next + 1) % 65536;
        count_in = count_in + 1;
        exp_queue[exp_tail] = e;
        exp_tail = exp_tail + 1;
      end
      sym_entry = sym_entry + 1;
      sym_beat = 0;
    end
    else begin
      sym_beat = sym_beat + 1;
    end
  endtask

  initial begin : core_agent
    logic        sample_sym_valid;
    logic        sample_sym_ready;
    logic        sample_out_valid;
    logic        sample_out_ready;
    logic [63:0] sample_out_data;
    logic [7:0]  sample_out_keep;
    logic        sample_out_last;
    logic        sample_out_user;
    logic        stalled;
    logic [63:0] stalled_data;
    logic [7:0]  stalled_keep;
    logic        stalled_last;
    logic        stalled_user;
    logic [35:0] beat;
    int          f;

    stalled = 1'b0;
    stalled_data = '0;
    stalled_keep = '0;
    stalled_last = 1'b0;
    stalled_user = 1'b0;
    forever begin
      // Sample in the middle of the cycle, before the edge that acts on it
      @(negedge core_clk);
      sample_sym_valid = s_axis_sym_tvalid;
      sample_sym_ready = s_axis_sym_tready;
      sample_out_valid = m_axis_dec_tvalid;
      sample_out_ready = m_axis_dec_tready;
      sample_out_data = m_axis_dec_tdata;
      sample_out_keep = m_axis_dec_tkeep;
      sample_out_last = m_axis_dec_tlast;
      sample_out_user = m_axis_dec_tuser;

      // Drive just after the edge
      @(posedge core_clk);
      #(drive_skew_ns);

      if (core_cycle > watchdog_cycles) fail($sformatf("watchdog: run passed %0d core cycles", watchdog_cycles));

      // Assert a requested core reset
      if (core_reset_pending && core_cycle >= core_reset_at) begin
        core_reset_pending = 1'b0;
        core_rst_n = 1'b0;
        core_in_reset = 1'b1;
        core_reset_cycles = 0;
        core_reset_until = core_cycle + 64'(core_reset_length);
        core_resets = core_resets + 1;
        if (sample_sym_valid && sample_sym_ready) accept_symbol_beat();
        if (sym_beat != 0) begin
          entry_dropped[sym_entry] = 1'b1;
          progress($sformatf("core reset drops frame %0d after %0d input beats", sym_entry, sym_beat));
          sym_entry = sym_entry + 1;
          sym_beat = 0;
        end
        else begin
          progress("core reset asserted");
        end
        s_axis_sym_tvalid = 1'b0;
        if (sample_out_valid && sample_out_ready) check_output_beat(sample_out_data, sample_out_keep, sample_out_last, sample_out_user);
        stalled = 1'b0;
      end
      else if (core_in_reset) begin
        // Judge the ports once the reset has reached the logic
        core_reset_cycles = core_reset_cycles + 1;
        if (core_reset_cycles > CORE_RESET_SETTLE) begin
          if (sample_sym_ready) error("s_axis_sym_tready high during core reset");
          if (sample_out_valid) error("m_axis_dec_tvalid high during core reset");
        end
        else if (sample_out_valid && sample_out_ready && core_resets > 0) begin
          check_output_beat(sample_out_data, sample_out_keep, sample_out_last, sample_out_user);
        end
        stalled = 1'b0;
        if (core_cycle >= core_reset_until) begin
          core_rst_n = 1'b1;
          core_in_reset = 1'b0;
          restart_core_counts();
          progress("core reset released");
        end
      end
      else begin
        // Take the symbol beat that the edge accepted
        if (sample_sym_valid && sample_sym_ready) accept_symbol_beat();

        // Check the output beat that the edge accepted
        if (stalled) begin
          if (!sample_out_valid)
            error("m_axis_dec_tvalid fell without a handshake");
          else if (sample_out_data != stalled_data || sample_out_keep != stalled_keep ||
                   sample_out_last != stalled_last || sample_out_user != stalled_user)
            error("decoded output changed while tvalid was high and tready low");
        end
        if (sample_out_valid && sample_out_ready) begin
          check_output_beat(sample_out_data, sample_out_keep, sample_out_last, sample_out_user);
        end
        stalled = sample_out_valid && !sample_out_ready;
        stalled_data = sample_out_data;
        stalled_keep = sample_out_keep;
        stalled_last = sample_out_last;
        stalled_user = sample_out_user;
      end

      // Offer the next symbol beat, holding a beat that was not taken
      if (core_in_reset) begin
        s_axis_sym_tvalid = 1'b0;
      end
      else if (s_axis_sym_tvalid && !(sample_sym_valid && sample_sym_ready)) begin
        s_axis_sym_tvalid = 1'b1;
      end
      else if (sym_entry < entry_count && (sym_beat != 0 || (cfg_entry > sym_entry && first_beat_due(sym_entry))) &&
               (sym_gap_pct == 0 || random_below(100) >= sym_gap_pct)) begin
        f = entry_frame[sym_entry];
        beat = case_in[frame_beat_start[f] + sym_beat];
        s_axis_sym_tdata = beat[31:0];
        s_axis_sym_tlast = beat[32];
        s_axis_sym_tvalid = 1'b1;
      end
      else begin
        s_axis_sym_tvalid = 1'b0;
        s_axis_sym_tdata = random_word();
        s_axis_sym_tlast = 1'(random_word() >> 31);
      end

      // Choose tready for the decoded output
      case (out_ready_mode)
        READY_ALWAYS: m_axis_dec_tready = 1'b1;
        READY_RANDOM: m_axis_dec_tready = random_below(100) < out_ready_pct;
        default: m_axis_dec_tready = 1'b0;
      endcase
      if (out_hold_status && exp_head != exp_tail && out_beat == frame_out_beats[entry_frame[exp_queue[exp_head]]] - 1)
        m_axis_dec_tready = 1'b0;
    end
  end

  task automatic core_reset_pulse(input longint at_cycle, input int length);
    core_reset_at = at_cycle;
    core_reset_length = length;
    core_reset_pending = 1'b1;
    while (core_reset_pending || core_in_reset) @(posedge core_clk);
  endtask

  task automatic core_release();
    core_reset_until = 0;
    while (core_in_reset) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------
  // AXI4-Lite master on ctrl_clk

  task automatic ctrl_drive_point();
    @(posedge ctrl_clk);
    #(drive_skew_ns);
  endtask

  // Wait for the middle of the core cycle that ends with a ctrl rising edge
  task automatic ctrl_sample_point();
    @(negedge core_clk);
    while (ctrl_clk) @(negedge core_clk);
  endtask

  // Write channel; a lag > 0 sends the data that many cycles after the address, < 0 before it
  bit          write_go = 1'b0;
  bit          write_done = 1'b0;
  logic [7:0]  write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  write_strobe = '0;
  int          write_lag = 0;
  logic [1:0]  write_response = '0;

  initial begin : axil_write_service
    int aw_wait;
    int w_wait;
    bit aw_pending;
    bit w_pending;
    bit aw_handshake;
    bit w_handshake;
    bit b_handshake;
    logic [1:0] b_response;
    int guard;
    forever begin
      wait (write_go);
      write_go = 1'b0;
      ctrl_drive_point();
      aw_wait = write_lag < 0 ? -write_lag : 0;
      w_wait = write_lag > 0 ? write_lag : 0;
      aw_pending = 1'b1;
      w_pending = 1'b1;
      guard = 0;
      s_axil_bready = 1'b1;
      forever begin
        s_axil_awvalid = aw_pending && aw_wait == 0;
        s_axil_awaddr = s_axil_awvalid ? write_address : 8'(random_word());
        s_axil_wvalid = w_pending && w_wait == 0;
        s_axil_wdata = s_axil_wvalid ? write_data : random_word();
        s_axil_wstrb = s_axil_wvalid ? write_strobe : 4'(random_word());
        ctrl_sample_point();
        aw_handshake = s_axil_awvalid && s_axil_awready;
        w_handshake = s_axil_wvalid && s_axil_wready;
        b_handshake = s_axil_bvalid && s_axil_bready;
        b_response = s_axil_bresp;
        ctrl_drive_point();
        if (b_handshake) begin
          if (aw_pending || w_pending) error($sformatf("write response before address and data (address %02h)", write_address));
          write_response = b_response;
          axil_b_cycle = core_cycle;
          break;
        end
        if (aw_handshake) begin
          aw_pending = 1'b0;
          axil_aw_cycle = core_cycle;
        end
        if (w_handshake) begin
          w_pending = 1'b0;
          axil_w_cycle = core_cycle;
        end
        if (aw_wait > 0) aw_wait = aw_wait - 1;
        if (w_wait > 0) w_wait = w_wait - 1;
        guard = guard + 1;
        if (guard > 2000) fail($sformatf("AXI4-Lite write to %02h never completed", write_address));
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b0;
      write_done = 1'b1;
    end
  end

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int data_lag, output logic [1:0] response);
    while (axil_write_busy) wait (!axil_write_busy);
    axil_write_busy = 1'b1;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_lag = data_lag;
    write_done = 1'b0;
    write_go = 1'b1;
    wait (write_done);
    response = write_response;
    axil_write_busy = 1'b0;
  endtask

  // Read channel; a lag holds rready low for that many cycles of rvalid, and now starts at once
  bit          read_go = 1'b0;
  bit          read_done = 1'b0;
  bit          read_now = 1'b0;
  logic [7:0]  read_address = '0;
  int          read_lag = 0;
  logic [31:0] read_data = '0;
  logic [1:0]  read_response = '0;

  initial begin : axil_read_service
    bit ar_pending;
    bit ar_handshake;
    bit r_handshake;
    bit r_stalled;
    logic [31:0] r_data;
    logic [1:0] r_response;
    logic [31:0] stalled_data;
    logic [1:0] stalled_response;
    int lag;
    int guard;
    forever begin
      wait (read_go);
      read_go = 1'b0;
      if (!read_now) ctrl_drive_point();
      ar_pending = 1'b1;
      r_stalled = 1'b0;
      stalled_data = '0;
      stalled_response = '0;
      lag = read_lag;
      guard = 0;
      forever begin
        s_axil_arvalid = ar_pending;
        s_axil_araddr = ar_pending ? read_address : 8'(random_word());
        s_axil_rready = !ar_pending && lag == 0;
        ctrl_sample_point();
        ar_handshake = s_axil_arvalid && s_axil_arready;
        r_handshake = s_axil_rvalid && s_axil_rready;
        r_data = s_axil_rdata;
        r_response = s_axil_rresp;
        if (r_stalled && (!s_axil_rvalid || r_data != stalled_data || r_response != stalled_response))
          error($sformatf("read data of %02h changed while rvalid was high and rready low", read_address));
        r_stalled = s_axil_rvalid && !s_axil_rready;
        stalled_data = r_data;
        stalled_response = r_response;
        ctrl_drive_point();
        if (r_handshake) begin
          if (ar_pending) error($sformatf("read data before the address handshake (address %02h)", read_address));
          read_data = r_data;
          read_response = r_response;
          break;
        end
        if (ar_handshake) begin
          ar_pending = 1'b0;
          axil_ar_cycle = core_cycle;
        end
        if (!ar_pending && r_stalled && lag > 0) lag = lag - 1;
        guard = guard + 1;
        if (guard > 2000) fail($sformatf("AXI4-Lite read of %02h never completed", read_address));
      end
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b0;
      read_done = 1'b1;
    end
  end

  task automatic axil_read(input logic [7:0] address, input int ready_lag, input bit start_now,
                           output logic [31:0] data, output logic [1:0] response);
    while (axil_read_busy) wait (!axil_read_busy);
    axil_read_busy = 1'b1;
    read_address = address;
    read_lag = ready_lag;
    read_now = start_now;
    read_done = 1'b0;
    read_go = 1'b1;
    wait (read_done);
    data = read_data;
    response = read_response;
    axil_read_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    axil_write(address, data, 4'hF, 0, response);
    if (response != RESP_OKAY) error($sformatf("write of %08h to %02h answered %0d", data, address, response));
    if (address == REG_CTRL) ctrl_shadow = data;
  endtask

  task automatic reg_write_expect(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                  input int data_lag, input logic [1:0] expected);
    logic [1:0] response;
    axil_write(address, data, strobe, data_lag, response);
    if (response != expected)
      error($sformatf("write of %08h (strobe %h) to %02h answered %0d, expected %0d", data, strobe, address, response, expected));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, 0, 1'b0, data, response);
    if (response != RESP_OKAY) error($sformatf("read of %02h answered %0d", address, response));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data != expected) error($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic read_status(output logic [31:0] data);
    reg_read(REG_STATUS, data);
  endtask

  // Write CTRL for each queued frame once the frame before it has started
  initial begin : config_agent
    logic [1:0] response;
    forever begin
      ctrl_drive_point();
      if (cfg_auto && !ctrl_in_reset && cfg_entry < entry_count && sym_started >= cfg_entry) begin
        if (entry_ctrl[cfg_entry] != ctrl_shadow) begin
          axil_write(REG_CTRL, entry_ctrl[cfg_entry], 4'hF, 0, response);
          if (response != RESP_OKAY) error($sformatf("CTRL write %08h answered %0d", entry_ctrl[cfg_entry], response));
          ctrl_shadow = entry_ctrl[cfg_entry];
        end
        cfg_entry = cfg_entry + 1;
      end
    end
  end

  // Hold ctrl in reset, check its ports, and read in the first cycle after the release
  task automatic ctrl_reset_and_read(input int length, input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    while (axil_write_busy || axil_read_busy) ctrl_drive_point();
    axil_write_busy = 1'b1;
    ctrl_drive_point();
    ctrl_rst_n = 1'b0;
    ctrl_in_reset = 1'b1;
    for (int i = 1; i <= length; i++) begin
      ctrl_sample_point();
      if (i > CTRL_RESET_SETTLE) begin
        if (s_axil_awready || s_axil_wready || s_axil_arready) error("AXI4-Lite ready high during ctrl reset");
        if (s_axil_bvalid || s_axil_rvalid) error("AXI4-Lite response valid during ctrl reset");
        if (irq) error("irq high during ctrl reset");
      end
      ctrl_drive_point();
    end
    ctrl_rst_n = 1'b1;
    ctrl_in_reset = 1'b0;
    ctrl_shadow = CTRL_RESET;
    axil_write_busy = 1'b0;
    axil_read(address, 0, 1'b1, data, response);
    if (response != RESP_OKAY || data != expected)
      error($sformatf("first read after ctrl reset: %02h reads %08h (response %0d), expected %08h", address, data, response, expected));
    progress($sformatf("ctrl reset released, first read of %02h gave %08h", address, data));
  endtask

  // ---------------------------------------------------------------
  // TAP master

  localparam int TAP_SCAN_IR = 0;
  localparam int TAP_SCAN_DR = 1;

  bit          tap_go = 1'b0;
  bit          tap_done = 1'b0;
  int          tap_op = TAP_SCAN_DR;
  int          tap_length = 0;
  logic [31:0] tap_in = '0;
  logic [31:0] tap_out = '0;

  // Scan from Run-Test/Idle back to Run-Test/Idle; TMS and TDI change on the falling edge of TCK,
  // and TDO is sampled just before the rising edge
  initial begin : tap_service
    logic [47:0] tms_program;
    logic [47:0] tdi_program;
    int steps;
    int first_shift;
    int exit_step;
    forever begin
      wait (tap_go);
      tap_go = 1'b0;
      tms_program = '0;
      tdi_program = '0;
      steps = 0;
      tms_program[steps] = 1'b1;
      steps = steps + 1;
      if (tap_op == TAP_SCAN_IR) begin
        tms_program[steps] = 1'b1;
        steps = steps + 1;
      end
      steps = steps + 2;
      first_shift = steps;
      for (int i = 0; i < tap_length; i++) begin
        tms_program[steps] = i == tap_length - 1;
        tdi_program[steps] = tap_in[i];
        steps = steps + 1;
      end
      exit_step = steps;
      tms_program[steps] = 1'b1;
      steps = steps + 2;
      tap_out = '0;
      for (int s = 0; s < steps; s++) begin
        @(negedge tck);
        tms = tms_program[s];
        tdi = tdi_program[s];
        #(TCK_HALF_NS - 2.0);
        if (s >= first_shift && s < exit_step) begin
          tap_out[s - first_shift] = tdo;
          if (!tdo_en) error("tdo_en low in a shift state");
        end
        if (s == exit_step && tdo_en) error("tdo_en high in an exit state");
        @(posedge tck);
      end
      tap_done = 1'b1;
    end
  end

  // Watch the TDO driver. IEEE 1149.1 changes it only on the falling edge of TCK, so tdo_en must
  // never move while TCK is high, except asynchronously under trst_n.
  always @(tdo_en) begin
    if (trst_n === 1'b1 && tck === 1'b1)
      error("tdo_en changed while TCK was high; IEEE 1149.1 changes the TDO driver only on the falling edge of TCK");
  end

  task automatic tap_scan(input int op, input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    tap_op = op;
    tap_length = length;
    tap_in = data_in;
    tap_done = 1'b0;
    tap_go = 1'b1;
    wait (tap_done);
    data_out = tap_out;
  endtask

  task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [31:0] value;
    tap_scan(TAP_SCAN_IR, 4, {28'b0, code}, value);
    captured = value[3:0];
    tap_ir = code;
  endtask

  task automatic tap_select(input logic [3:0] code);
    logic [3:0] captured;
    if (tap_ir != code) begin
      tap_shift_ir(code, captured);
      if (captured[1:0] != 2'b01) error($sformatf("instruction register captured %04b", captured));
    end
  endtask

  task automatic tap_read_idcode();
    logic [31:0] value;
    tap_select(IR_IDCODE);
    tap_scan(TAP_SCAN_DR, 32, 32'h0, value);
    if (value != IDCODE_VALUE) error($sformatf("IDCODE reads %08h, expected %08h", value, IDCODE_VALUE));
  endtask

  // Release trst_n with TMS high and take the first TCK edge after it to Run-Test/Idle
  task automatic tap_release();
    @(negedge tck);
    tms = 1'b1;
    #(2.0);
    trst_n = 1'b1;
    #(2.0);
    tms = 1'b0;
    @(posedge tck);
    tap_ir = IR_IDCODE;
  endtask

  task automatic tap_reset_and_check(input int tck_cycles);
    @(negedge tck);
    tms = 1'b1;
    #(1.0);
    trst_n = 1'b0;
    repeat (tck_cycles) begin
      @(posedge tck);
      #(1.0);
      if (tdo_en) error("tdo_en high during TAP reset");
    end
    tap_release();
    tap_read_idcode();
    progress("TAP reset released, IDCODE read from the first TCK edge");
  endtask

  // IEEE 1149.1 controller states as the bench follows them
  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic tms_bit);
    case (state)
      TAP_RESET:      return tms_bit ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return tms_bit ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms_bit ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms_bit ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms_bit ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms_bit ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms_bit ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms_bit ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return tms_bit ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return tms_bit ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms_bit ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms_bit ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms_bit ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms_bit ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms_bit ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return tms_bit ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // Walk the controller at random from Run-Test/Idle, following it with the bench's own state,
  // instruction and data registers, and check tdo_en in every state and tdo in every shift. The
  // walk never updates a code 100x, so it makes no BIST request. Five steps with TMS high end it
  // in Test-Logic-Reset, which must select IDCODE again.
  task automatic tap_walk(input int steps);
    tap_state_t  state;
    logic [3:0]  ir;
    logic [3:0]  ir_shift;
    logic [31:0] dr_shift;
    int          dr_length;
    logic [31:0] walk_rng;
    logic [31:0] covered;
    logic        tms_bit;
    logic        tdi_bit;
    int          shifts;
    int          mismatches;

    state = TAP_IDLE;
    ir = tap_ir;
    ir_shift = '0;
    dr_shift = '0;
    dr_length = 1;
    walk_rng = 32'h6C07_8965;
    covered = '0;
    shifts = 0;
    mismatches = 0;
    for (int s = 0; s < steps + 6; s++) begin
      // Choose TMS and TDI
      walk_rng = walk_rng ^ (walk_rng << 13);
      walk_rng = walk_rng ^ (walk_rng >> 17);
      walk_rng = walk_rng ^ (walk_rng << 5);
      if (s < steps) tms_bit = walk_rng[2:0] < 3'd3;
      else tms_bit = s < steps + 5;
      tdi_bit = walk_rng[8];
      if (state == TAP_SHIFT_IR && ir_shift[3:2] == 2'b00) tdi_bit = 1'b0;

      // Drive on the falling edge, sample just before the rising edge
      @(negedge tck);
      tms = tms_bit;
      tdi = tdi_bit;
      #(TCK_HALF_NS - 2.0);
      if (tdo_en !== (state == TAP_SHIFT_DR || state == TAP_SHIFT_IR)) begin
        mismatches = mismatches + 1;
        error($sformatf("TAP walk step %0d: tdo_en %b in %s", s, tdo_en, state.name()));
      end
      else if (state == TAP_SHIFT_DR && tdo !== dr_shift[0]) begin
        mismatches = mismatches + 1;
        error($sformatf("TAP walk step %0d: tdo %b in Shift-DR with instruction %04b, expected %b",
                        s, tdo, ir, dr_shift[0]));
      end
      else if (state == TAP_SHIFT_IR && tdo !== ir_shift[0]) begin
        mismatches = mismatches + 1;
        error($sformatf("TAP walk step %0d: tdo %b in Shift-IR, expected %b", s, tdo, ir_shift[0]));
      end
      if (mismatches > 0) break;
      @(posedge tck);

      // Follow the registers and the state
      case (state)
        TAP_RESET: ir = IR_IDCODE;
        TAP_CAPTURE_DR: begin
          dr_length = (ir == IR_IDCODE) ? 32 : 1;
          dr_shift = (ir == IR_IDCODE) ? IDCODE_VALUE : 32'h0;
        end
        TAP_SHIFT_DR: begin
          dr_shift = dr_shift >> 1;
          dr_shift[dr_length - 1] = tdi_bit;
          shifts = shifts + 1;
        end
        TAP_CAPTURE_IR: ir_shift = 4'b0001;
        TAP_SHIFT_IR: begin
          ir_shift = {tdi_bit, ir_shift[3:1]};
          shifts = shifts + 1;
        end
        TAP_UPDATE_IR: ir = ir_shift;
        default: ;
      endcase
      covered[2 * int'(state) + int'(tms_bit)] = 1'b1;
      state = tap_next(state, tms_bit);
    end
    tap_ir = IR_IDCODE;
    if (mismatches == 0 && state != TAP_IDLE) error("TAP walk did not end in Run-Test/Idle");
    if (mismatches == 0 && covered != 32'hFFFF_FFFF)
      error($sformatf("TAP walk left transitions untaken (map %08h); lengthen the walk", covered));
    progress($sformatf("TAP walk: %0d steps, %0d shifts, transition map %08h", steps + 6, shifts, covered));
    tap_read_idcode();
  endtask

  task automatic bist_request();
    logic [31:0] unused;
    tap_select(IR_BIST_CTRL);
    tap_scan(TAP_SCAN_DR, 1, 32'h1, unused);
  endtask

  // Instance path of macro m, in the order of the BIST pass bits
  function automatic string macro_path(input int m);
    if (m < 4) return $sformatf("u_sym_store.g_bank[%0d].u_bank.u_macro", m);
    if (m == 4) return "u_dec_store.u_macro.u_macro";
    if (m == 5) return "u_mask_store.u_macro.u_macro";
    return $sformatf("g_engine[%0d].u_engine.u_traceback.u_survivor.u_macro", m - 6);
  endfunction

  // BIST_STATUS of an accepted run; the pass bits of absent macros read 0
  function automatic bist_status_t bist_answer(input logic [NUM_MACROS-1:0] pass);
    return bist_status_t'({pass, 2'b11});
  endfunction

  task automatic bist_status(output bist_status_t status);
    logic [31:0] value;
    tap_select(IR_BIST_STATUS);
    tap_scan(TAP_SCAN_DR, STATUS_BITS, 32'h0, value);
    status = value[STATUS_BITS-1:0];
  endtask

  // Poll BIST_STATUS until done; every read before the answer must be all zero
  task automatic bist_wait_answer(input int timeout_cycles, output bist_status_t status);
    longint deadline;
    deadline = core_cycle + 64'(timeout_cycles);
    forever begin
      bist_status(status);
      if (status[1]) break;
      if (status != 11'b0) error($sformatf("BIST_STATUS reads %03h before the answer", status));
      check_deadline(deadline, "the BIST answer");
    end
  endtask

  // ---------------------------------------------------------------
  // Common checks

  task automatic check_counters(input string what);
    logic [31:0] value;
    logic [7:0] addresses [7];
    logic [31:0] expected [7];
    int count;
    addresses = '{REG_FRAMES_IN, REG_FRAMES_OUT, REG_FRAMES_FAILED, REG_LEN_ERRORS, REG_IRQ_STATUS,
                  REG_LAST_STATUS_LO, REG_LAST_STATUS_HI};
    expected = '{32'(count_in), 32'(count_out), 32'(count_failed), 32'(count_len_errors), 32'(irq_expected),
                 last_status[31:0], last_status[63:32]};
    count = last_status_known ? 7 : 5;
    for (int i = 0; i < count; i++) begin
      reg_read(addresses[i], value);
      if (value != expected[i])
        error($sformatf("%s: register %02h reads %08h, expected %08h", what, addresses[i], value, expected[i]));
    end
    value = 32'(irq_expected);
    progress($sformatf("%s: counters in %0d out %0d failed %0d length errors %0d, IRQ_STATUS %0h",
                       what, count_in, count_out, count_failed, count_len_errors, value));
  endtask

  task automatic clear_irq_status();
    reg_write(REG_IRQ_STATUS, 32'h7);
    irq_expected = '0;
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
  endtask

  task automatic wait_status_idle(input int timeout_cycles);
    logic [31:0] value;
    longint deadline;
    deadline = core_cycle + 64'(timeout_cycles);
    forever begin
      read_status(value);
      if (value[3:0] == 4'b0) break;
      check_deadline(deadline, $sformatf("STATUS to read idle (last %0h)", value));
    end
  endtask

  task automatic wait_idle(input int timeout_cycles, input string what);
    wait_output_drained(timeout_cycles, what);
    wait_status_idle(2000);
  endtask

  task automatic report_latencies();
    for (int e = case_first_entry; e < entry_count; e++) begin
      if (entry_done[e] && !entry_dropped[e] && entry_out_last[e] >= 0)
        progress($sformatf("frame %0d (%s frame %0d, depth %0d, %0d passes): last symbol at %0d, output %0d to %0d, latency %0d",
                           e, case_name, entry_frame[e], frame_depth[entry_frame[e]], int'(entry_status[e][10:8]),
                           entry_last_accept[e], entry_out_first[e], entry_out_last[e],
                           entry_out_last[e] - entry_last_accept[e]));
    end
  endtask

  // Reset every domain, then read ID and IDCODE in the first cycle after each release
  task automatic start_run(input int core_reset_cycles_at_start);
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    fork
      begin
        repeat (3) @(posedge tck);
        tap_release();
        tap_read_idcode();
      end
      begin
        ctrl_reset_and_read(16, REG_ID, ID_VALUE);
      end
    join
    reg_expect(REG_CTRL, CTRL_RESET, "CTRL after reset");
    repeat (core_reset_cycles_at_start) @(posedge core_clk);
  endtask

  // Release the core once the first queued frame is configured, so its first beat meets the first cycle
  task automatic release_core_with_traffic();
    longint deadline;
    deadline = core_cycle + 2000;
    while (entry_count > 0 && cfg_entry == 0) begin
      @(posedge core_clk);
      check_deadline(deadline, "the first CTRL write");
    end
    core_release();
  endtask

  // ---------------------------------------------------------------
  // Runs

  // Sustained depth-5 traffic at full input rate with the output always ready
  task automatic run_workload();
    int first_pass;
    int latency;
    int worst_latency;
    int worst_entry;
    int window_entry;
    real from_ns;
    real to_ns;
    int clean;
    int error_entry;
    int clean_entry;
    int error_pass;
    int clean_pass;
    logic [63:0] status;

    watchdog_cycles = 380000;
    load_case("workload");
    queue_case();
    release_core_with_traffic();
    wait_output_drained(190000, "the workload frames");
    report_latencies();
    check_counters("workload");

    // The first frame needs one pass, and its output cannot start before that pass has ended, so
    // the cycles from its last symbol (the pass start) to its first output beat bound the pass from
    // above. They include the output stage's own start-up of a few cycles.
    if (frame_passes(entry_frame[0]) != 1) fail("workload frame 0 is not a one-pass frame");
    first_pass = int'(entry_out_first[0] - entry_last_accept[0]);
    $display("FIGURE pass_cycles %0d", first_pass);

    // Latency of every four-pass frame that directly follows another; the worst one is reported
    worst_latency = -1;
    worst_entry = -1;
    window_entry = -1;
    for (int e = 1; e < entry_count; e++) begin
      if (frame_has_out[entry_frame[e]] && frame_has_out[entry_frame[e - 1]] &&
          frame_passes(entry_frame[e]) == 4 && frame_passes(entry_frame[e - 1]) == 4) begin
        latency = int'(entry_out_last[e] - entry_last_accept[e]);
        if (latency > worst_latency) begin
          worst_latency = latency;
          worst_entry = e;
        end
        if (window_entry < 0) window_entry = e;
      end
    end
    if (worst_entry < 0) fail("workload holds no four-pass frame after another four-pass frame");
    progress($sformatf("worst latency on frame %0d", worst_entry));
    $display("FIGURE frame_latency_cycles %0d", worst_latency);

    // Every engine runs for at least the shortest segment's steps after a pass starts (5,160 at
    // depth 5 and two engines), so the window from 200 to 3,000 cycles after the first pass start
    // of the first four-pass frame that follows another lies inside that pass with all engines busy.
    // At four engines the last segment takes only 2,600 steps, so the window is checked against it.
    if (128 * (80 / NUM_ENGINES) - 8 + vrd_pkg::WARMUP_STEPS < 3000)
      fail($sformatf("the busy window reaches past the shortest segment at %0d engines", NUM_ENGINES));
    from_ns = entry_last_accept_ns[window_entry] + 200.0 * period_ns;
    to_ns = entry_last_accept_ns[window_entry] + 3000.0 * period_ns;
    progress($sformatf("busy window on frame %0d, first pass from core cycle %0d", window_entry, entry_last_accept[window_entry]));
    $display("FIGURE busy_from_ns %0d", longint'($ceil(from_ns)));
    $display("FIGURE busy_to_ns %0d", longint'($floor(to_ns)));

    // Time the RS decoder from the ports. A depth-5 frame with 16 symbol errors in every codeword
    // and a clean one, each sent to an idle block, spend the same cycles in the engines, so their
    // first passes differ by what the errors add to the RS run after its sweep. The specification's
    // RS table gives at most 864 cycles for that run, with the sweep done at 333 and one key
    // equation every 82 cycles, while a clean codeword skips the key equation.
    progress("RS timing: a 16-error frame and a clean frame, each alone");
    error_entry = entry_count;
    queue_frame(0, 1'b1, frame_limit[0]);
    wait_output_drained(20000, "the 16-error frame sent alone");
    error_pass = int'(entry_out_first[error_entry] - entry_last_accept[error_entry]);
    load_case("limit1");
    clean = -1;
    for (int f = 0; f < frame_count; f++) begin
      status = frame_status(f);
      if (clean < 0 && frame_depth[f] == 5 && status[4:0] == 5'h1F && status[40:16] == 25'b0) clean = f;
    end
    if (clean < 0) fail("limit1 case holds no clean depth-5 frame");
    clean_entry = entry_count;
    queue_frame(clean, 1'b1, frame_limit[clean]);
    wait_output_drained(20000, "the clean frame sent alone");
    clean_pass = int'(entry_out_first[clean_entry] - entry_last_accept[clean_entry]);
    progress($sformatf("first pass with 16 errors in every codeword %0d cycles, clean %0d, difference %0d",
                       error_pass, clean_pass, error_pass - clean_pass));
    if (error_pass - clean_pass > 864 - 333 || error_pass - clean_pass < 5 * 82)
      error($sformatf("16 errors in every codeword added %0d cycles to the RS run, outside %0d to %0d",
                      error_pass - clean_pass, 5 * 82, 864 - 333));
    check_counters("workload and the RS timing frames");

    // Hold every step of a pass to the cycle table, at every depth, in one pass and in four
    load_case("timing");
    for (int f = 0; f < frame_count; f++) send_timed_frame(f);

    // Let an input write meet engine 1's first read in a pass that uses the mask. At depth 5 the
    // write delays engine 1, which ends last; at depth 1 engine 0 ends last and waits for its
    // first mask word whatever the write does.
    send_colliding_frames(9, 0, 1);
    send_colliding_frames(5, 0, 0);

    // Let the output stage read between the pin builder's reads
    send_output_during_build(4, 9);
    check_counters("workload and the timing frames");
  endtask

  // Cycles of one pass of a noise-free frame from the specification's cycle table, from the
  // engines' start to the end of the RS run. Codeword "failing" (none if negative) fails after its
  // key equation and every other codeword has zero syndromes. The table holds two engines.
  function automatic int table_pass(input int depth, input int failing);
    int bits;
    int words;
    int first;
    int count;
    int t0;
    int t1;
    int engine_done;
    int engines;
    bits = 32 + 2040 * depth;
    words = (bits + 127) / 128;
    first = 0;
    engines = 0;
    for (int e = 0; e < 2; e++) begin
      count = words / 2 + ((e < words % 2) ? 1 : 0);
      t0 = (e == 0) ? 0 : 128 * first - 48;
      t1 = (e == 1) ? bits : 128 * (first + count) + 48;
      engine_done = FIRST_STEP_DELAY[e] + (t1 - t0) + ((e == 1) ? LAST_TAIL[depth - 1] : INNER_TAIL);
      if (engine_done > engines) engines = engine_done;
      first = first + count;
    end
    return engines + 1 + 65 * depth + 8 + ((failing < 0) ? depth + 2 : failing + 84);
  endfunction

  // Cycles from the end of one pass's RS run to the start of the next pass, mask build included
  function automatic int table_build(input int depth);
    return 2 + 2 * ((32 + 2040 * depth + 127) / 128) + 4 + 1;
  endfunction

  // Latency from the last symbol beat to the first output beat
  function automatic int table_latency(input int depth, input int passes, input int failing);
    return 1 + passes * (table_pass(depth, failing) + 2) + (passes - 1) * (table_build(depth) - 2) + 8;
  endfunction

  // Find the codeword that fails in every pass of a timing frame, or -1, and check that the cycle
  // table covers the frame
  task automatic timing_failing(input int f, output int failing);
    logic [63:0] status;
    int open_codewords;
    status = frame_status(f);
    failing = -1;
    open_codewords = 0;
    for (int c = 0; c < frame_depth[f]; c++) begin
      if (!status[c]) begin
        failing = c;
        open_codewords = open_codewords + 1;
      end
    end
    if (open_codewords > 1 || status[40:16] != 25'b0)
      fail($sformatf("%s frame %0d is not a frame that the cycle table covers", case_name, f));
  endtask

  // Send one frame of the timing case to an idle block with the output always ready, and hold its
  // latency to the cycle table. No symbol beat arrives while a pass starts, so no input write
  // delays the engines' first reads.
  task automatic send_timed_frame(input int f);
    int e;
    int failing;
    int latency;
    int expected;
    if (NUM_ENGINES != 2) fail("the cycle table holds two engines");
    timing_failing(f, failing);
    e = entry_count;
    queue_frame(f, 1'b1, frame_limit[f]);
    wait_output_drained(40000, "a timed frame");
    latency = int'(entry_out_first[e] - entry_last_accept[e]);
    expected = table_latency(frame_depth[f], frame_passes(f), failing);
    if (latency != expected)
      error($sformatf("%s frame %0d (depth %0d, %0d passes): latency %0d cycles, the cycle table gives %0d",
                      case_name, f, frame_depth[f], frame_passes(f), latency, expected));
    else
      progress($sformatf("%s frame %0d, depth %0d, %0d passes: latency %0d cycles, as the cycle table gives",
                         case_name, f, frame_depth[f], frame_passes(f), latency));
  endtask

  // Send multi-pass frame "f" and then frame "next", timed so that an input write lands on the bank
  // of engine 1's first soft word in the cycle in which the engines make their first reads of the
  // second pass, and hold the first frame's latency to the cycle table plus "extra" cycles
  task automatic send_colliding_frames(input int f, input int next, input int extra);
    int e;
    int failing;
    int bank;
    int second_start;
    int latency;
    int expected;
    longint deadline;
    if (NUM_ENGINES != 2) fail("the cycle table holds two engines");
    timing_failing(f, failing);
    if (frame_passes(f) < 2) fail($sformatf("%s frame %0d has no second pass", case_name, f));

    // Engine 1's first soft word is (start - W) div 20 of its segment
    bank = ((((32 + 2040 * frame_depth[f] + 127) / 128 + 1) / 2) * 128 - 48) / 20 % 4;

    // The engines make their first reads on the 15th edge after their start, the input stage
    // writes word w on the second edge after the one that takes beat 5w + 4, and a beat offered
    // after one edge is taken on the next
    second_start = 1 + table_pass(frame_depth[f], failing) + table_build(frame_depth[f]);
    e = entry_count;
    queue_frame(f, 1'b1, frame_limit[f]);
    queue_frame(next, 1'b1, frame_limit[next]);
    entry_delay[e + 1] = second_start + 15 - 2 - (5 * bank + 4) - 1;

    deadline = core_cycle + 60000;
    while (entry_out_first[e] < 0) begin
      @(posedge core_clk);
      check_deadline(deadline, "the first of two colliding frames");
    end
    latency = int'(entry_out_first[e] - entry_last_accept[e]);
    expected = table_latency(frame_depth[f], frame_passes(f), failing) + extra;
    if (latency != expected)
      error($sformatf("%s frame %0d (depth %0d) with an input write on engine 1's first read: latency %0d cycles, the cycle table gives %0d",
                      case_name, f, frame_depth[f], latency, expected));
    else
      progress($sformatf("%s frame %0d, depth %0d, with an input write on engine 1's first read: latency %0d cycles, as the cycle table gives",
                         case_name, f, frame_depth[f], latency));
    wait_output_drained(40000, "the second of two colliding frames");
  endtask

  // Hold frame "first" at the output until the first mask build of multi-pass frame "next" starts,
  // so that the output stage reads the decoded-bit store between the pin builder's reads. The
  // second frame must still leave with its pins intact and the cycle table's latency.
  task automatic send_output_during_build(input int first, input int next);
    int e;
    int failing;
    int latency;
    int expected;
    longint release_cycle;
    longint deadline;
    if (NUM_ENGINES != 2) fail("the cycle table holds two engines");
    timing_failing(next, failing);
    if (frame_passes(next) < 2) fail($sformatf("%s frame %0d has no second pass", case_name, next));
    out_ready_mode = READY_STALL;
    queue_frame(first, 1'b1, frame_limit[first]);
    e = entry_count;
    queue_frame(next, 1'b1, frame_limit[next]);
    deadline = core_cycle + 40000;
    while (entry_last_accept[e] < 0) begin
      @(posedge core_clk);
      check_deadline(deadline, "the frame behind the held output");
    end
    release_cycle = entry_last_accept[e] + 1 + table_pass(frame_depth[next], failing) + 2;
    while (core_cycle < release_cycle) @(posedge core_clk);
    if (entry_out_first[e - 1] >= 0) error("the held frame left before the mask build");
    out_ready_mode = READY_ALWAYS;
    wait_output_drained(40000, "the frames around the mask build");
    latency = int'(entry_out_first[e] - entry_last_accept[e]);
    expected = table_latency(frame_depth[next], frame_passes(next), failing);
    if (latency != expected)
      error($sformatf("%s frame %0d with the output read during its mask builds: latency %0d cycles, the cycle table gives %0d",
                      case_name, next, latency, expected));
    else
      progress($sformatf("%s frame %0d with the output read during its mask builds: latency %0d cycles, as the cycle table gives",
                         case_name, next, latency));
  endtask

  // Depths 1 to 5, a depth-1 frame over an older deeper frame, a long idle gap, then depth-4
  // multi-pass frames back to back
  task automatic run_depths();
    logic [31:0] value;
    longint gap_end;
    watchdog_cycles = 240000;
    load_case("depths");
    queue_case();
    release_core_with_traffic();
    wait_output_drained(120000, "the depths frames");
    report_latencies();
    check_counters("depths");

    // Keep the block idle long after the last frame; nothing may leave and STATUS must stay idle
    progress("idle gap after the last frame");
    gap_end = core_cycle + 20000;
    while (core_cycle < gap_end) @(posedge core_clk);
    read_status(value);
    if (value[3:0] != 4'b0) error($sformatf("STATUS reads %0h after the idle gap", value));
    check_counters("depths after the idle gap");

    // Send depth-4 frames whose later passes start the last engine's warm-up on stale mask words
    load_case("carryover");
    queue_case();
    wait_output_drained(80000, "the carryover frames");
    report_latencies();
    check_counters("carryover");

    // Send one depth-3 frame 20 times, each copy starting 0 to 19 cycles after the last beat of
    // the copy before it, which starts a pass. The input stage writes a soft word every five
    // beats, each bank 20 cycles apart, and the delays move those writes through every phase of
    // the engines' first reads.
    progress("phase sweep: one depth-3 frame 20 times");
    load_case("depths");
    if (frame_depth[2] != 3 || frame_passes(2) != 1) fail("depths frame 2 is not a one-pass depth-3 frame");
    for (int delay = 0; delay < 20; delay++) begin
      queue_frame(2, 1'b1, frame_limit[2]);
      entry_delay[entry_count - 1] = delay;
    end
    wait_output_drained(100000, "the phase sweep");
    check_counters("phase sweep");
  endtask

  // Pass limit 1, starting with the first frame after reset
  task automatic run_limit1();
    logic [31:0] value;
    longint deadline;
    watchdog_cycles = 120000;
    load_case("limit1");
    queue_case();
    release_core_with_traffic();

    // Read STATUS inside the first pass
    deadline = core_cycle + 10000;
    while (entry_last_accept[0] < 0) begin
      @(posedge core_clk);
      check_deadline(deadline, "the first frame");
    end
    while (core_cycle < entry_last_accept[0] + 500) @(posedge core_clk);
    read_status(value);
    if ((value[3:0] & (STATUS_DECODING | STATUS_INPUT_BUSY)) != (STATUS_DECODING | STATUS_INPUT_BUSY))
      error($sformatf("STATUS reads %0h inside a pass with the next frame arriving", value));
    wait_output_drained(100000, "the limit1 frames");
    report_latencies();
    check_counters("limit1");
    if (count_failed == 0) error("limit1 case produced no failed frame");
  endtask

  // Random output back-pressure and input gaps
  task automatic run_backpressure();
    int seed;
    longint phase_end;
    int phase;
    watchdog_cycles = 200000;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (rng_state == 0) rng_state = 32'h1;
    progress($sformatf("seed %0d", seed));
    load_case("short");
    out_ready_mode = READY_RANDOM;
    out_ready_pct = 50;
    sym_gap_pct = 20;
    queue_case();
    queue_case();
    release_core_with_traffic();

    // Change the ready pattern every 1,500 cycles, with one long stall
    phase = 0;
    while (sym_entry < entry_count || exp_head != exp_tail) begin
      phase_end = core_cycle + 1500;
      case (phase % 6)
        0: begin out_ready_mode = READY_RANDOM; out_ready_pct = 50; end
        1: begin out_ready_mode = READY_RANDOM; out_ready_pct = 90; end
        2: begin out_ready_mode = READY_RANDOM; out_ready_pct = 10; end
        3: begin out_ready_mode = READY_STALL; phase_end = core_cycle + 4000; end
        4: begin out_ready_mode = READY_RANDOM; out_ready_pct = 30 + random_below(60); end
        default: begin out_ready_mode = READY_ALWAYS; end
      endcase
      sym_gap_pct = (phase % 3 == 0) ? 0 : 20;
      while (core_cycle < phase_end && (sym_entry < entry_count || exp_head != exp_tail)) @(posedge core_clk);
      phase = phase + 1;
      if (phase > 100) fail("backpressure run did not drain");
    end
    out_ready_mode = READY_ALWAYS;
    check_counters("backpressure");
  endtask

  // Length errors both ways, each followed by a good frame
  task automatic run_lenerr();
    int expected_errors;
    watchdog_cycles = 60000;
    load_case("lenerr");
    reg_write(REG_IRQ_ENABLE, {29'b0, IRQ_LEN_ERR});
    queue_case();
    release_core_with_traffic();
    wait_output_drained(40000, "the lenerr frames");
    wait_status_idle(2000);
    report_latencies();
    expected_errors = 0;
    for (int f = 0; f < frame_count; f++) if (frame_lenerr[f]) expected_errors = expected_errors + 1;
    if (expected_errors < 2) error("lenerr case holds fewer than two length errors");
    if (count_len_errors != expected_errors) error("not every length-error frame was sent");
    check_counters("lenerr");

    // Check irq follows LEN_ERR and that W1C clears it
    ctrl_sample_point();
    if (!irq) error("irq low with LEN_ERR set and enabled");
    reg_write(REG_IRQ_STATUS, {29'b0, IRQ_FRAME_DONE});
    irq_expected = irq_expected & ~IRQ_FRAME_DONE;
    reg_expect(REG_IRQ_STATUS, 32'(irq_expected), "IRQ_STATUS after clearing FRAME_DONE");
    ctrl_sample_point();
    if (!irq) error("irq fell when another bit was cleared");
    reg_write(REG_IRQ_STATUS, {29'b0, IRQ_LEN_ERR});
    irq_expected = irq_expected & ~IRQ_LEN_ERR;
    reg_expect(REG_IRQ_STATUS, 32'(irq_expected), "IRQ_STATUS after clearing LEN_ERR");
    repeat (3) ctrl_drive_point();
    ctrl_sample_point();
    if (irq) error("irq high after LEN_ERR was cleared");
  endtask

  // Reset each domain alone in mid-traffic, with an access in the first cycle after each release
  task automatic run_resets();
    logic [31:0] value;
    bist_status_t status;
    longint deadline;
    longint reset_cycle;
    longint active_cycle;
    int next_entry;
    int e;

    watchdog_cycles = 360000;
    load_case("short");
    for (int f = 0; f < 5 && f < frame_count; f++) queue_frame(f, 1'b1, frame_limit[f]);
    release_core_with_traffic();

    // Core reset: stall the output inside a frame, let the input run into the next frames
    progress("core reset in mid-traffic");
    deadline = core_cycle + 30000;
    while (!(exp_head != exp_tail && exp_queue[exp_head] >= 1 && out_beat >= 5)) begin
      @(posedge core_clk);
      check_deadline(deadline, "an output frame in progress");
    end
    out_ready_mode = READY_STALL;
    deadline = core_cycle + 30000;
    while (!(sym_beat >= 8)) begin
      @(posedge core_clk);
      check_deadline(deadline, "an input frame in progress");
    end
    read_status(value);
    if ((value[3:0] & (STATUS_INPUT_BUSY | STATUS_OUTPUT_BUSY)) != (STATUS_INPUT_BUSY | STATUS_OUTPUT_BUSY))
      error($sformatf("STATUS reads %0h with a frame being received and the output stalled", value));
    clear_irq_status();
    reg_write(REG_IRQ_ENABLE, 32'h7);
    core_reset_at = core_cycle + 1;
    core_reset_length = 24;
    core_reset_pending = 1'b1;
    while (core_reset_pending || core_in_reset) @(posedge core_clk);
    next_entry = sym_entry;
    out_ready_mode = READY_ALWAYS;
    if (next_entry >= entry_count) fail("bench: no frame left to offer after the core reset");

    // The next frame's first beat was offered in the first cycle after the release
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after core reset");
    ctrl_sample_point();
    if (irq) error("irq high after core reset with nothing pending");
    reg_expect(REG_FRAMES_IN, 32'h0, "FRAMES_IN after core reset");
    reg_expect(REG_FRAMES_OUT, 32'h0, "FRAMES_OUT after core reset");
    reg_expect(REG_FRAMES_FAILED, 32'h0, "FRAMES_FAILED after core reset");
    reg_expect(REG_LEN_ERRORS, 32'h0, "LEN_ERRORS after core reset");
    reg_expect(REG_LAST_STATUS_LO, 32'h0, "LAST_STATUS_LO after core reset");
    reg_expect(REG_LAST_STATUS_HI, 32'h0, "LAST_STATUS_HI after core reset");
    reg_expect(REG_CTRL, ctrl_shadow, "CTRL after core reset");
    deadline = core_cycle + 200;
    while (entry_first_accept[next_entry] < 0) begin
      @(posedge core_clk);
      check_deadline(deadline, "the first beat after core reset");
    end
    progress($sformatf("first beat after core reset accepted at core cycle %0d", entry_first_accept[next_entry]));
    reg_write(REG_IRQ_ENABLE, 32'h0);
    wait_idle(40000, "frames after core reset");
    check_counters("after core reset");

    // Ctrl reset: an odd number of frames done since the core reset, so the event toggles are high
    progress("ctrl reset in mid-traffic");
    clear_irq_status();
    for (int f = 0; f < 4 && f < frame_count; f++) queue_frame(f, 1'b1, frame_limit[f]);
    deadline = core_cycle + 40000;
    while (!(count_out % 2 == 1 && exp_head != exp_tail && out_beat >= 3)) begin
      @(posedge core_clk);
      check_deadline(deadline, "an output frame in progress");
    end
    out_ready_mode = READY_STALL;
    deadline = core_cycle + 30000;
    while (!(sym_beat >= 8)) begin
      @(posedge core_clk);
      check_deadline(deadline, "an input frame in progress");
    end
    cfg_auto = 1'b0;
    reg_write(REG_IRQ_ENABLE, 32'h7);
    ctrl_reset_and_read(12, REG_CTRL, CTRL_RESET);
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after ctrl reset");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after ctrl reset");
    ctrl_sample_point();
    if (irq) error("irq high after ctrl reset");
    irq_expected = '0;

    // Frames already started finish; the next one must wait for ENABLE
    out_ready_mode = READY_ALWAYS;
    deadline = core_cycle + 60000;
    while (exp_head != exp_tail || sym_beat != 0) begin
      @(posedge core_clk);
      check_deadline(deadline, "frames started before the ctrl reset");
    end
    next_entry = sym_entry;
    reset_cycle = core_cycle;
    if (next_entry >= entry_count) fail("bench: no frame left to hold back after the ctrl reset");
    while (core_cycle < reset_cycle + 3000) @(posedge core_clk);
    if (entry_first_accept[next_entry] >= 0) error("a frame started with CTRL.ENABLE clear after ctrl reset");
    check_counters("after ctrl reset");
    reg_write(REG_CTRL, entry_ctrl[next_entry]);
    if (cfg_entry <= next_entry) cfg_entry = next_entry + 1;
    cfg_auto = 1'b1;
    wait_idle(40000, "frames after ENABLE was written again");
    check_counters("after ENABLE");

    // TAP reset during a BIST run
    progress("TAP reset during a BIST run");
    bist_request();
    deadline = core_cycle + 2000;
    do begin
      read_status(value);
      check_deadline(deadline, "BIST_ACTIVE");
    end while ((value[3:0] & STATUS_BIST_ACTIVE) == 4'b0);
    active_cycle = core_cycle;
    while (core_cycle < active_cycle + 400) @(posedge core_clk);
    reset_cycle = core_cycle;
    tap_reset_and_check(2);
    read_status(value);
    if ((value[3:0] & STATUS_BIST_ACTIVE) == 4'b0) error("BIST run stopped by the TAP reset");
    deadline = core_cycle + 6000;
    do begin
      read_status(value);
      check_deadline(deadline, "the BIST run to finish");
    end while ((value[3:0] & STATUS_BIST_ACTIVE) != 4'b0);
    progress($sformatf("BIST run finished %0d cycles after the TAP reset", core_cycle - reset_cycle));
    bist_status(status);
    if (status != 11'b0) error($sformatf("BIST_STATUS reads %03h after the TAP reset, expected 0", status));

    // A new request after the TAP reset runs normally
    bist_request();
    bist_wait_answer(8000, status);
    if (status != bist_answer(PASS_ALL)) error($sformatf("BIST after TAP reset: status %03h, expected %03h", status, bist_answer(PASS_ALL)));
    queue_frame(0, 1'b1, frame_limit[0]);
    wait_idle(20000, "the frame after BIST");
    check_counters("after TAP reset");

    // Request again after a TAP reset while the interrupted run goes on. The request is refused,
    // or answered by a run of its own after that run, never with the interrupted run's result.
    progress("BIST request after a TAP reset, during the interrupted run");
    if (!ctrl_shadow[0]) reg_write(REG_CTRL, ctrl_shadow | 32'h1);
    bist_request();
    deadline = core_cycle + 2000;
    do begin
      read_status(value);
      check_deadline(deadline, "BIST_ACTIVE");
    end while ((value[3:0] & STATUS_BIST_ACTIVE) == 4'b0);
    active_cycle = core_cycle;
    while (core_cycle < active_cycle + 200) @(posedge core_clk);
    tap_reset_and_check(2);
    bist_request();
    reset_cycle = core_cycle;
    deadline = core_cycle + 6000;
    @(negedge core_clk);
    while (!s_axis_sym_tready) begin
      @(negedge core_clk);
      check_deadline(deadline, "the interrupted BIST run to finish");
    end
    if (core_cycle <= reset_cycle + 1) error("BIST run stopped by the TAP reset");
    reset_cycle = core_cycle;
    bist_wait_answer(12000, status);
    if (status == bist_answer(PASS_ALL)) begin
      if (core_cycle < reset_cycle + 2000)
        error($sformatf("the request made after a TAP reset was answered %03h %0d cycles after the interrupted run ended, with no run of its own",
                        status, core_cycle - reset_cycle));
    end
    else if (status != 11'b10) begin
      error($sformatf("the request made after a TAP reset was answered %03h, expected refused (002) or a run of its own", status));
    end
    progress($sformatf("request after the TAP reset answered %03h, %0d cycles after the interrupted run ended", status,
                       core_cycle - reset_cycle));

    // Reset the core in the cycles between the end of a BIST run and the TAP taking its answer.
    // The request is still answered: refused, or with the finished run's result.
    progress("core reset at the BIST answer");
    for (int delay = 0; delay <= 44; delay = delay + 4) begin
      bist_request();
      deadline = core_cycle + 4000;
      @(negedge core_clk);
      while (s_axis_sym_tready) begin
        @(negedge core_clk);
        check_deadline(deadline, "the BIST run to start");
      end
      deadline = core_cycle + 6000;
      while (!s_axis_sym_tready) begin
        @(negedge core_clk);
        check_deadline(deadline, "the end of the BIST run");
      end
      core_reset_pulse(core_cycle + 64'(delay), 40);
      deadline = core_cycle + 12000;
      do begin
        bist_status(status);
      end while (!status[1] && core_cycle < deadline);
      if (!status[1])
        error($sformatf("core reset %0d cycles after a BIST run ended: BIST_STATUS still %03h 12,000 cycles later, so the request was never answered",
                        delay, status));
      else if (status != 11'b10 && status != bist_answer(PASS_ALL))
        error($sformatf("core reset %0d cycles after a BIST run ended: BIST_STATUS %03h, neither refused (002) nor the run's result (%03h)",
                        delay, status, bist_answer(PASS_ALL)));
      progress($sformatf("core reset %0d cycles after a BIST run ended: BIST_STATUS %03h", delay, status));
      bist_request();
      bist_wait_answer(8000, status);
      if (status != bist_answer(PASS_ALL)) error($sformatf("BIST after a core reset at the answer: status %03h", status));
    end
    check_counters("after the core resets at the BIST answer");

    // Reset the core for the shortest time allowed while the engines divide t0 at the start of a
    // pass. The frames after it must leave with the cycle table's latency.
    progress("core reset while the engines start");
    load_case("timing");
    for (int offset = 2; offset <= 8; offset = offset + 3) begin
      e = entry_count;
      queue_frame(0, 1'b1, frame_limit[0]);
      deadline = core_cycle + 10000;
      while (entry_last_accept[e] < 0) begin
        @(posedge core_clk);
        check_deadline(deadline, "the frame cut by the core reset");
      end
      core_reset_pulse(entry_last_accept[e] + offset, 4);
      if (entry_out_first[e] >= 0) error("a frame left although a core reset cut its pass");
      progress($sformatf("core reset %0d cycles after the pass start", offset - 1));
    end
    send_timed_frame(0);
    send_timed_frame(5);
    check_counters("after the resets at a pass start");
  endtask

  // Offer a second read address while the first read's data waits for rready. The port takes one
  // read at a time, so arready must stay low and the data hold until the data is taken, and the
  // second read must then return its own register.
  task automatic read_behind_waiting_data(input logic [7:0] first, input logic [31:0] first_value,
                                          input logic [7:0] second, input logic [31:0] second_value);
    bit first_taken;
    bit second_sent;
    int guard;
    while (axil_read_busy) ctrl_drive_point();
    axil_read_busy = 1'b1;
    ctrl_drive_point();

    // Send the first address with rready low
    s_axil_araddr = first;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b0;
    guard = 0;
    forever begin
      ctrl_sample_point();
      if (s_axil_arready) break;
      ctrl_drive_point();
      guard = guard + 1;
      if (guard > 100) fail("first read address never taken");
    end
    ctrl_drive_point();

    // Offer the second address for eight cycles while the first data waits
    s_axil_araddr = second;
    for (int i = 0; i < 8; i++) begin
      ctrl_sample_point();
      if (s_axil_arready) error($sformatf("arready high while the data of a read waits (cycle %0d)", i));
      if (i > 1 && (!s_axil_rvalid || s_axil_rdata != first_value))
        error($sformatf("read data of %02h not held while rready was low: rvalid %0b, data %08h", first, s_axil_rvalid, s_axil_rdata));
      ctrl_drive_point();
    end

    // Take the first data, then the second read
    s_axil_rready = 1'b1;
    first_taken = 1'b0;
    second_sent = 1'b0;
    guard = 0;
    forever begin
      ctrl_sample_point();
      if (s_axil_rvalid && !first_taken) begin
        if (s_axil_rdata != first_value) error($sformatf("first read of %02h returned %08h", first, s_axil_rdata));
        first_taken = 1'b1;
      end
      else if (s_axil_rvalid && second_sent) begin
        if (s_axil_rdata != second_value) error($sformatf("second read of %02h returned %08h", second, s_axil_rdata));
        break;
      end
      if (s_axil_arvalid && s_axil_arready) second_sent = 1'b1;
      ctrl_drive_point();
      if (second_sent) s_axil_arvalid = 1'b0;
      guard = guard + 1;
      if (guard > 100) fail("second read never completed");
    end
    ctrl_drive_point();
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    axil_read_busy = 1'b0;
    progress($sformatf("read of %02h offered while the data of %02h waited, taken after it", second, first));
  endtask

  // Register file: reset values, errors, ordering and same-cycle accesses
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [7:0] bad_addresses [6];
    logic [7:0] read_only [8];
    longint write_cycle;
    longint deadline;
    longint target;
    longint read_cycle;
    int judged;
    int e;

    watchdog_cycles = 160000;
    load_case("short");
    core_release();

    // Check reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CTRL, CTRL_RESET, "CTRL reset value");
    reg_expect(REG_STATUS, 32'h0, "STATUS reset value");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    reg_expect(REG_FRAMES_IN, 32'h0, "FRAMES_IN reset value");
    reg_expect(REG_FRAMES_OUT, 32'h0, "FRAMES_OUT reset value");
    reg_expect(REG_FRAMES_FAILED, 32'h0, "FRAMES_FAILED reset value");
    reg_expect(REG_LEN_ERRORS, 32'h0, "LEN_ERRORS reset value");

    // Read unmapped addresses
    bad_addresses = '{8'h2C, 8'h30, 8'h40, 8'h80, 8'hF0, 8'hFC};
    foreach (bad_addresses[i]) begin
      axil_read(bad_addresses[i], 0, 1'b0, value, fork_rresp);
      if (fork_rresp != RESP_SLVERR || value != 32'h0)
        error($sformatf("unmapped read of %02h: %08h response %0d", bad_addresses[i], value, fork_rresp));
      reg_write_expect(bad_addresses[i], 32'hFFFF_FFFF, 4'hF, 0, RESP_SLVERR);
    end

    // Write read-only registers
    read_only = '{REG_ID, REG_STATUS, REG_FRAMES_IN, REG_FRAMES_OUT, REG_FRAMES_FAILED, REG_LEN_ERRORS,
                  REG_LAST_STATUS_LO, REG_LAST_STATUS_HI};
    foreach (read_only[i]) reg_write_expect(read_only[i], 32'h0000_0005, 4'hF, 0, RESP_SLVERR);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_FRAMES_IN, 32'h0, "FRAMES_IN after a write");

    // Reject a depth or pass limit out of range
    reg_write(REG_CTRL, ctrl_word(1'b0, 3, 2));
    for (int depth = 0; depth < 8; depth++) begin
      if (depth < 1 || depth > 5) begin
        reg_write_expect(REG_CTRL, ctrl_word(1'b1, depth, 2), 4'hF, 0, RESP_SLVERR);
        reg_expect(REG_CTRL, ctrl_word(1'b0, 3, 2), $sformatf("CTRL after depth %0d", depth));
      end
    end
    for (int limit = 0; limit < 8; limit++) begin
      if (limit < 1 || limit > 4) begin
        reg_write_expect(REG_CTRL, ctrl_word(1'b1, 3, limit), 4'hF, 0, RESP_SLVERR);
        reg_expect(REG_CTRL, ctrl_word(1'b0, 3, 2), $sformatf("CTRL after pass limit %0d", limit));
      end
    end
    for (int depth = 1; depth <= 5; depth++) begin
      for (int limit = 1; limit <= 4; limit++) begin
        reg_write(REG_CTRL, ctrl_word(depth[0], depth, limit));
        reg_expect(REG_CTRL, ctrl_word(depth[0], depth, limit), "CTRL after a legal write");
      end
    end

    // Send the address before the data, the data before the address, and both together
    reg_write_expect(REG_IRQ_ENABLE, 32'h5, 4'hF, 3, RESP_OKAY);
    reg_expect(REG_IRQ_ENABLE, 32'h5, "IRQ_ENABLE, address first");
    reg_write_expect(REG_IRQ_ENABLE, 32'h2, 4'hF, -3, RESP_OKAY);
    reg_expect(REG_IRQ_ENABLE, 32'h2, "IRQ_ENABLE, data first");
    reg_write_expect(REG_CTRL, ctrl_word(1'b0, 4, 3), 4'hF, 1, RESP_OKAY);
    reg_expect(REG_CTRL, ctrl_word(1'b0, 4, 3), "CTRL, address first");
    reg_write_expect(REG_CTRL, ctrl_word(1'b0, 2, 1), 4'hF, -1, RESP_OKAY);
    reg_expect(REG_CTRL, ctrl_word(1'b0, 2, 1), "CTRL, data first");

    // Keep unstrobed bytes
    reg_write_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b1110, 0, RESP_OKAY);
    reg_expect(REG_IRQ_ENABLE, 32'h2, "IRQ_ENABLE after a write without byte 0");
    reg_write_expect(REG_CTRL, ctrl_word(1'b0, 5, 4), 4'b0000, 0, RESP_OKAY);
    reg_expect(REG_CTRL, ctrl_word(1'b0, 2, 1), "CTRL after a write without strobes");

    // Write and read one register in the same cycle; a read taken with the write returns the old value
    for (int lag = 0; lag < 3; lag++) begin
      old_value = ctrl_word(1'b0, 1 + lag, 2);
      new_value = ctrl_word(1'b0, 5 - lag, 3);
      reg_write(REG_CTRL, old_value);
      fork
        axil_write(REG_CTRL, new_value, 4'hF, lag, fork_wresp);
        axil_read(REG_CTRL, lag, 1'b0, fork_rdata, fork_rresp);
      join
      if (fork_wresp != RESP_OKAY || fork_rresp != RESP_OKAY) error("same-cycle CTRL write and read failed");
      write_cycle = axil_aw_cycle > axil_w_cycle ? axil_aw_cycle : axil_w_cycle;
      if (axil_ar_cycle <= write_cycle) begin
        if (fork_rdata != old_value)
          error($sformatf("read taken at cycle %0d with a write at %0d returned %08h, expected the old %08h",
                          axil_ar_cycle, write_cycle, fork_rdata, old_value));
      end
      else if (axil_ar_cycle > axil_b_cycle) begin
        if (fork_rdata != new_value) error($sformatf("read after the write response returned %08h", fork_rdata));
      end
      else if (fork_rdata != old_value && fork_rdata != new_value) begin
        error($sformatf("read overlapping a write returned %08h", fork_rdata));
      end
      progress($sformatf("CTRL write handshake at core cycle %0d, read at %0d, read %08h",
                         write_cycle, axil_ar_cycle, fork_rdata));
      reg_expect(REG_CTRL, new_value, "CTRL after the concurrent write");
    end

    // Hold a read's data and offer the next address meanwhile
    read_behind_waiting_data(REG_ID, ID_VALUE, REG_CTRL, ctrl_word(1'b0, 3, 3));

    // Complete a write and a read of different registers together
    fork
      axil_write(REG_IRQ_ENABLE, 32'h4, 4'hF, 0, fork_wresp);
      axil_read(REG_ID, 0, 1'b0, fork_rdata, fork_rresp);
    join
    if (fork_wresp != RESP_OKAY || fork_rresp != RESP_OKAY || fork_rdata != ID_VALUE)
      error("concurrent write of IRQ_ENABLE and read of ID failed");
    reg_expect(REG_IRQ_ENABLE, 32'h4, "IRQ_ENABLE after the concurrent write");

    // Fire a rejected write and a read together
    fork
      axil_write(REG_CTRL, ctrl_word(1'b1, 7, 2), 4'hF, 0, fork_wresp);
      axil_read(REG_CTRL, 2, 1'b0, fork_rdata, fork_rresp);
    join
    if (fork_wresp != RESP_SLVERR || fork_rdata != ctrl_word(1'b0, 3, 3))
      error($sformatf("rejected write with a read: response %0d, read %08h", fork_wresp, fork_rdata));

    // Frame events, W1C and irq
    reg_write(REG_IRQ_ENABLE, {29'b0, IRQ_FRAME_DONE});
    reg_write(REG_CTRL, ctrl_word(1'b0, frame_depth[0], frame_limit[0]));
    queue_frame(0, 1'b1, frame_limit[0]);
    queue_frame(1, 1'b1, frame_limit[1]);
    wait_idle(30000, "two frames");
    check_counters("registers, two frames");
    ctrl_sample_point();
    if (!irq) error("irq low with FRAME_DONE set and enabled");
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_IRQ_STATUS, 32'(irq_expected), "IRQ_STATUS after writing zero");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    repeat (2) ctrl_drive_point();
    ctrl_sample_point();
    if (irq) error("irq high with every source disabled");
    reg_write(REG_IRQ_ENABLE, 32'h7);
    reg_write(REG_IRQ_STATUS, {29'b0, IRQ_FRAME_DONE});
    irq_expected = irq_expected & ~IRQ_FRAME_DONE;
    reg_expect(REG_IRQ_STATUS, 32'(irq_expected), "IRQ_STATUS after W1C");
    repeat (2) ctrl_drive_point();
    ctrl_sample_point();
    if (irq != (irq_expected != 0)) error("irq does not follow IRQ_STATUS after W1C");

    // Clear FRAME_DONE at a sweep of offsets around the status beat; the bit may end either way,
    // but the counters and LAST_STATUS must follow every frame
    if (frame_count < 6) fail("short case holds fewer than six frames");
    for (int offset = 0; offset < 4; offset++) begin
      queue_frame(2 + offset, 1'b1, frame_limit[2 + offset]);
      deadline = core_cycle + 20000;
      while (!(exp_head != exp_tail && out_beat >= out_beats_for_depth(frame_depth[2 + offset]) - 2 - offset)) begin
        @(posedge core_clk);
        check_deadline(deadline, "the status beat of a W1C sweep frame");
      end
      reg_write(REG_IRQ_STATUS, 32'h7);
      wait_idle(30000, "a frame of the W1C sweep");
      reg_read(REG_IRQ_STATUS, value);
      progress($sformatf("W1C sweep %0d: IRQ_STATUS %0h", offset, value));
      irq_expected = value[2:0];
      if (value[2:1] != 2'b0) error($sformatf("IRQ_STATUS reads %0h after a good frame", value));
    end
    check_counters("registers");

    // Read STATUS around the edge at which a decoded frame enters the output queue, 8 cycles before
    // its first output beat. From that edge to its status beat the frame is queued or being sent, so
    // OUTPUT_BUSY must read 1. The first beat is offered on either phase of the ctrl clock.
    if (NUM_ENGINES == 2) begin
      progress("STATUS at the output queue");
      load_case("timing");
      judged = 0;
      for (int parity = 0; parity < 2; parity++) begin
        for (int offset = -14; offset <= -2; offset++) begin
          e = entry_count;
          sym_hold = 1'b1;
          queue_frame(0, 1'b1, frame_limit[0]);
          deadline = core_cycle + 4000;
          while (cfg_entry <= e) begin
            @(posedge core_clk);
            check_deadline(deadline, "CTRL for a STATUS probe frame");
          end
          @(posedge core_clk);
          if (core_cycle % 2 != parity) @(posedge core_clk);
          sym_hold = 1'b0;
          deadline = core_cycle + 6000;
          while (entry_last_accept[e] < 0) begin
            @(posedge core_clk);
            check_deadline(deadline, "the last beat of a STATUS probe frame");
          end
          target = entry_last_accept[e] + 64'(table_latency(1, 1, -1) + offset);
          while (core_cycle < target) @(posedge core_clk);
          read_status(value);
          read_cycle = axil_ar_cycle;
          wait_idle(20000, "a STATUS probe frame");
          if (read_cycle >= entry_out_first[e] - 8 && read_cycle <= entry_out_first[e] + 20) begin
            judged = judged + 1;
            if ((value[3:0] & STATUS_OUTPUT_BUSY) == 4'b0)
              error($sformatf("STATUS reads %0h with its address taken %0d cycles before the first output beat, while the frame is in the output queue",
                              value, entry_out_first[e] - read_cycle));
          end
        end
      end
      if (judged == 0) fail("bench: no STATUS probe fell in the output queue");
      progress($sformatf("STATUS at the output queue: %0d reads judged", judged));
      check_counters("STATUS at the output queue");
    end
  endtask

  // BIST through the TAP: refusal during traffic, a run when idle, a core reset during a run
  task automatic run_bist();
    logic [31:0] value;
    bist_status_t status;
    logic [31:0] captured;
    logic [3:0] ir_capture;
    longint deadline;
    longint first_active_cycle;
    longint last_active_cycle;
    longint run_start;
    longint run_cycles;
    longint release_cycle;
    int refusals;
    int accepted_offset;
    int e;

    watchdog_cycles = 140000;
    load_case("short");

    // Check the instruction capture and BYPASS
    tap_shift_ir(IR_BYPASS, ir_capture);
    if (ir_capture != 4'b0001) error($sformatf("instruction register captured %04b, expected 0001", ir_capture));
    tap_scan(TAP_SCAN_DR, 8, 32'hA5, captured);
    if (captured[7:0] != 8'h4A) error($sformatf("BYPASS shifted out %02h, expected 4A", captured[7:0]));
    tap_read_idcode();

    // Ask for BIST while a frame is being received
    queue_frame(0, 1'b1, frame_limit[0]);
    queue_frame(1, 1'b1, frame_limit[1]);
    release_core_with_traffic();
    deadline = core_cycle + 5000;
    while (!(sym_beat >= 20)) begin
      @(posedge core_clk);
      check_deadline(deadline, "input traffic");
    end
    progress("BIST request during traffic");
    bist_request();
    bist_wait_answer(4000, status);
    if (status != 11'b10) error($sformatf("BIST during traffic: status %03h, expected refused (accepted 0, done 1, pass 0)", status));
    wait_idle(30000, "frames around the refused BIST");
    check_counters("after the refused BIST");
    bist_status(status);
    if (status[1:0] != 2'b10) error($sformatf("BIST_STATUS changed to %03h without a request", status));

    // Run BIST when idle, with a frame offered during the run
    progress("BIST request when idle");
    bist_request();
    bist_status(status);
    if (status != 11'b0) error($sformatf("BIST_STATUS reads %03h right after the request", status));
    deadline = core_cycle + 2000;
    do begin
      read_status(value);
      check_deadline(deadline, "BIST_ACTIVE");
    end while ((value[3:0] & STATUS_BIST_ACTIVE) == 4'b0);
    first_active_cycle = axil_ar_cycle;
    e = entry_count;
    queue_frame(2, 1'b1, frame_limit[2]);
    last_active_cycle = axil_ar_cycle;
    deadline = core_cycle + 6000;
    forever begin
      read_status(value);
      if ((value[3:0] & STATUS_BIST_ACTIVE) == 4'b0) break;
      last_active_cycle = axil_ar_cycle;
      check_deadline(deadline, "the end of the BIST run");
    end
    bist_wait_answer(4000, status);
    if (status != bist_answer(PASS_ALL)) error($sformatf("BIST when idle: status %03h, expected %03h", status, bist_answer(PASS_ALL)));
    progress($sformatf("BIST_ACTIVE read high from core cycle %0d to %0d, offered frame accepted at %0d",
                       first_active_cycle, last_active_cycle, entry_first_accept[e]));

    // STATUS is read a cycle or two after its address, so allow that much at the end of the run
    if (entry_first_accept[e] >= 0 && entry_first_accept[e] <= last_active_cycle - 4)
      error("symbol beat accepted while BIST_ACTIVE was set");
    wait_idle(20000, "the frame straight after BIST");
    check_counters("after the BIST run");

    // Reset the core during a run; the request is refused once the reset ends
    progress("core reset during a BIST run");
    clear_irq_status();
    bist_request();
    deadline = core_cycle + 2000;
    do begin
      read_status(value);
      check_deadline(deadline, "BIST_ACTIVE");
    end while ((value[3:0] & STATUS_BIST_ACTIVE) == 4'b0);
    core_reset_pulse(core_cycle + 300, 20);
    bist_wait_answer(4000, status);
    if (status[1:0] != 2'b10) error($sformatf("BIST cut by core reset: status %03h, expected refused", status));
    read_status(value);
    if ((value[3:0] & STATUS_BIST_ACTIVE) != 4'b0) error("BIST_ACTIVE still set after core reset");
    queue_frame(3, 1'b1, frame_limit[3]);
    wait_idle(20000, "the frame after the cut BIST run");
    check_counters("after the cut BIST run");

    // Run with test_mode high. Every macro then keeps its functional ports and every wrapper
    // returns its bypass register in place of the read data, so every macro must fail.
    progress("BIST with test_mode high");
    test_mode = 1'b1;
    bist_request();
    bist_wait_answer(8000, status);
    test_mode = 1'b0;
    if (status != 11'b011) error($sformatf("BIST with test_mode high: status %03h, expected 003 (every macro failing)", status));

    // Run once more to show the stores are whole again, and time one run
    run_start = core_cycle;
    bist_request();
    bist_wait_answer(8000, status);
    run_cycles = core_cycle - run_start;
    if (status != bist_answer(PASS_ALL)) error($sformatf("BIST after core reset: status %03h", status));

    // Make a second request while the first runs; it waits, and the status stays zero until its own answer
    progress("two BIST requests back to back");
    run_start = core_cycle;
    bist_request();
    bist_request();
    bist_wait_answer(16000, status);
    if (status != bist_answer(PASS_ALL)) error($sformatf("second of two BIST requests: status %03h", status));
    progress($sformatf("one BIST request took %0d cycles to its answer, two took %0d", run_cycles, core_cycle - run_start));
    if (core_cycle - run_start < run_cycles + run_cycles / 2) error("BIST_STATUS showed the first answer to the second request");
    queue_frame(4, 1'b1, frame_limit[4]);
    wait_idle(20000, "the last frame");
    check_counters("bist");

    // Offer a frame's first beat 0, 1, 2 and more core cycles after the TCK edge that raises the
    // request, until a run is accepted. The attempt before that one lands the beat on the edge
    // that claims the macros, which the sequencer must still answer as refused.
    progress("first beat swept across the BIST claim");
    refusals = 0;
    accepted_offset = -1;
    for (int offset = 0; offset < 8 && accepted_offset < 0; offset++) begin
      e = entry_count;
      sym_hold = 1'b1;
      queue_frame(6, 1'b1, frame_limit[6]);
      deadline = core_cycle + 2000;
      while (cfg_entry <= e) begin
        @(posedge core_clk);
        check_deadline(deadline, "CTRL for the claim sweep frame");
      end
      bist_request();
      repeat (offset) @(posedge core_clk);
      release_cycle = core_cycle;
      sym_hold = 1'b0;
      bist_wait_answer(8000, status);
      if (status == 11'b10) begin
        refusals = refusals + 1;
      end
      else if (status == bist_answer(PASS_ALL)) begin
        accepted_offset = offset;
        if (entry_first_accept[e] >= 0 && entry_first_accept[e] < release_cycle + 2000)
          error($sformatf("first beat taken at core cycle %0d during the BIST run claimed at about %0d",
                          entry_first_accept[e], release_cycle));
      end
      else begin
        error($sformatf("BIST with a first beat %0d cycles after the request: status %03h", offset, status));
      end
      wait_idle(20000, "the claim sweep frame");
    end
    if (accepted_offset < 0) error("no BIST run was accepted with the first beat up to 7 cycles after the request");
    if (refusals == 0) error("the claim sweep started after the claim, so no beat met it");
    progress($sformatf("claim sweep: %0d refusals, run accepted with the beat %0d cycles after the request",
                       refusals, accepted_offset));
    check_counters("claim sweep");

    // Run a two-pass frame, so that the pin builder has worked as well
    load_case("depths");
    if (frame_passes(1) != 2) fail("depths frame 1 is not a two-pass frame");
    sweep_window_depth = frame_depth[1];
    sweep_window_passes = frame_passes(1);
    sweep_window = 1'b1;
    queue_frame(1, 1'b1, frame_limit[1]);
    wait_idle(20000, "the two-pass frame");
    sweep_window = 1'b0;
    check_counters("bist and a two-pass frame");

    // Take every controller transition, with the core idle so that its clocks are gated
    repeat (16) @(posedge core_clk);
    idle_window = 1'b1;
    tap_read_idcode();
    tap_walk(600);
    idle_window = 1'b0;
    repeat (2) @(posedge core_clk);
  endtask

  // BIST with the macro models that +sram_fault names faulted
  task automatic run_bist_fault();
    bist_status_t status;
    string fault;
    logic [NUM_MACROS-1:0] expected_pass;

    watchdog_cycles = 40000;
    fault = "";
    if (!$value$plusargs("sram_fault=%s", fault)) fail("bist_fault needs +sram_fault=TEXT");

    // Fail every macro whose instance path holds the text, as the macro models do
    expected_pass = PASS_ALL;
    for (int m = 0; m < NUM_MACROS; m++) begin
      if (text_contains(macro_path(m), fault)) expected_pass[m] = 1'b0;
    end
    if (expected_pass == PASS_ALL) fail($sformatf("+sram_fault=%s names none of the %0d macros", fault, NUM_MACROS));
    progress($sformatf("fault in %s, expected pass bits %03h", fault, expected_pass));

    load_case("short");
    core_release();
    wait_status_idle(200);
    bist_request();
    bist_wait_answer(8000, status);
    if (status != bist_answer(expected_pass))
      error($sformatf("BIST with a fault in %s: status %03h, expected %03h", fault, status, bist_answer(expected_pass)));
    progress($sformatf("BIST_STATUS %03h", status));
  endtask

  // Multi-pass frames, a core reset during a mask build, and the confident-wrong-symbol frame
  task automatic run_redecode();
    int probe;
    int probe_entry;
    longint pass_end;
    longint deadline;

    watchdog_cycles = 260000;

    // Find a pass-limit-1 frame that leaves with a failed codeword
    load_case("limit1");
    probe = -1;
    for (int f = 0; f < frame_count; f++) begin
      if (probe < 0 && frame_has_out[f] && status_failed(frame_status(f))) probe = f;
    end
    if (probe < 0) fail("limit1 case holds no frame with a failed codeword");

    // Time its first pass at pass limit 1: the output starts when the pass ends
    queue_frame(probe, 1'b1, 1);
    release_core_with_traffic();
    wait_idle(30000, "the probe frame at pass limit 1");
    pass_end = entry_out_first[0] - entry_last_accept[0];
    progress($sformatf("probe frame %0d: first pass and output start take %0d cycles", probe, pass_end));
    check_counters("probe frame at pass limit 1");
    clear_irq_status();

    // Send it again at pass limit 4, which starts a mask build when the first pass ends, and reset
    // the core 60 cycles into that build; a depth-5 build writes 160 mask words, so the reset lands
    // inside it whatever the output stage's own start-up is
    core_reset_pulse(core_cycle + 4, 20);
    probe_entry = entry_count;
    queue_frame(probe, 1'b0, 4);
    deadline = core_cycle + 10000;
    while (entry_last_accept[probe_entry] < 0) begin
      @(posedge core_clk);
      check_deadline(deadline, "the probe frame at pass limit 4");
    end
    progress("core reset during a mask build");
    core_reset_pulse(entry_last_accept[probe_entry] + pass_end + 60, 20);
    if (entry_out_first[probe_entry] >= 0) error("probe frame at pass limit 4 left before its second pass");
    check_counters("after the reset during a mask build");

    // Run the whole redecode case from the reset
    load_case("redecode");
    queue_case();
    wait_output_drained(220000, "the redecode frames");
    report_latencies();
    check_counters("redecode");
  endtask

  // Runs of sixteen symbol errors that hold a codeword in the Chien search while the next key
  // equation finishes; every codeword must still be corrected in the first pass
  task automatic run_clusters();
    watchdog_cycles = 60000;
    load_case("clusters");
    queue_case();
    release_core_with_traffic();
    wait_output_drained(50000, "the clusters frames");
    report_latencies();
    check_counters("clusters");
    if (count_failed != 0) error("a frame of the clusters case left with a failed codeword");
  endtask

  // Send frames of the current case and wait until they have left and the block is idle
  task automatic send_and_drain(input int first, input int second, input string what);
    queue_frame(first, 1'b1, frame_limit[first]);
    if (second >= 0) queue_frame(second, 1'b1, frame_limit[second]);
    wait_idle(60000, what);
  endtask

  task automatic expect_frame_events(input logic [2:0] bits, input int sent, input int failed, input string what);
    reg_expect(REG_IRQ_STATUS, 32'(bits), what);
    reg_expect(REG_FRAMES_OUT, 32'(sent), what);
    reg_expect(REG_FRAMES_FAILED, 32'(failed), what);
    check_counters(what);
  endtask

  // Hold frame f's status beat at the port, take it at edge H of the given parity and assert the core
  // reset just after edge H + offset. The frame must raise its bits whole or none of them, and none
  // if the beat was never taken.
  task automatic reset_at_status_beat(input int f, input int offset, input int parity, output logic [2:0] bits);
    int e;
    bit sent;
    string beat;
    logic [2:0] frame_bits;
    logic [31:0] value;
    longint deadline;
    longint release_cycle;

    frame_bits = status_failed(frame_status(f)) ? IRQ_FRAME_FAILED : IRQ_FRAME_DONE;
    clear_irq_status();
    out_hold_status = 1'b1;
    e = entry_count;
    queue_frame(f, 1'b1, frame_limit[f]);
    deadline = core_cycle + 40000;
    while (!(exp_head != exp_tail && exp_queue[exp_head] == e && out_beat == frame_out_beats[f] - 1)) begin
      @(posedge core_clk);
      check_deadline(deadline, "the last data beat before a held status beat");
    end

    // Plan the reset, then let the beat go
    release_cycle = core_cycle + 8;
    if (release_cycle % 2 != 64'(parity)) release_cycle = release_cycle + 1;
    core_reset_at = release_cycle + 1 + 64'(offset);
    core_reset_length = 8;
    core_reset_pending = 1'b1;
    while (core_cycle < release_cycle) @(posedge core_clk);
    @(negedge core_clk);
    if (!m_axis_dec_tvalid || !m_axis_dec_tuser) error("status beat not waiting at the port before the core reset");
    out_hold_status = 1'b0;
    while (core_reset_pending || core_in_reset) @(posedge core_clk);

    sent = entry_out_last[e] >= 0;
    beat = "taken";
    if (!sent) beat = "cut";
    reg_read(REG_IRQ_STATUS, value);
    bits = value[2:0];
    progress($sformatf("core reset %0d cycles from the status beat of %s frame %0d at parity %0d: beat %s, IRQ_STATUS %0h",
                       offset, case_name, f, parity, beat, bits));
    if (bits != 3'b0 && bits != frame_bits)
      error($sformatf("core reset at the status beat of %s frame %0d left IRQ_STATUS %0h, expected 0 or %0h",
                      case_name, f, bits, frame_bits));
    if (!sent && bits != 3'b0) error($sformatf("frame %0d raised IRQ_STATUS %0h without its status beat", e, bits));
    irq_expected = bits;
    repeat (2) ctrl_drive_point();
    ctrl_sample_point();
    if (irq != (bits != 3'b0)) error($sformatf("irq %0b with IRQ_STATUS %0h and every bit enabled", irq, bits));
    check_counters("after a core reset at a status beat");
  endtask

  // FRAME_DONE for a frame with every codeword corrected, FRAME_FAILED alone for a frame with a
  // codeword not corrected, and FRAMES_OUT and FRAMES_FAILED as before
  task automatic run_frame_events();
    int good;
    int failed;
    int sent_before;
    int failed_before;
    int raised [2];
    int quiet [2];
    string kind_name [2];
    logic [2:0] bits;
    logic [31:0] value;

    watchdog_cycles = core_cycle + 200000;
    load_case("timing");
    good = 0;
    failed = 5;
    if (status_failed(frame_status(good)) || !status_failed(frame_status(failed)))
      fail("timing frames 0 and 5 are not a good and a failed frame");
    core_release();
    wait_idle(20000, "the block before the frame events");
    clear_irq_status();
    sent_before = count_out;
    failed_before = count_failed;

    // Send a failed frame alone, with irq enabled for FRAME_DONE only
    progress("failed frame alone");
    reg_write(REG_IRQ_ENABLE, {29'b0, IRQ_FRAME_DONE});
    send_and_drain(failed, -1, "the failed frame");
    expect_frame_events(IRQ_FRAME_FAILED, sent_before + 1, failed_before + 1, "failed frame alone");
    repeat (2) ctrl_drive_point();
    ctrl_sample_point();
    if (irq) error("irq high after a failed frame with FRAME_DONE alone enabled");
    reg_write(REG_IRQ_STATUS, {29'b0, IRQ_FRAME_DONE});
    reg_expect(REG_IRQ_STATUS, {29'b0, IRQ_FRAME_FAILED}, "IRQ_STATUS after clearing FRAME_DONE of a failed frame");
    reg_write(REG_IRQ_ENABLE, {29'b0, IRQ_FRAME_FAILED});
    repeat (2) ctrl_drive_point();
    ctrl_sample_point();
    if (!irq) error("irq low after a failed frame with FRAME_FAILED enabled");
    clear_irq_status();

    // Send a good frame alone
    progress("good frame alone");
    reg_write(REG_IRQ_ENABLE, {29'b0, IRQ_FRAME_DONE});
    send_and_drain(good, -1, "the good frame");
    expect_frame_events(IRQ_FRAME_DONE, sent_before + 2, failed_before + 1, "good frame alone");
    repeat (2) ctrl_drive_point();
    ctrl_sample_point();
    if (!irq) error("irq low after a good frame with FRAME_DONE enabled");
    clear_irq_status();

    // Send a failed frame and then a good one, with no clear between them
    progress("failed frame, then a good frame");
    send_and_drain(failed, good, "a failed and a good frame");
    expect_frame_events(IRQ_FRAME_DONE | IRQ_FRAME_FAILED, sent_before + 4, failed_before + 2, "failed then good frame");
    clear_irq_status();

    // Clear IRQ_STATUS between them
    progress("failed frame, W1C, then a good frame");
    send_and_drain(failed, -1, "the failed frame before the clear");
    expect_frame_events(IRQ_FRAME_FAILED, sent_before + 5, failed_before + 3, "failed frame before the clear");
    clear_irq_status();
    send_and_drain(good, -1, "the good frame after the clear");
    expect_frame_events(IRQ_FRAME_DONE, sent_before + 6, failed_before + 3, "good frame after the clear");

    // Sweep the core reset across the status beat of a failed frame and of a good one
    reg_write(REG_IRQ_ENABLE, 32'h7);
    kind_name = '{"failed", "good"};
    for (int kind = 0; kind < 2; kind++) begin
      raised[kind] = 0;
      quiet[kind] = 0;
      for (int offset = -3; offset <= 3; offset++) begin
        for (int parity = 0; parity < 2; parity++) begin
          reset_at_status_beat(kind == 0 ? failed : good, offset, parity, bits);
          if (bits != 3'b0) raised[kind] = raised[kind] + 1;
          else quiet[kind] = quiet[kind] + 1;
        end
      end
      progress($sformatf("%s frame: %0d resets left its bits, %0d left none", kind_name[kind], raised[kind], quiet[kind]));
      if (raised[kind] == 0 || quiet[kind] == 0)
        error($sformatf("the reset sweep of the %s frame never crossed the status beat", kind_name[kind]));
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // Read ID and IDCODE, then again in the first cycle after a reset of each domain
    progress("ID and IDCODE");
    reg_read(REG_ID, value);
    progress($sformatf("ID reads %08h", value));
    if (value != ID_VALUE) error($sformatf("ID reads %08h, expected %08h", value, ID_VALUE));
    tap_select(IR_IDCODE);
    tap_scan(TAP_SCAN_DR, 32, 32'h0, value);
    progress($sformatf("IDCODE reads %08h", value));
    if (value != IDCODE_VALUE) error($sformatf("IDCODE reads %08h, expected %08h", value, IDCODE_VALUE));
    ctrl_reset_and_read(8, REG_ID, ID_VALUE);
    irq_expected = '0;
    tap_reset_and_check(2);
    check_counters("frame events");
  endtask

  // ---------------------------------------------------------------
  // Main sequence

  // Each run is its own process, so that the simulator builds it as a separate routine
  string test_name = "";
  bit    run_go = 1'b0;

  initial begin : main
    void'($value$plusargs("cases=%s", case_dir));
    @(posedge core_clk);
    if (!$value$plusargs("test=%s", test_name)) fail("no +test given");
    progress($sformatf("test %s, core period %0.3f ns", test_name, period_ns));
    case (test_name)
      "workload", "depths", "limit1", "backpressure", "lenerr", "resets", "registers", "bist", "bist_fault",
      "redecode", "clusters", "events": start_run(16);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    run_go = 1'b1;
  end

  initial begin : workload_run
    wait (run_go);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin : depths_run
    wait (run_go);
    if (test_name == "depths") begin
      run_depths();
      finish_run();
    end
  end

  initial begin : limit1_run
    wait (run_go);
    if (test_name == "limit1") begin
      run_limit1();
      finish_run();
    end
  end

  initial begin : backpressure_run
    wait (run_go);
    if (test_name == "backpressure") begin
      run_backpressure();
      finish_run();
    end
  end

  initial begin : lenerr_run
    wait (run_go);
    if (test_name == "lenerr") begin
      run_lenerr();
      finish_run();
    end
  end

  // Length errors and then the frame events, in one run to keep to the sign-off's twelve runs
  initial begin : events_run
    wait (run_go);
    if (test_name == "events") begin
      run_lenerr();
      run_frame_events();
      finish_run();
    end
  end

  initial begin : resets_run
    wait (run_go);
    if (test_name == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin : registers_run
    wait (run_go);
    if (test_name == "registers") begin
      run_registers();
      finish_run();
    end
  end

  initial begin : bist_run
    wait (run_go);
    if (test_name == "bist") begin
      run_bist();
      finish_run();
    end
  end

  initial begin : bist_fault_run
    wait (run_go);
    if (test_name == "bist_fault") begin
      run_bist_fault();
      finish_run();
    end
  end

  initial begin : redecode_run
    wait (run_go);
    if (test_name == "redecode") begin
      run_redecode();
      finish_run();
    end
  end

  initial begin : clusters_run
    wait (run_go);
    if (test_name == "clusters") begin
      run_clusters();
      finish_run();
    end
  end

endmodule

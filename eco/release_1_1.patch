diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -39,7 +39,7 @@
     {"port": "ctrl_rst_n", "active": "low", "sync": true},
     {"port": "trst_n", "active": "low", "sync": false}
   ],
-  "bench": {"top": "vrd_tb", "files": ["tb/vrd_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 20, "plusargs": ["+test=workload", "+test=depths", "+test=limit1", "+test=backpressure +seed=1", "+test=backpressure +seed=2", "+test=lenerr", "+test=resets", "+test=registers", "+test=bist", "+test=bist_fault +sram_fault=u_macro", "+test=redecode", "+test=clusters"]},
+  "bench": {"top": "vrd_tb", "files": ["tb/vrd_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 20, "plusargs": ["+test=workload", "+test=depths", "+test=limit1", "+test=backpressure +seed=1", "+test=backpressure +seed=2", "+test=events", "+test=resets", "+test=registers", "+test=bist", "+test=bist_fault +sram_fault=u_macro", "+test=redecode", "+test=clusters"]},
   "spec": "doc/spec.rst",
   "model": "model/vrd_model.py",
   "macros": ["fakeram_256x128", "fakeregfile_128x64"],
diff -ruN a/rtl/vrd_regs.sv b/rtl/vrd_regs.sv
--- a/rtl/vrd_regs.sv
+++ b/rtl/vrd_regs.sv
@@ -60,7 +60,7 @@
   localparam logic [5:0] ADDR_LAST_STATUS_LO = 6'h09;
   localparam logic [5:0] ADDR_LAST_STATUS_HI = 6'h0A;
 
-  localparam logic [31:0] ID_VALUE = 32'h5652_4401;
+  localparam logic [31:0] ID_VALUE = 32'h5652_4402;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
@@ -173,7 +173,8 @@
 
   // Two length errors in one ctrl cycle leave the toggle as it was, so bit 1 of the count catches them.
   // A core reset returns the toggles and counts to zero, which is no event.
-  assign irq_event[0] = (frame_done_toggle ^ frame_done_seen) & ~core_rst;
+  // The output stage flips both toggles together for a failed frame, which raises FRAME_FAILED alone.
+  assign irq_event[0] = (frame_done_toggle ^ frame_done_seen) & ~(frame_failed_toggle ^ frame_failed_seen) & ~core_rst;
   assign irq_event[1] = (frame_failed_toggle ^ frame_failed_seen) & ~core_rst;
   assign irq_event[2] = ((len_error_toggle ^ len_error_seen) | (len_errors[1] ^ len_errors_bit_seen)) & ~core_rst;
 
diff -ruN a/rtl/vrd_tap.sv b/rtl/vrd_tap.sv
--- a/rtl/vrd_tap.sv
+++ b/rtl/vrd_tap.sv
@@ -37,7 +37,7 @@
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
   localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
-  localparam logic [31:0] IDCODE = 32'h1A5D_0001;
+  localparam logic [31:0] IDCODE = 32'h2A5D_0001;
 
   tap_state_t  state;
   tap_state_t  next_state;
diff -ruN a/tb/bist_tb.sv b/tb/bist_tb.sv
--- a/tb/bist_tb.sv
+++ b/tb/bist_tb.sv
@@ -9,7 +9,7 @@
   localparam int POLL_LIMIT = 40;
   localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
   localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
-  localparam logic [31:0] IDCODE = 32'h1a5d_0001;
+  localparam logic [31:0] IDCODE = 32'h2a5d_0001;
   localparam int NUM_MACROS = vrd_pkg::NUM_MACROS;
 
   logic        core_clk = 1'b0;
diff -ruN a/tb/vrd_tb.sv b/tb/vrd_tb.sv
--- a/tb/vrd_tb.sv
+++ b/tb/vrd_tb.sv
@@ -23,7 +23,7 @@
   localparam logic [7:0] REG_LAST_STATUS_LO = 8'h24;
   localparam logic [7:0] REG_LAST_STATUS_HI = 8'h28;
 
-  localparam logic [31:0] ID_VALUE = 32'h5652_4401;
+  localparam logic [31:0] ID_VALUE = 32'h5652_4402;
   localparam logic [31:0] CTRL_RESET = 32'h0000_004A;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -42,7 +42,7 @@
   localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
   localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1A5D_0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2A5D_0001;
 
   // Engine and macro counts
   localparam int NUM_ENGINES = vrd_pkg::NUM_ENGINES;
@@ -216,6 +216,7 @@
   int out_beat = 0;
   int out_ready_mode = READY_ALWAYS;
   int out_ready_pct = 100;
+  bit out_hold_status = 1'b0;
 
   // Expected core-domain state since the last core reset
   int          seq_next = 0;
@@ -579,11 +580,13 @@
       last_status = entry_check[e] ? expected_data : data;
       last_status_known = 1'b1;
       count_out = count_out + 1;
-      irq_expected = irq_expected | IRQ_FRAME_DONE;
       if (status_failed(last_status)) begin
         count_failed = count_failed + 1;
         irq_expected = irq_expected | IRQ_FRAME_FAILED;
       end
+      else begin
+        irq_expected = irq_expected | IRQ_FRAME_DONE;
+      end
     end
     if (last || status_beat) begin
       entry_out_last[e] = core_cycle;
@@ -757,6 +760,8 @@
         READY_RANDOM: m_axis_dec_tready = random_below(100) < out_ready_pct;
         default: m_axis_dec_tready = 1'b0;
       endcase
+      if (out_hold_status && exp_head != exp_tail && out_beat == frame_out_beats[entry_frame[exp_queue[exp_head]]] - 1)
+        m_axis_dec_tready = 1'b0;
     end
   end
 
@@ -2452,6 +2457,172 @@
     if (count_failed != 0) error("a frame of the clusters case left with a failed codeword");
   endtask
 
+  // Send frames of the current case and wait until they have left and the block is idle
+  task automatic send_and_drain(input int first, input int second, input string what);
+    queue_frame(first, 1'b1, frame_limit[first]);
+    if (second >= 0) queue_frame(second, 1'b1, frame_limit[second]);
+    wait_idle(60000, what);
+  endtask
+
+  task automatic expect_frame_events(input logic [2:0] bits, input int sent, input int failed, input string what);
+    reg_expect(REG_IRQ_STATUS, 32'(bits), what);
+    reg_expect(REG_FRAMES_OUT, 32'(sent), what);
+    reg_expect(REG_FRAMES_FAILED, 32'(failed), what);
+    check_counters(what);
+  endtask
+
+  // Hold frame f's status beat at the port, take it at edge H of the given parity and assert the core
+  // reset just after edge H + offset. The frame must raise its bits whole or none of them, and none
+  // if the beat was never taken.
+  task automatic reset_at_status_beat(input int f, input int offset, input int parity, output logic [2:0] bits);
+    int e;
+    bit sent;
+    string beat;
+    logic [2:0] frame_bits;
+    logic [31:0] value;
+    longint deadline;
+    longint release_cycle;
+
+    frame_bits = status_failed(frame_status(f)) ? IRQ_FRAME_FAILED : IRQ_FRAME_DONE;
+    clear_irq_status();
+    out_hold_status = 1'b1;
+    e = entry_count;
+    queue_frame(f, 1'b1, frame_limit[f]);
+    deadline = core_cycle + 40000;
+    while (!(exp_head != exp_tail && exp_queue[exp_head] == e && out_beat == frame_out_beats[f] - 1)) begin
+      @(posedge core_clk);
+      check_deadline(deadline, "the last data beat before a held status beat");
+    end
+
+    // Plan the reset, then let the beat go
+    release_cycle = core_cycle + 8;
+    if (release_cycle % 2 != 64'(parity)) release_cycle = release_cycle + 1;
+    core_reset_at = release_cycle + 1 + 64'(offset);
+    core_reset_length = 8;
+    core_reset_pending = 1'b1;
+    while (core_cycle < release_cycle) @(posedge core_clk);
+    @(negedge core_clk);
+    if (!m_axis_dec_tvalid || !m_axis_dec_tuser) error("status beat not waiting at the port before the core reset");
+    out_hold_status = 1'b0;
+    while (core_reset_pending || core_in_reset) @(posedge core_clk);
+
+    sent = entry_out_last[e] >= 0;
+    beat = "taken";
+    if (!sent) beat = "cut";
+    reg_read(REG_IRQ_STATUS, value);
+    bits = value[2:0];
+    progress($sformatf("core reset %0d cycles from the status beat of %s frame %0d at parity %0d: beat %s, IRQ_STATUS %0h",
+                       offset, case_name, f, parity, beat, bits));
+    if (bits != 3'b0 && bits != frame_bits)
+      error($sformatf("core reset at the status beat of %s frame %0d left IRQ_STATUS %0h, expected 0 or %0h",
+                      case_name, f, bits, frame_bits));
+    if (!sent && bits != 3'b0) error($sformatf("frame %0d raised IRQ_STATUS %0h without its status beat", e, bits));
+    irq_expected = bits;
+    repeat (2) ctrl_drive_point();
+    ctrl_sample_point();
+    if (irq != (bits != 3'b0)) error($sformatf("irq %0b with IRQ_STATUS %0h and every bit enabled", irq, bits));
+    check_counters("after a core reset at a status beat");
+  endtask
+
+  // FRAME_DONE for a frame with every codeword corrected, FRAME_FAILED alone for a frame with a
+  // codeword not corrected, and FRAMES_OUT and FRAMES_FAILED as before
+  task automatic run_frame_events();
+    int good;
+    int failed;
+    int sent_before;
+    int failed_before;
+    int raised [2];
+    int quiet [2];
+    string kind_name [2];
+    logic [2:0] bits;
+    logic [31:0] value;
+
+    watchdog_cycles = core_cycle + 200000;
+    load_case("timing");
+    good = 0;
+    failed = 5;
+    if (status_failed(frame_status(good)) || !status_failed(frame_status(failed)))
+      fail("timing frames 0 and 5 are not a good and a failed frame");
+    core_release();
+    wait_idle(20000, "the block before the frame events");
+    clear_irq_status();
+    sent_before = count_out;
+    failed_before = count_failed;
+
+    // Send a failed frame alone, with irq enabled for FRAME_DONE only
+    progress("failed frame alone");
+    reg_write(REG_IRQ_ENABLE, {29'b0, IRQ_FRAME_DONE});
+    send_and_drain(failed, -1, "the failed frame");
+    expect_frame_events(IRQ_FRAME_FAILED, sent_before + 1, failed_before + 1, "failed frame alone");
+    repeat (2) ctrl_drive_point();
+    ctrl_sample_point();
+    if (irq) error("irq high after a failed frame with FRAME_DONE alone enabled");
+    reg_write(REG_IRQ_STATUS, {29'b0, IRQ_FRAME_DONE});
+    reg_expect(REG_IRQ_STATUS, {29'b0, IRQ_FRAME_FAILED}, "IRQ_STATUS after clearing FRAME_DONE of a failed frame");
+    reg_write(REG_IRQ_ENABLE, {29'b0, IRQ_FRAME_FAILED});
+    repeat (2) ctrl_drive_point();
+    ctrl_sample_point();
+    if (!irq) error("irq low after a failed frame with FRAME_FAILED enabled");
+    clear_irq_status();
+
+    // Send a good frame alone
+    progress("good frame alone");
+    reg_write(REG_IRQ_ENABLE, {29'b0, IRQ_FRAME_DONE});
+    send_and_drain(good, -1, "the good frame");
+    expect_frame_events(IRQ_FRAME_DONE, sent_before + 2, failed_before + 1, "good frame alone");
+    repeat (2) ctrl_drive_point();
+    ctrl_sample_point();
+    if (!irq) error("irq low after a good frame with FRAME_DONE enabled");
+    clear_irq_status();
+
+    // Send a failed frame and then a good one, with no clear between them
+    progress("failed frame, then a good frame");
+    send_and_drain(failed, good, "a failed and a good frame");
+    expect_frame_events(IRQ_FRAME_DONE | IRQ_FRAME_FAILED, sent_before + 4, failed_before + 2, "failed then good frame");
+    clear_irq_status();
+
+    // Clear IRQ_STATUS between them
+    progress("failed frame, W1C, then a good frame");
+    send_and_drain(failed, -1, "the failed frame before the clear");
+    expect_frame_events(IRQ_FRAME_FAILED, sent_before + 5, failed_before + 3, "failed frame before the clear");
+    clear_irq_status();
+    send_and_drain(good, -1, "the good frame after the clear");
+    expect_frame_events(IRQ_FRAME_DONE, sent_before + 6, failed_before + 3, "good frame after the clear");
+
+    // Sweep the core reset across the status beat of a failed frame and of a good one
+    reg_write(REG_IRQ_ENABLE, 32'h7);
+    kind_name = '{"failed", "good"};
+    for (int kind = 0; kind < 2; kind++) begin
+      raised[kind] = 0;
+      quiet[kind] = 0;
+      for (int offset = -3; offset <= 3; offset++) begin
+        for (int parity = 0; parity < 2; parity++) begin
+          reset_at_status_beat(kind == 0 ? failed : good, offset, parity, bits);
+          if (bits != 3'b0) raised[kind] = raised[kind] + 1;
+          else quiet[kind] = quiet[kind] + 1;
+        end
+      end
+      progress($sformatf("%s frame: %0d resets left its bits, %0d left none", kind_name[kind], raised[kind], quiet[kind]));
+      if (raised[kind] == 0 || quiet[kind] == 0)
+        error($sformatf("the reset sweep of the %s frame never crossed the status beat", kind_name[kind]));
+    end
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+
+    // Read ID and IDCODE, then again in the first cycle after a reset of each domain
+    progress("ID and IDCODE");
+    reg_read(REG_ID, value);
+    progress($sformatf("ID reads %08h", value));
+    if (value != ID_VALUE) error($sformatf("ID reads %08h, expected %08h", value, ID_VALUE));
+    tap_select(IR_IDCODE);
+    tap_scan(TAP_SCAN_DR, 32, 32'h0, value);
+    progress($sformatf("IDCODE reads %08h", value));
+    if (value != IDCODE_VALUE) error($sformatf("IDCODE reads %08h, expected %08h", value, IDCODE_VALUE));
+    ctrl_reset_and_read(8, REG_ID, ID_VALUE);
+    irq_expected = '0;
+    tap_reset_and_check(2);
+    check_counters("frame events");
+  endtask
+
   // ---------------------------------------------------------------
   // Main sequence
 
@@ -2466,7 +2637,7 @@
     progress($sformatf("test %s, core period %0.3f ns", test_name, period_ns));
     case (test_name)
       "workload", "depths", "limit1", "backpressure", "lenerr", "resets", "registers", "bist", "bist_fault",
-      "redecode", "clusters": start_run(16);
+      "redecode", "clusters", "events": start_run(16);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     run_go = 1'b1;
@@ -2511,6 +2682,16 @@
       finish_run();
     end
   end
+
+  // Length errors and then the frame events, in one run to keep to the sign-off's twelve runs
+  initial begin : events_run
+    wait (run_go);
+    if (test_name == "events") begin
+      run_lenerr();
+      run_frame_events();
+      finish_run();
+    end
+  end
 
   initial begin : resets_run
     wait (run_go);
diff -ruN a/tb/xcheck_tb.sv b/tb/xcheck_tb.sv
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -25,7 +25,7 @@
   localparam logic [7:0] REG_STATUS = 8'h08;
   localparam logic [7:0] REG_IRQ_STATUS = 8'h0C;
   localparam logic [7:0] REG_IRQ_ENABLE = 8'h10;
-  localparam logic [31:0] ID_VALUE = 32'h5652_4401;
+  localparam logic [31:0] ID_VALUE = 32'h5652_4402;
   localparam int STATUS_BIST_ACTIVE = 3;
 
   // Frame settings (ENABLE, DEPTH 1, PASS_LIMIT 2) and the reset value of CTRL
@@ -37,7 +37,7 @@
   // TAP instructions
   localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
   localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1A5D_0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2A5D_0001;
   localparam int BIST_POLL_LIMIT = 200;
   localparam int BIST_POLL_GAP = 20;
 

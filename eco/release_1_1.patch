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

# Veery-VRD sign-off settings of every configuration
#
# signoff/vrd.toml and signoff/vrd_1ghz.toml (the full outline at 900 MHz and 1 GHz) and
# signoff/vrd_compact.toml (the compact derivative at 900 MHz) include this file beside their limits
# and their outline's feed points. What follows holds for every outline and grade.

# ctrl_clk is divided from core_clk outside the block, with aligned rising edges
related_clocks = [["core_clk", "ctrl_clk"]]

# Macros with the project's models
# The kit's views carry clock energy, which the locked macro power already includes. At SS, the
# corner of the power run, sign-off therefore reads copies without power data, which
# scripts/macro_power_views.py writes before the run. Their timing is the kit's typical view.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]
lib = { SS = "build/power_views/fakeram_256x128.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
lib = { SS = "build/power_views/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }

# Clock gate testbench
# It runs the top-level testbench with a watch bound into every clock gate cell, so it reaches
# inside the design and runs on the RTL alone. It checks that every gated clock stops while the
# core is idle, and that each syndrome bank is clocked only for its own codewords. The BIST run
# ends with a two-pass frame decoded alone, during which the gate of every single register bank
# must open, and less often than the clock it gates.
[[extra_bench]]
top = "vrd_gate_tb"
files = ["tb/vrd_tb.sv", "tb/vrd_gate_tb.sv"]
plusargs = ["+test=bist"]

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a scan chain passes from one clock to another, so that shift hold holds across the clock change"

# Byte offset of the register addresses
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is a 32-bit word, so the two low address bits select no register"

# Register bytes with no writable field
[[allow]]
what = "unread_input"
names = ["s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "every writable register field lies in bits 6:0, so the upper write data bits and the strobes of bytes 1 to 3 set nothing"

# Reserved bits of the symbol lanes
[[allow]]
what = "unread_input"
names = ["s_axis_sym_tdata[6]", "s_axis_sym_tdata[7]", "s_axis_sym_tdata[14]", "s_axis_sym_tdata[15]", "s_axis_sym_tdata[22]", "s_axis_sym_tdata[23]", "s_axis_sym_tdata[30]", "s_axis_sym_tdata[31]"]
reason = "bits 7:6 of each byte lane of a symbol beat are reserved and ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

# BIST collar read check
[[retimed]]
registers = ["*.u_collar.check"]
reason = "synthesis leaves running out of the collar's check register, because cmd.enable implies cmd.active in every state reachable from the core reset, and the equivalence checker proves that netlist equal to the RTL"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "each reset enters its own domain through a two-stage vrd_sync (u_core_rst_sync, u_ctrl_rst_sync) and acts as a synchronous reset from there"

# Reset synchronizers in the test modes
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["shift", "capture", "mbist"]
reason = "the block has no reset bypass, so the test modes keep the vrd_sync of each reset. Its stages are scan flip-flops, and the scan paths through them are left to the chain flush"

# BIST request into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_req"]
reason = "the TAP holds the request of the four-phase handshake until it sees the acknowledge or a TAP reset clears it, and the request enters the core through u_bist_req_sync. After a TAP reset the request stays low for at least five TCK periods, the path from Test-Logic-Reset to the next Update-DR, so the core sees it fall and ignores the interrupted run's result"

# BIST acknowledge into the TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.ack"]
reason = "the core holds the acknowledge of the four-phase handshake until the request falls, through a core reset too, and the acknowledge enters the TAP through u_bist_ack_sync"

# BIST result into the TAP
[[crossing]]
scheme = "qualified"
from = ["u_mbist.accepted", "u_mbist.done", "u_mbist.pass"]
reason = "the core changes the result only on the edge that raises the acknowledge, or in a core reset, which keeps an answer whose request is still high. The TAP status register loads the result only while its own request and the synchronized acknowledge are both high, and the TAP raises a request only after the synchronized acknowledge has fallen, so every load sees the answer to that request, set at least two TCK edges before"

# TAP reset
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n resets the TAP controller, the instruction register and the BIST request and status registers asynchronously, in assertion and release, with no synchronizer. TMS is held at 1 while trst_n is released, so the controller stays in Test-Logic-Reset whichever TCK edge first sees the release"

# Coverage exclusions
[[coverage.exclude]]
module = "vrd_pass_ctrl"
text = ["default: begin"]
reason = "seven state codes in three bits, and no input leads to the eighth"

[[coverage.exclude]]
module = "vrd_rs_ctrl"
text = ["if (mem_gnt) begin", "end else if (mem_valid) begin"]
reason = "the RS decoder starts only after every engine has finished, and only engine writes outrank it at the decoded-bit store, so each of its requests is granted in the cycle it is made and read data never waits for a write grant"

[[coverage.exclude]]
module = "vrd_rs_syndrome"
text = ["if (symbol_index[e] < 5'd20) begin"]
reason = "the codeword index stays below the depth, so the symbol index is at most 4 x depth - 1 = 19"

[[coverage.exclude]]
module = "vrd_engine"
text = ["if (sym_valid && i == int'(sym_count) - 1) begin"]
reason = "at two engines an engine starts at t0 = 0 or t0 = 128k - 48, so its first step falls on lane 0, 4, 8 or 12 of its first soft word and the head word is popped at least 7 steps after the first step, when all three prefetched words have arrived even with an input write in the way; after that a word arrives at most four cycles after the pop that asked for it and the next pop is 20 steps later, so no word arrives in a cycle that pops the head"

[[coverage.exclude]]
module = "vrd_engine"
text = ["if (mask_valid && i == int'(mask_count) - 1) begin"]
reason = "a mask word covers 64 steps and the engine prefetches two, while a mask read is granted within a few cycles, so the next word always arrives long before the head word is popped"

[[coverage.exclude]]
module = "vrd_traceback"
text = ["if (launch_normal && launch_block_end == seg_end) begin"]
reason = "the block that ends at the segment end is always launched by the last step (t1 = end + T for an inner segment, t1 = N for the last), so it never takes a normal launch"

[[coverage.exclude]]
module = "vrd_traceback"
text = ["if (seg_end - seg_start > step_t'(BLOCK_BITS)) begin"]
reason = "every segment spans at least five words (at two engines the shorter segment at depth 1 has eight), so it is always longer than one block"

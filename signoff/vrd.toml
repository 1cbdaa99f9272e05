# Veery-VRD sign-off configuration

include = "signoff/vrd.limits.toml"
design = "design.json"

# ctrl_clk is divided from core_clk outside the block, with aligned rising edges
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/synth/vrd.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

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
reason = "the TAP holds the request of the four-phase handshake until it sees the acknowledge, and the request enters the core through u_bist_req_sync"

# BIST acknowledge into the TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.ack"]
reason = "the core holds the acknowledge of the four-phase handshake until the request falls, and the acknowledge enters the TAP through u_bist_ack_sync"

# BIST result into the TAP
[[crossing]]
scheme = "qualified"
from = ["u_mbist.accepted", "u_mbist.done", "u_mbist.pass"]
reason = "the core sets the result before it raises the acknowledge and holds it until the acknowledge falls, and the TAP status register loads it only while the synchronized acknowledge is high"

# TAP reset
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n resets the TAP controller, the instruction register and the BIST request and status registers asynchronously, in assertion and release, with no synchronizer. TMS is held at 1 while trst_n is released, so the controller stays in Test-Logic-Reset whichever TCK edge first sees the release"

# Scan output in shift mode
[[crossing]]
scheme = "other"
from = ["u_tap.*"]
to = ["scan_out*"]
modes = ["shift"]
reason = "a chain that ends in the TAP drives its scan output from a TCK flip-flop. In shift mode the tester runs all three clocks as one aligned 10 ns clock, and the shift constraints time the path to the port"

# Scan output in the other modes
[[crossing]]
scheme = "other"
from = ["u_tap.*"]
to = ["scan_out*"]
modes = ["func", "capture", "mbist"]
reason = "the scan outputs are read only by the tester while it shifts, so outside shift mode the port carries nothing that is sampled"

# Bump feed points
# flow/bumps.tcl generates these from the outline (16 um pads at a 50 um pitch, VDD and VSS
# alternating, as points on the M9 straps under each pad) into the flow's power_sources.toml.
# They are copied here, so they must be generated again and copied whenever the outline moves.
[power.sources]
VDD = [
  ["M9", 33.935, 30.760],
  ["M9", 33.935, 33.960],
  ["M9", 33.935, 37.160],
  ["M9", 33.935, 40.360],
  ["M9", 33.935, 43.560],
  ["M9", 33.935, 130.760],
  ["M9", 33.935, 133.960],
  ["M9", 33.935, 137.160],
  ["M9", 33.935, 140.360],
  ["M9", 33.935, 143.560],
  ["M9", 33.935, 230.760],
  ["M9", 33.935, 233.960],
  ["M9", 33.935, 237.160],
  ["M9", 33.935, 240.360],
  ["M9", 33.935, 243.560],
  ["M9", 83.935, 80.760],
  ["M9", 83.935, 83.960],
  ["M9", 83.935, 87.160],
  ["M9", 83.935, 90.360],
  ["M9", 83.935, 93.560],
  ["M9", 83.935, 180.760],
  ["M9", 83.935, 183.960],
  ["M9", 83.935, 187.160],
  ["M9", 83.935, 190.360],
  ["M9", 83.935, 193.560],
  ["M9", 133.935, 30.760],
  ["M9", 133.935, 33.960],
  ["M9", 133.935, 37.160],
  ["M9", 133.935, 40.360],
  ["M9", 133.935, 43.560],
  ["M9", 133.935, 130.760],
  ["M9", 133.935, 133.960],
  ["M9", 133.935, 137.160],
  ["M9", 133.935, 140.360],
  ["M9", 133.935, 143.560],
  ["M9", 133.935, 230.760],
  ["M9", 133.935, 233.960],
  ["M9", 133.935, 237.160],
  ["M9", 133.935, 240.360],
  ["M9", 133.935, 243.560]
]
VSS = [
  ["M9", 39.135, 80.760],
  ["M9", 39.135, 83.960],
  ["M9", 39.135, 87.160],
  ["M9", 39.135, 90.360],
  ["M9", 39.135, 93.560],
  ["M9", 39.135, 180.760],
  ["M9", 39.135, 183.960],
  ["M9", 39.135, 187.160],
  ["M9", 39.135, 190.360],
  ["M9", 39.135, 193.560],
  ["M9", 89.135, 30.760],
  ["M9", 89.135, 33.960],
  ["M9", 89.135, 37.160],
  ["M9", 89.135, 40.360],
  ["M9", 89.135, 43.560],
  ["M9", 89.135, 130.760],
  ["M9", 89.135, 133.960],
  ["M9", 89.135, 137.160],
  ["M9", 89.135, 140.360],
  ["M9", 89.135, 143.560],
  ["M9", 89.135, 230.760],
  ["M9", 89.135, 233.960],
  ["M9", 89.135, 237.160],
  ["M9", 89.135, 240.360],
  ["M9", 89.135, 243.560],
  ["M9", 139.135, 80.760],
  ["M9", 139.135, 83.960],
  ["M9", 139.135, 87.160],
  ["M9", 139.135, 90.360],
  ["M9", 139.135, 93.560],
  ["M9", 139.135, 180.760],
  ["M9", 139.135, 183.960],
  ["M9", 139.135, 187.160],
  ["M9", 139.135, 190.360],
  ["M9", 139.135, 193.560]
]

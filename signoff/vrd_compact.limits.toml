# Veery-VRD sign-off limits of the compact derivative

kind = "block"
kit = "asap7"

# Twice the planned 50,000 standard cells
cells = 100000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# The specification allows 3% per rail at 1.25 times the power of four-pass redecoding
# with every engine busy. Static drop is linear in load current, so the limit at the
# power of that window itself is 3% / 1.25 = 2.4%.
[limits]
ir_drop_pct = 2.4

# Signals on M1 to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power and IR at the targets' corner, over the window in which every engine runs
# Memory power for IR analysis (estimates)
[power]
mode = "func"
corner = "SS"
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"
macro_mw = { fakeram_256x128 = 5.0, fakeregfile_128x64 = 3.0 }

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["ctrl_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["tck"]
modes = ["func", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.033]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Symbol input from the adjacent demodulator
[[timing.port]]
name = ["s_axis_sym_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Decoded output to the frame processor across a channel
[[timing.port]]
name = ["m_axis_dec_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Control and status to the distant fabric
[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 1.22]
output_ns = [0.0, 1.22]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# TAP, test and every port in shift mode
[[timing.port]]
name = ["*"]
modes = ["func", "capture", "mbist", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput at two engines and interleave depth 5. The requirements give 5,500 and
# 24,000 cycles at three engines and scale the Viterbi share with 3/E. That share is
# the frame's 10,232 trellis steps over three engines, 3,410.7 cycles a pass, so two
# engines add 1,705.3 cycles to each pass.
[[goal]]
figure = "bench_pass_cycles"
max = 7205

[[goal]]
figure = "bench_frame_latency_cycles"
max = 30821

# Compact outline: at least 65% starting utilization of the scan-inserted netlist over the
# core less the keep-out, at 1.6:1, with the keep-out at its full-outline size of 31.428 x 63.180 um
# because it holds the same monitor. Release 2.0's netlist then gives a core of 143.856 x 230.040 um
# and a die of 148.176 x 234.360 um (34,727 um2).
[[goal]]
figure = "die_area_um2"
max = 34800

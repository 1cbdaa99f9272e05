# Veery-VRD sign-off limits of the 1 GHz speed grade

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
# Memory power for IR analysis (estimates): the specification's 5 and 3 mW, taken at its
# 900 MHz clock and scaled with the clock to 1 GHz, since a memory's power is its energy per access
[power]
mode = "func"
corner = "SS"
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"
macro_mw = { fakeram_256x128 = 5.56, fakeregfile_128x64 = 3.34 }

# Functional clocks: core at 1 GHz, ctrl divided by two from it
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["ctrl_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 2.0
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

# Port budgets: the neighbours' delays in ns, as at 900 MHz, so the block's own share shrinks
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

# Throughput in cycles, as at 900 MHz: the grade keeps the cycle behaviour.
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

# The outline of release 1.0, so that the grade takes the same place on the chip:
# die 161.244 x 255.420 um
[[goal]]
figure = "die_area_um2"
min = 41184
max = 41185

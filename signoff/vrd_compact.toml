# Veery-VRD sign-off configuration: the compact derivative at 900 MHz

# The bump feed points are release 3.0's, committed in signoff/outline_compact.toml, so that a layout
# whose bumps moved is judged at the feed points that the chip provides
include = ["signoff/vrd_compact.limits.toml", "signoff/vrd_common.toml", "signoff/outline_compact.toml"]
design = "design.json"

# The layout that this configuration judges; -D layout=DIR judges another one
[vars]
layout = "build/flow_compact"
synth = "build/synth"

[files]
synth = "$synth/vrd.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The full outline's mode constraints at the specification's 900 MHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { VRD_GRADE = "900mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { VRD_GRADE = "900mhz" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { VRD_GRADE = "900mhz" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { VRD_GRADE = "900mhz" }

# Standard-cell power in the busy window, at most 90% of release 3.0's 16.616 mW (run 22)
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 14.95

# Veery-VRD sign-off configuration: the compact derivative at 900 MHz

# The bump feed points are the ones that flow/bumps.tcl wrote for the layout judged, since the
# array's offset and rail parity are settings of the compact outline
include = ["signoff/vrd_compact.limits.toml", "signoff/vrd_common.toml", "$layout/results/asap7/vrd/base/power_sources.toml"]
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

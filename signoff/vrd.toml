# Veery-VRD sign-off configuration: the specification's limits at 900 MHz

include = ["signoff/vrd.limits.toml", "signoff/vrd_common.toml", "signoff/outline_full.toml"]
design = "design.json"

# The layout that this grade judges; -D layout=DIR -D synth=DIR judges another one
[vars]
layout = "build/flow"
synth = "build/synth"

[files]
synth = "$synth/vrd.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# One set of mode constraints, with the periods of the grade that VRD_GRADE names (constraints/grades.tcl)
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


# Standard-cell power in the busy window, at most 90% of release 3.0's 16.633 mW (run 22)
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 14.97

# Veery-VRD sign-off configuration: the 1 GHz speed grade's limits

include = ["signoff/vrd_1ghz.limits.toml", "signoff/vrd_common.toml", "signoff/outline_full.toml"]
# design.json with the grade's clocks, written by scripts/grade_design.py, so that the bench, its busy
# window, power and the netlist runs are at 1 GHz
design = "build/grades/1ghz/design.json"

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
vars = { VRD_GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { VRD_GRADE = "1ghz" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { VRD_GRADE = "1ghz" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { VRD_GRADE = "1ghz" }


# Standard-cell power in the busy window, at most 90% of release 3.0's 18.444 mW (run 22)
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 16.60

# Routed hold repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_unrepaired.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set margin $::env(VRD_ROUTED_HOLD_MARGIN)
set rules $::env(RCX_RULES)

# Report the worst setup and hold on extracted wires
proc vrd_routed_slack {label} {
  extract_parasitics -ext_model_file $::rules -for_timing
  puts "Routed hold stage: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay min -group_path_count 5 -format end
}
vrd_routed_slack "before repair"

# Give back threshold voltage where setup slack allows, ahead of the hold repair
source $::env(VRD_VT_RECOVER_TCL)
vrd::recover_vt $::env(VRD_VT_RECOVER_FLOOR)

# Repair hold to the routed margin on extracted wires, and route the changes
# The margin that repair before routing left on the estimates is partly
# spent by extraction, most on port paths such as tdi, so the routed layout
# is repaired again on its own wires. Only the ends under the margin are
# padded: by default the repair also pads ends that meet it narrowly, which
# in release 3.0 took 1,929 buffers, nearly all on scan shift paths.
repair_routed_timing -hold_margin $margin -extract_args [list -ext_model_file $rules] \
  -hold_args [list -hold_missed_only] -rounds 3
vrd_routed_slack "after repair"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# Release 1.1 repair of the spliced layout

set lef_dir $::env(ECO_LEF_DIR)
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeregfile_128x64.lef
read_def $::env(ECO_SPLICED_DEF)

# Cure the violations that the routing session could not see
# That session held every untouched net as special wiring, whose end-of-line
# rules on M2 the router leaves out. Here every net is regular wiring, so the
# router loads the sound wires as they are and works only where a rule fails.
# The top layer is the layout's own, since a net with wire above it would be
# routed anew.
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_LAYOUT_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_LAYOUT_TOP_LAYER) \
  -output_drc $::env(ECO_REPAIR_REPORT) -droute_end_iter 64 -verbose 1
write_def $::env(ECO_REPAIRED_DEF)

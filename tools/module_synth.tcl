# Module netlist for a proof

set options [dict merge {threads 4} $argv]
foreach key {files top out} {
  if {![dict exists $options $key]} { error "module_synth.tcl: give '$key'" }
}
set out [dict get $options out]
set_thread_count [dict get $options threads]

# Read the SS views that the equivalence job lists
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  read_liberty $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $kit/fakeram_256x128.lib
read_liberty $kit/fakeregfile_128x64.lib

# Map as the block's synthesis does, without timing
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set_tie_cells -per_port

# Keep every register under its RTL name and polarity, so that the checker
# can pair the registers of two netlists
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the module
foreach source [split [string trim [read [open [dict get $options files]]]] \n] {
  read_rtl $source
}
read_rtl -top [dict get $options top]

# Build for area, leaving out the rewrites that are hardest to prove
synthesize -effort low -provable -stages $out/stages
write_netlist -flat -paths $out/net.v

# Veery-VRD synthesis

set options [dict merge {threads 4 slvt_cap 25 top vrd sdc constraints/func.sdc} $argv]
foreach key {files out} {
  if {![dict exists $options $key]} { error "synth.tcl: give '$key'" }
}
set out [dict get $options out]
file mkdir $out/reports
set_thread_count [dict get $options threads]

# Read the SS views: LVT first, since the first view sets the units, then SLVT and RVT, and the macros last
set kit $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT RVT} {
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib

# Read the layout views for the wire estimate
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x128.lef
read_lef $kit/lef/fakeregfile_128x64.lef
flow_source $kit/setRC.tcl

# Bar the platform's weak cells, scan flip-flops and clock gates.
# DFFHQx4 and DFFLQx4 have no scan twin, so every flip-flop maps to the DFFHQN and DFFLQN families,
# which the layout flow swaps for SDFH and SDFL. The instantiated ICGx1 stays.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set_tie_cells -per_port

# Keep every register under its RTL name and polarity, so that sign-off and
# the equivalence checker pair them with the RTL, and the BIST-active register
# can be found by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units as groups of cells, optimised across their borders, so that
# the flat netlist names each cell after its unit
set_keep_hierarchy -all -across

# Read the design
foreach source [split [string trim [read [open [dict get $options files]]]] \n] {
  read_rtl $source
}
read_rtl -top [dict get $options top]
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Synthesize
synthesize -stages $out/stages
report_results > $out/reports/results.txt
report_self_check > $out/reports/self_check.txt
report_estimate > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/checks.txt
report_cell_usage > $out/reports/cells_by_module.txt
write_register_record -flat $out/reports/registers.tsv
write_netlist -flat -paths $out/vrd.v

# Count standard cells by unit and by threshold voltage
set units {}
set flavours {L 0 SL 0 R 0}
set total 0
set macros 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set name [get_full_name $cell]
  if {[regexp {^fake} $master]} {
    incr macros
    continue
  }
  incr total
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    dict incr flavours $flavour
  }
  # Name the unit by the first level, and by the second inside a generate loop
  set path [split $name ./]
  set unit top
  if {[llength $path] > 1} {
    set unit [lindex $path 0]
    if {[string match g_* $unit] && [llength $path] > 2} {
      set unit $unit.[lindex $path 1]
    }
  }
  dict incr units $unit
}

set report [open $out/reports/units.txt w]
puts $report [format "%-32s %8s %7s" unit cells share]
foreach unit [lsort [dict keys $units]] {
  set count [dict get $units $unit]
  puts $report [format "%-32s %8d %6.1f%%" $unit $count [expr {100.0 * $count / $total}]]
}
puts $report [format "%-32s %8d" "standard cells" $total]
puts $report [format "%-32s %8d" macros $macros]
close $report

set slvt_share [expr {100.0 * [dict get $flavours SL] / $total}]
set report [open $out/reports/vt.txt w]
puts $report [format "%-8s %8s %7s" flavour cells share]
foreach {flavour label} {L LVT SL SLVT R RVT} {
  set count [dict get $flavours $flavour]
  puts $report [format "%-8s %8d %6.1f%%" $label $count [expr {100.0 * $count / $total}]]
}
puts $report [format "%-8s %8d" total $total]
close $report

puts "synthesis: $total standard cells, $macros macros, SLVT [format %.1f $slvt_share]%"

# Hold SLVT to the specification's cap
set cap [dict get $options slvt_cap]
if {$slvt_share > $cap} {
  puts "synthesis: SLVT share [format %.1f $slvt_share]% is over the cap of $cap%"
  exit 1
}

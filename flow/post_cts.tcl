# Clock tree completion and repair

source [file join [file dirname [info script]] timing_summary.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Rising-edge registers of a clock by their clock pins, without macros and
# clock gates, which are no sinks of the tree
proc vrd::clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Mean arrival at the pins: max is the slow corner's late arrival, min the
# fast corner's early one
proc vrd::mean_arrival {pins side} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Gap from a tree's mean to the core tree's, late and early
proc vrd::tree_gap {clock core_sinks sinks} {
  estimate_parasitics -placement
  set late [expr {[vrd::mean_arrival $core_sinks max] - [vrd::mean_arrival $sinks max]}]
  set early [expr {[vrd::mean_arrival $core_sinks min] - [vrd::mean_arrival $sinks min]}]
  puts [format "Clock tree: core mean minus %s mean %.1f ps late (slow), %.1f ps early (fast)" $clock $late $early]
  return [list $late $early]
}

proc vrd::worse_gap {gap} {
  return [tcl::mathfunc::max {*}[lmap value $gap { expr {abs($value)} }]]
}

# Delay a tree at its root until its mean meets the core tree's. The chain
# grows at the port until the tree is no longer early at the slow corner,
# and keeps the number of cells that brought the two means closest at both
# corners. The first cell may gain little or nothing, because it also
# relieves the port's driver of the wire to the root. The cell next to the
# port is then sized for the last few picoseconds.
proc vrd::match_tree {clock core_sinks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sinks [vrd::clock_sinks $clock]
  if {![llength $sinks]} {
    utl::error FLW 971 "No register of $clock has a clock pin to match."
  }
  set port [$block findBTerm $clock]
  set root_net [[$port getNet] getName]
  set location [list [expr {double([[$port getBBox] xCenter]) / $dbu}] \
    [expr {double([[$port getBBox] yMax]) / $dbu + 1.0}]]
  set delay_cell $::env(VRD_MATCH_CELL)
  set gap [vrd::tree_gap $clock $core_sinks $sinks]
  set gaps [list $gap]
  set delays {}
  while {[llength $delays] < $::env(VRD_MATCH_MAX) && [lindex $gap 0] > 0} {
    set delay [insert_buffer -net $root_net -buffer_cell $delay_cell -buffer_name ${clock}_delay \
      -net_name ${clock}_delay -location $location]
    if {$delay eq ""} {
      utl::error FLW 970 "No delay cell was inserted on $root_net."
    }
    lappend delays $delay
    set gap [vrd::tree_gap $clock $core_sinks $sinks]
    lappend gaps $gap
  }
  set best 0
  for {set count 1} {$count < [llength $gaps]} {incr count} {
    if {[vrd::worse_gap [lindex $gaps $count]] < [vrd::worse_gap [lindex $gaps $best]]} {
      set best $count
    }
  }
  while {[llength $delays] > $best} {
    remove_buffers [lindex $delays end]
    set delays [lrange $delays 0 end-1]
  }
  set gap [vrd::tree_gap $clock $core_sinks $sinks]
  if {[llength $delays] > 0} {
    set trim [lindex $delays end]
    set best_cell $delay_cell
    set best_gap $gap
    foreach cell $::env(VRD_MATCH_TRIM_CELLS) {
      replace_cell $trim $cell
      set trial [vrd::tree_gap $clock $core_sinks $sinks]
      if {[vrd::worse_gap $trial] < [vrd::worse_gap $best_gap]} {
        set best_cell $cell
        set best_gap $trial
      }
    }
    replace_cell $trim $best_cell
    set gap [vrd::tree_gap $clock $core_sinks $sinks]
    puts "Clock tree: the $clock delay cell next to the port is $best_cell"
  }
  foreach delay $delays {
    set_dont_touch $delay
  }
  lassign $gap late early
  puts [format "Clock tree: %d cells at the %s root leave its mean %.1f ps (slow) and %.1f ps (fast)\
    from the core mean" [llength $delays] $clock [expr {-$late}] [expr {-$early}]]
}

# Match the ctrl and TCK trees to the core tree
# core and ctrl are timed as synchronous, and in scan shift all three
# clocks come aligned from the tester, but the ctrl and TCK trees drive a
# few dozen registers each and are far shallower than the core tree.
set core_sinks [vrd::clock_sinks core_clk]
if {![llength $core_sinks]} {
  utl::error FLW 972 "No register of core_clk has a clock pin."
}
puts "Clock tree: [llength $core_sinks] core_clk registers"
foreach clock $::env(VRD_MATCHED_CLOCKS) {
  vrd::match_tree $clock $core_sinks
}

# Time the ports from the built tree: the constraints take the reference
# pins of the port budgets from the tree now, and the stage has dropped
# SDC_FILE, so the flow passes the file under a name of its own
set ::clock_tree_built 1
source $::env(VRD_SDC_FILE)
set_propagated_clock [all_clocks]

# Time the paths of the test modes in the same session
# Sign-off holds test_mode, scan_en and the BIST-active register by case
# analysis, one mode at a time. The flow frees all three, so that the
# repairs see the shift, capture and BIST paths beside the functional ones
# (hold into the memories from their collars, for one). The three change
# only between tests, so their own paths get no setup check here.
unset_case_analysis [get_ports {test_mode scan_en}]
unset_case_analysis $bist_active_output
set_false_path -setup -from [get_ports {test_mode scan_en}]
set_false_path -setup -from $bist_active_register

# Time hold on the TCK crossings too
# In scan shift the tester runs TCK aligned with the other clocks, and
# sign-off times hold between TCK and core_clk registers. The functional
# constraints drop those hold checks, so the flow puts them back for the
# repair.
unset_path_exceptions -hold -from [get_clocks tck] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks tck]

# Buffer the test control ports
# The placer's port buffers skip inputs under case analysis, and scan_en
# drives the clock gates' test enables beside its own buffer tree.
foreach name {test_mode scan_en} {
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  set masters [lsort -unique [lmap iterm $loads { [[$iterm getInst] getMaster] getName }]]
  if {[llength $loads] == 1 && $masters eq $::env(VRD_PORT_BUFFER)} {
    continue
  }
  set port [$block findBTerm $name]
  set location [list [expr {double([[$port getBBox] xCenter]) / $dbu}] \
    [expr {double([[$port getBBox] yMax]) / $dbu + 1.0}]]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(VRD_PORT_BUFFER) \
    -buffer_name ${name}_port -net_name ${name}_port -location $location]
  set_dont_touch $buffer
  puts "Ports: $name drives [llength $loads] loads through a port buffer"
}
estimate_parasitics -placement
vrd::timing_summary "Clock tree, before repair"

# Repair setup and hold at the slow and the fast corner
repair_timing_helper

# Legalize the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement
vrd::timing_summary "Clock tree, after repair"

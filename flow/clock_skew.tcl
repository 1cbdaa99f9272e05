# Clock skew between the trees

# The session loads one corner only, so that every arrival below belongs to it
set corner $::env(SKEW_CORNER)
puts "Clock skew ($corner): reading [file tail $::env(SKEW_DB)]"
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SKEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SKEW_DB)

# Read the constraints for their clocks, drivers and derates. Without the
# tree flag their port budgets stay on the ideal clocks, which changes no
# clock arrival and spares the search for reference pins.
source $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Take the parasitics as the stage has them: estimates on the placement
# with the tree's wires as M5, or extraction on a routed design
if {$::env(SKEW_PARASITICS) eq "extraction"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(SKEW_REPORT)]_$corner.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Arrival of a clock pin, midway between its early and its late arrival
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    utl::error FLW 980 "[get_full_name $pin] has no clock arrival."
  }
  return [expr {($early + $late) / 2.0}]
}

# Collect the rising-edge registers of each clock, without macros and
# clock gates, and the macros' clock pins on their own
set registers {}
set macro_pins {}
foreach clock {core_clk ctrl_clk tck} {
  set arrivals {}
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
      lappend arrivals [clock_arrival $pin]
    }
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 981 "No register of $clock has a clock arrival."
  }
  dict set registers $clock $arrivals
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend macro_pins [get_full_name $pin]
      }
    }
  }
}

# Report each tree's spread and the offset of its mean from the core mean
set report [open $::env(SKEW_REPORT) a]
proc emit {channel line} {
  puts $channel $line
  puts "Clock skew: $line"
}
set means {}
foreach clock {core_clk ctrl_clk tck} {
  set arrivals [dict get $registers $clock]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set means $clock $mean
  emit $report [format "%-4s %-20s %8d %10.1f %10.1f %10.1f" $corner $clock [llength $arrivals] $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
set core_mean [dict get $means core_clk]
foreach clock {ctrl_clk tck} {
  emit $report [format "%-4s %-20s %8s %10.1f" $corner "$clock minus core" "" \
    [expr {[dict get $means $clock] - $core_mean}]]
}

# Report each macro's clock pin against the core registers' mean
foreach name [lsort -dictionary $macro_pins] {
  emit $report [format "%-4s %-20s %8s %10.1f %s" $corner "macro minus core" "" \
    [expr {[clock_arrival [get_pins $name]] - $core_mean}] $name]
}
close $report

# Hold slack by path class

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VRD_HOLD_DB) 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(VRD_HOLD_WIRES) eq "extracted"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
} else {
  estimate_parasitics -global_routing
}
set limit $::env(VRD_HOLD_LIMIT)

# Collect the endpoints under the limit at the fast corner, worst path each
proc vrd_hold_endpoints {args} {
  set lines [split [sta::redirect_string_begin; report_checks -path_delay min -corner fast \
    -group_path_count 1000000 -endpoint_path_count 1 -format end -slack_max $::limit -digits 2 {*}$args; \
    sta::redirect_string_end] \n]
  set found {}
  foreach line $lines {
    if {[regexp {^(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack]} {
      dict set found $pin $slack
    }
  }
  return $found
}

# Sort them into port paths, scan shift and internal paths
set ports [vrd_hold_endpoints -from [all_inputs]]
set every [vrd_hold_endpoints]
set classes [dict create port {} shift {} internal {}]
dict for {pin slack} $every {
  if {[dict exists $ports $pin]} {
    set class port
  } elseif {[string match */SI $pin]} {
    set class shift
  } else {
    set class internal
  }
  dict set classes $class [dict merge [dict get $classes $class] [dict create $pin $slack]]
}
dict for {pin slack} $ports {
  if {![dict exists $every $pin]} {
    dict set classes port [dict merge [dict get $classes port] [dict create $pin $slack]]
  }
}

# Report each class
foreach class {port shift internal} {
  set slacks [lsort -real [dict values [dict get $classes $class]]]
  set worst [expr {[llength $slacks] ? [format %.1f [lindex $slacks 0]] : "none"}]
  set counts {}
  foreach bound {10 11 13 15 17} {
    lappend counts "under $bound ps: [llength [lmap s $slacks {expr {$s < $bound ? $s : [continue]}}]]"
  }
  puts "Hold classes ($::env(VRD_HOLD_WIRES)): $class worst $worst ps, [join $counts {, }]"
}

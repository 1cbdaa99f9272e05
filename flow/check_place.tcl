# Placement gate

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] geometry.tcl]

set mode $::env(CHECK_MODE)
set failures {}
proc vrd::fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# Read the placed design and the mode's own constraints
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Catch constraints that match nothing
puts "Check ($mode): reading $::env(CHECK_SDC)"
utl::redirectStringBegin
set read_failed [catch {read_sdc $::env(CHECK_SDC)} read_error]
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
if {$read_failed} {
  vrd::fail "constraints could not be read: $read_error"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|does nothing|matches nothing|no objects} $line]} {
    vrd::fail "constraint matches nothing: [string trim $line]"
  }
}
estimate_parasitics -placement

# Catch unconstrained endpoints
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::redirectStringEnd]
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_log -> unconstrained
if {$unconstrained > 0} {
  puts [join [lrange [split $setup_log "\n"] 0 40] "\n"]
  vrd::fail "$unconstrained unconstrained endpoints"
}
puts "Check ($mode): $unconstrained unconstrained endpoints"

# Report placed timing at the slow corner
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
report_checks -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $::env(REPORTS_DIR)/3_3_place_timing_$mode.rpt
puts "Check ($mode): setup WNS [format %.1f [expr {min($wns, 0.0)}]] ps, TNS [format %.1f $tns] ps,\
  worst slack [format %.1f $wns] ps"

# Macros: fixed, inside the core, on the manufacturing grid, clear of each
# other and of the keep-out, in an orientation their master allows
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
lassign [vrd::core_box] core_llx core_lly core_urx core_ury
lassign [vrd::keepout_box] keepout_llx keepout_lly keepout_urx keepout_ury
set macros {}
foreach inst [$block getInsts] {
  if {![vrd::is_macro $inst]} {
    continue
  }
  set name [$inst getName]
  set master [$inst getMaster]
  lassign [vrd::inst_box $inst] llx lly urx ury
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    vrd::fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {$llx < $core_llx - 1e-6 || $lly < $core_lly - 1e-6 || $urx > $core_urx + 1e-6 || $ury > $core_ury + 1e-6} {
    vrd::fail "macro $name lies outside the core"
  }
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
    vrd::fail "macro $name is off the manufacturing grid"
  }
  if {$urx > $keepout_llx && $ury > $keepout_lly} {
    vrd::fail "macro $name lies in the keep-out"
  }
  set orient [$inst getOrient]
  set allowed R0
  if {[$master getSymmetryX]} {
    lappend allowed MX
  }
  if {[$master getSymmetryY]} {
    lappend allowed MY
  }
  if {[$master getSymmetryX] && [$master getSymmetryY]} {
    lappend allowed R180
  }
  if {$orient ni $allowed} {
    vrd::fail "macro $name has orientation $orient, its master allows $allowed"
  }
  foreach other $macros {
    lassign $other other_name other_llx other_lly other_urx other_ury
    if {$llx < $other_urx - 1e-6 && $other_llx < $urx - 1e-6 && $lly < $other_ury - 1e-6 && $other_lly < $ury - 1e-6} {
      vrd::fail "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $llx $lly $urx $ury]
}
puts "Check ($mode): [llength $macros] macros checked"

# Supplies: every supply pin on a net of its kind, every grid connected
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 20} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 0} {
  vrd::fail "$open_pins supply pins unconnected"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    vrd::fail "supply net $net_name: $message"
  }
}
puts "Check ($mode): $open_pins supply pins unconnected"

# Report the Vt mix, since placement resizes
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $master] && ![string match {TAPCELL*} $master]} {
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
}
puts "Check ($mode): SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]% of $cells cells"

# Estimate the static drop from the bumps on a legalized copy; the figure
# uses the libraries' own macro power and default activity, so it only
# tracks the grid from run to run
if {$mode eq "func"} {
  source [file join [file dirname [info script]] layer_rc.tcl]
  detailed_placement
  foreach net_name {VDD VSS} {
    set sources [file rootname $::env(POWER_SOURCES_FILE)]_$net_name.vsrc
    utl::redirectStringBegin
    set failed [catch {analyze_power_grid -net $net_name -vsrc $sources} message]
    set log [utl::redirectStringEnd]
    if {$failed || ![regexp {Percentage drop\s*:\s*([0-9.]+)} $log -> drop]} {
      vrd::fail "drop estimate on $net_name did not run: $message"
    } else {
      puts "Check ($mode): estimated static drop on $net_name [format %.2f $drop]%"
    }
  }
}

if {[llength $failures] > 0} {
  utl::error FLW 950 "Placement gate ($mode): [llength $failures] failures."
}
puts "Check ($mode): passed"

# Threshold voltage recovery

namespace eval vrd {}

# Move logic cells from SLVT and LVT to the next higher threshold where the worst setup path
# through them keeps the floor (ps) at the slow corner. Swaps keep the footprint,
# so the routes stay. Clock-tree cells, clock gates, port buffers and spares keep theirs.
proc vrd::recover_vt {floor} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set next {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}

  # Collect the candidates with their worst setup slack
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(SL|L)$} $master] || [string match ICG* $master]
        || [regexp {^(clkbuf|clkload|ctrl_clk_delay|tck_delay|spare|scan_|test_mode_port|input|output)} $name]
        || [$inst isDoNotTouch]} {
      continue
    }
    set slack [vrd::instance_setup_slack $name]
    if {$slack ne "" && $slack > $floor} {
      lappend candidates [list $name $slack]
    }
  }
  puts "Threshold recovery: [llength $candidates] SLVT and LVT cells with setup slack over $floor ps"

  # Swap the cells with the most slack first, and take back a swap that leaves less than the floor
  set swapped 0
  set kept 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    set name [lindex $candidate 0]
    set inst [$block findInst $name]
    set old [[$inst getMaster] getName]
    set target [$db findMaster [string map $next $old]]
    if {$target eq "NULL" || $target eq ""} {
      continue
    }
    set old_cell [get_lib_cells */$old]
    replace_cell [get_cells $name] [get_lib_cells */[$target getName]]
    set slack [vrd::instance_setup_slack $name]
    if {$slack eq "" || $slack < $floor} {
      replace_cell [get_cells $name] $old_cell
      incr kept
    } else {
      incr swapped
    }
  }
  puts "Threshold recovery: $swapped cells moved up one threshold, $kept taken back"
}

# Worst setup slack in ps through an instance's output pins at the slow corner
proc vrd::instance_setup_slack {name} {
  set worst ""
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e29} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

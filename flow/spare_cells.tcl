# Spare cell groups

# Groups stand on a grid of VRD_SPARE_COLUMNS by VRD_SPARE_ROWS points over the
# core, each in one row as near its point as the macros, taps and keep-out
# allow. They are placed after global placement and fixed, so that repair and
# legalization work around them, and their flip-flops stay off the chains,
# which are stitched before.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Masters of one group, tie cells first
set tie_low [lindex $::env(VRD_SPARE_TIE_LOW) 0]
set tie_high [lindex $::env(VRD_SPARE_TIE_HIGH) 0]
set members [list $tie_low 1 $tie_high 1 {*}$::env(VRD_SPARE_GROUP)]
set group_width 0
foreach {name count} $members {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "Spare cells: no master $name"
  }
  incr group_width [expr {$count * [$master getWidth]}]
}

# Fixed cells and hard blockages, as x spans on each row
set ::spare_rows [$block getRows]
set ::spare_spans [dict create]
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set index 0
foreach row $::spare_rows {
  set box [$row getBBox]
  foreach obstacle $obstacles {
    lassign $obstacle llx lly urx ury
    if {$lly < [$box yMax] && $ury > [$box yMin] && $llx < [$box xMax] && $urx > [$box xMin]} {
      dict lappend ::spare_spans $index [list $llx $urx]
    }
  }
  incr index
}

# Nearest free stretch of a row to a point, snapped to the sites. The hook
# runs inside a procedure, so the rows and their spans are global.
proc spare_find_place {x y width} {
  set best {}
  set best_cost 1e30
  set index 0
  foreach row $::spare_rows {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($row_y - $y) >= $best_cost} {
      incr index
      continue
    }
    set site_width [[$row getSite] getWidth]
    set origin [$box xMin]
    set spans [lsort -integer -index 0 [expr {[dict exists $::spare_spans $index] ? [dict get $::spare_spans $index] : {}}]]
    set start $origin
    foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
      lassign $span span_llx span_urx
      set low [expr {$origin + (($start - $origin + $site_width - 1) / $site_width) * $site_width}]
      set high [expr {$origin + (($span_llx - $width - $origin) / $site_width) * $site_width}]
      if {$high >= $low} {
        set wanted [expr {$origin + (($x - $width / 2 - $origin) / $site_width) * $site_width}]
        set place [expr {min(max($wanted, $low), $high)}]
        set cost [expr {hypot($place + $width / 2.0 - $x, $row_y - $y)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $index $place]
        }
      }
      set start [expr {max($start, $span_urx)}]
    }
    incr index
  }
  return $best
}

# Place the groups, with every input tied low and every output left open
set core [$block getCoreArea]
set columns $::env(VRD_SPARE_COLUMNS)
set grid_rows $::env(VRD_SPARE_ROWS)
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $grid_rows}]
set groups 0
set cells 0
set flops 0
set report [open $::env(REPORTS_DIR)/3_3_spare_cells.rpt w]
puts $report [format "%-10s %10s %10s %10s %10s" group "point x" "point y" "x um" "y um"]
for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row_index + 0.5) * $pitch_y)}]

    # Skip a point in the keep-out, which holds no cell
    set in_blockage 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set in_blockage 1
      }
    }
    if {$in_blockage} {
      puts "Spare cells: point ([expr {double($x) / $dbu}] [expr {double($y) / $dbu}]) lies in a blockage, no group"
      continue
    }

    set place [spare_find_place $x $y $group_width]
    if {$place eq ""} {
      error "Spare cells: no free row near ([expr {double($x) / $dbu}] [expr {double($y) / $dbu}])"
    }
    lassign $place index left
    set row [lindex $::spare_rows $index]
    set row_box [$row getBBox]
    set name [format "spare_g%02d" $groups]
    set tie_net [odb::dbNet_create $block ${name}_tie_lo]
    $tie_net setSigType SIGNAL
    set cursor $left
    foreach {master_name count} $members {
      set master [$db findMaster $master_name]
      set kind [string tolower [lindex [split $master_name _] 0]]
      for {set number 0} {$number < $count} {incr number} {
        set inst [odb::dbInst_create $block $master ${name}_${kind}_$number]
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor [$row_box yMin]
        $inst setPlacementStatus FIRM
        incr cursor [$master getWidth]
        incr cells
        set is_flop [$master isSequential]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {$master_name eq $tie_low && [$mterm getIoType] eq "OUTPUT"} {
            $iterm connect $tie_net
          } elseif {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $tie_net
          }
        }
        # A fixed flop that the tree builder must not touch stops it, so only
        # the gates and ties are marked
        if {$is_flop} {
          incr flops
        } else {
          $inst setDoNotTouch 1
        }
      }
    }
    $tie_net setDoNotTouch 1
    dict lappend ::spare_spans $index [list $left $cursor]
    puts $report [format "%-10s %10.3f %10.3f %10.3f %10.3f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [expr {double($left) / $dbu}] [expr {double([$row_box yMin]) / $dbu}]]
    incr groups
  }
}
close $report
global_connect

# Every spare cell on both supplies
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "Spare cells: [$inst getName] pin [[$iterm getMTerm] getName] has no supply"
    }
  }
}
puts "Spare cells: $groups groups of [expr {$cells / max($groups, 1)}] cells, $cells cells with $flops flip-flops,\
  [format %.3f [expr {double($group_width) / $dbu}]] um wide each"

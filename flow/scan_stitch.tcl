# Scan chains by location

source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(VRD_SCAN_CHAINS)

proc vrd::driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc vrd::clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [vrd::driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        lappend inputs $iterm
      }
    }
    set next ""
    foreach iterm $inputs {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set next $iterm
      }
    }
    if {$next eq "" && [llength $inputs] == 1} {
      set next [lindex $inputs 0]
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc vrd::center {inst} {
  lassign [vrd::inst_box $inst] llx lly urx ury
  return [list [expr {($llx + $urx) / 2.0}] [expr {($lly + $ury) / 2.0}]]
}

# First stage of a synchronizer: a flop of a synchronizer instance whose
# data comes from outside that instance
proc vrd::sync_first_stage {inst} {
  set name [vrd::plain [$inst getName]]
  if {![regexp "^(.*$::env(VRD_SYNC_PATTERN))" $name -> prefix]} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  set driver [vrd::driver $net]
  if {$driver eq ""} {
    return 1
  }
  set source [vrd::plain [[$driver getInst] getName]]
  return [expr {[string first $prefix $source] != 0}]
}

# Order a group as a U: up the west half, down the east half, so that the
# chain starts and ends near the south edge where its ports are
proc vrd::u_order {flops} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $west $east]
}

proc vrd::new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc vrd::new_cell {master_name name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc vrd::output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [vrd::new_net "[vrd::plain [$inst getName]]__$pin"]
    $iterm connect $net
  }
  return $net
}

# Collect the scan flops with their clocks and places
set flops {}
set clock_cache [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 940 "Scan flop [$inst getName] has no clock."
  }
  set key [$clock_net getName]
  if {![dict exists $clock_cache $key]} {
    dict set clock_cache $key [vrd::clock_port $clock_net]
  }
  set clock [dict get $clock_cache $key]
  if {$clock eq ""} {
    utl::error FLW 941 "No clock port found behind scan flop [$inst getName]."
  }
  lassign [vrd::center $inst] x y
  dict lappend flops $clock [list $inst $x $y]
}

# Chain lengths, balanced to within one flop
set total 0
foreach clock [dict keys $flops] {
  incr total [llength [dict get $flops $clock]]
}
set lengths {}
for {set i 0} {$i < $chain_count} {incr i} {
  lappend lengths [expr {$total / $chain_count + ($i < $total % $chain_count ? 1 : 0)}]
}

# Fill the chains clock by clock, the largest clock first, so that only
# the chains at a boundary between clocks need a lockup latch
set counts {}
foreach clock [dict keys $flops] {
  lappend counts [list $clock [llength [dict get $flops $clock]]]
}
set clocks [lmap entry [lsort -integer -decreasing -index 1 $counts] {lindex $entry 0}]
set slices {}
set chain 0
set room [lindex $lengths 0]
foreach clock $clocks {
  set remaining [llength [dict get $flops $clock]]
  set sizes {}
  while {$remaining > 0} {
    if {$room == 0} {
      incr chain
      set room [lindex $lengths $chain]
    }
    set take [expr {min($room, $remaining)}]
    lappend sizes [list $chain $take]
    incr remaining -$take
    incr room -$take
  }

  # Cut the clock's flops into vertical stripes of those sizes, west to east
  set by_x [lsort -real -index 1 [dict get $flops $clock]]
  set start 0
  foreach size $sizes {
    lassign $size chain_index take
    set group [lrange $by_x $start [expr {$start + $take - 1}]]
    incr start $take
    dict lappend slices $chain_index [list $clock [vrd::u_order $group]]
  }
}

# Keep synchronizer first stages off the chain ends
set chains {}
for {set i 0} {$i < $chain_count} {incr i} {
  set chain_slices [dict get $slices $i]

  # Split the largest clock's stripe around the others in a mixed chain, so that the chain
  # starts and ends on that clock, against which scan_in and scan_out are constrained
  if {[llength $chain_slices] > 1 && [lindex $chain_slices 0 0] eq [lindex $clocks 0]} {
    lassign [lindex $chain_slices 0] clock group
    set half [expr {[llength $group] / 2}]
    set chain_slices [concat [list [list $clock [lrange $group 0 [expr {$half - 1}]]]] \
      [lrange $chain_slices 1 end] [list [list $clock [lrange $group $half end]]]]
  }

  set elements {}
  foreach slice $chain_slices {
    lassign $slice clock group
    foreach entry $group {
      lappend elements [list [lindex $entry 0] $clock]
    }
  }
  # A clock's stretch that ends on a first stage would feed the lockup latch from it, so the
  # nearest other flop of that clock takes the stretch's end
  for {set end 0} {$end < [llength $elements] - 1} {incr end} {
    lassign [lindex $elements $end] inst clock
    if {[lindex $elements [expr {$end + 1}] 1] eq $clock || ![vrd::sync_first_stage $inst]} {
      continue
    }
    for {set k $end} {$k > 0 && [lindex $elements $k 1] eq $clock
        && [vrd::sync_first_stage [lindex $elements $k 0]]} {incr k -1} {}
    if {[lindex $elements $k 1] ne $clock || [vrd::sync_first_stage [lindex $elements $k 0]]} {
      utl::error FLW 943 "Chain $i: the $clock flops before [vrd::plain [$inst getName]] are all synchronizer first stages."
    }
    set moved [lindex $elements $k]
    set elements [linsert [lreplace $elements $k $k] $end $moved]
    puts "Scan: chain $i leaves $clock on [vrd::plain [[lindex $moved 0] getName]] instead of a synchronizer first stage"
  }

  set last [expr {[llength $elements] - 1}]
  for {set k $last} {$k > 0 && [vrd::sync_first_stage [lindex $elements $k 0]]} {incr k -1} {}
  if {$k != $last} {
    set moved [lindex $elements $k]
    set elements [lreplace $elements $k $k]
    lappend elements $moved
    puts "Scan: chain $i ends on [vrd::plain [[lindex $moved 0] getName]] instead of a synchronizer first stage"
  }
  lappend chains $elements
}

# Stitch: scan_in[i], the flops with a lockup latch at each change of
# clock, then a buffer to scan_out[i]
set lockup_count 0
set buffers {}
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "chain\tposition\tinstance\tcell\tclock\tinverting"
set summary_file [open $::env(SCAN_SUMMARY_FILE) w]
puts $summary_file "chain\tscan_in\tscan_out\tflops\tlockup_latches\tclocks\tinversions\tscan_out_polarity"
for {set i 0} {$i < $chain_count} {incr i} {
  set elements [lindex $chains $i]
  set scan_in [$block findBTerm "scan_in\[$i\]"]
  set scan_out [$block findBTerm "scan_out\[$i\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 942 "Port scan_in\[$i\] or scan_out\[$i\] is missing."
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [vrd::new_net "scan_in_$i"]
    $scan_in connect $net
  }

  set previous_clock ""
  set previous_inst ""
  set position 0
  set lockups 0
  set chain_clocks {}
  foreach element $elements {
    lassign $element inst clock
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      lassign [vrd::center $previous_inst] x y
      set latch [vrd::new_cell $vrd::lockup_latch "scan_lockup_${i}_$lockups" $x $y]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set net [vrd::output_net $latch Q]
      incr position
      puts $chain_file "$i\t$position\t[$latch getName]\t$vrd::lockup_latch\t$previous_clock\t0"
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [vrd::output_net $inst QN]
    incr position
    puts $chain_file "$i\t$position\t[vrd::plain [$inst getName]]\t[[$inst getMaster] getName]\t$clock\t1"
    if {$clock ni $chain_clocks} {
      lappend chain_clocks $clock
    }
    set previous_clock $clock
    set previous_inst $inst
  }

  # Free scan_out from its tie cell and drive it from the chain
  set out_net [$scan_out getNet]
  if {$out_net eq "NULL"} {
    set out_net [vrd::new_net "scan_out_$i"]
    $scan_out connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      $iterm disconnect
      odb::dbInst_destroy $tie
    }
  }
  lassign [vrd::center $previous_inst] x y
  set buffer [vrd::new_cell $vrd::scan_buffer "scan_out_buffer_$i" $x $y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  lappend buffers $buffer
  incr lockup_count $lockups

  set flop_count [expr {[llength $elements]}]
  set polarity [expr {$flop_count % 2 ? "inverted" : "true"}]
  puts $summary_file "$i\tscan_in\[$i\]\tscan_out\[$i\]\t$flop_count\t$lockups\t[join $chain_clocks ,]\t$flop_count\t$polarity"
  puts "Scan: chain $i, $flop_count flops, $lockups lockup latches, clocks [join $chain_clocks ,], scan_out $polarity"
}
close $chain_file
close $summary_file

# Scan enable tree: leaf buffers over runs of chain neighbours, branch
# buffers over runs of leaves, and one root at the port
set scan_enable [[$block findBTerm scan_en] getNet]
set enables {}
foreach elements $chains {
  foreach element $elements {
    lappend enables [[lindex $element 0] findITerm SE]
  }
}
proc vrd::drive_groups {loads fanout prefix} {
  set drivers {}
  for {set start 0} {$start < [llength $loads]} {incr start $fanout} {
    set group [lrange $loads $start [expr {$start + $fanout - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group {
      lassign [vrd::center [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set index [llength $drivers]
    set buffer [vrd::new_cell $vrd::scan_buffer "${prefix}_$index" \
      [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set net [vrd::new_net "${prefix}_net_$index"]
    [$buffer findITerm Y] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    lappend drivers [$buffer findITerm A]
  }
  return $drivers
}
set leaves [vrd::drive_groups $enables $vrd::scan_enable_fanout scan_enable_leaf]
set branches [vrd::drive_groups $leaves $vrd::scan_branch_fanout scan_enable_branch]
set roots [vrd::drive_groups $branches [llength $branches] scan_enable_root]
foreach iterm $roots {
  $iterm connect $scan_enable
}
puts "Scan: scan_en drives [llength $enables] scan enables through [llength $leaves] leaf,\
  [llength $branches] branch and [llength $roots] root buffers"

# Keep the hand-built buffers through placement, which removes buffers
foreach inst [$block getInsts] {
  if {[regexp {^scan_(enable|out_buffer)} [$inst getName]]} {
    lappend buffers $inst
  }
}
foreach buffer [lsort -unique $buffers] {
  set_dont_touch [get_cells [$buffer getName]]
}

global_connect
puts "Scan: $total flops in $chain_count chains of [lindex $lengths end] to [lindex $lengths 0], $lockup_count lockup latches"
puts "Scan: chains written to $::env(SCAN_CHAIN_FILE)"

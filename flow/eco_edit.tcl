# Release 1.1 netlist edit on spare cells

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

namespace eval eco {}

proc eco::say {line} {
  global report
  puts $line
  puts $report $line
}

# Pin moves, grouped by change
# Each row: instance, pin, the net it joins, the net it leaves. A spare's output
# leaves no net, since every spare output is open in release 1.0.
set changes {
  "IRQ_STATUS.FRAME_DONE for good frames only" {
    spare_g07_invx2_0   A   u_regs._0288_           spare_g07_tie_lo
    spare_g07_invx2_0   Y   eco_frame_not_failed    {}
    spare_g07_ao21x1_0  A1  u_regs._0286_           spare_g07_tie_lo
    spare_g07_ao21x1_0  A2  u_regs._0100_           spare_g07_tie_lo
    spare_g07_ao21x1_0  B   eco_frame_not_failed    spare_g07_tie_lo
    spare_g07_ao21x1_0  Y   eco_frame_done_allowed  {}
    spare_g07_oa21x2_0  A1  eco_frame_done_allowed  spare_g07_tie_lo
    spare_g07_oa21x2_0  A2  eco_frame_done_allowed  spare_g07_tie_lo
    spare_g07_oa21x2_0  B   u_regs._0287_           spare_g07_tie_lo
    spare_g07_oa21x2_0  Y   eco_irq_status0_next    {}
    hold8206            A   eco_irq_status0_next    u_regs._0287_
  }
  "ID bit 0 reads 0" {
    spare_g07_invx2_1   A   u_regs._0104_           spare_g07_tie_lo
    spare_g07_invx2_1   Y   eco_read0_other_n       {}
    spare_g07_nor2x1_0  A   eco_read0_other_n       spare_g07_tie_lo
    spare_g07_nor2x1_0  B   u_regs._0102_           spare_g07_tie_lo
    spare_g07_nor2x1_0  Y   eco_read0_other         {}
    u_regs._0416_       B   eco_read0_other         u_regs._0104_
  }
  "ID bit 1 reads 1" {
    spare_g07_ao21x1_1  A1  u_regs._0102_           spare_g07_tie_lo
    spare_g07_ao21x1_1  A2  u_regs._0102_           spare_g07_tie_lo
    spare_g07_ao21x1_1  B   u_regs._0111_           spare_g07_tie_lo
    spare_g07_ao21x1_1  Y   eco_read1_with_id       {}
    u_regs._0425_       C   eco_read1_with_id       u_regs._0111_
  }
  "IDCODE bit 28 captures 0" {
    spare_g07_invx2_2   A   u_tap._172_             spare_g07_tie_lo
    spare_g07_invx2_2   Y   eco_idcode28_n          {}
    spare_g07_nor2x1_1  A   eco_idcode28_n          spare_g07_tie_lo
    spare_g07_nor2x1_1  B   u_tap._109_             spare_g07_tie_lo
    spare_g07_nor2x1_1  Y   eco_idcode28            {}
    {u_tap.dr_shift[28]$_DFFE_PP_}  D  eco_idcode28  u_tap._172_
  }
  "IDCODE bit 29 captures 1" {
    spare_g07_ao22x1_0  A1  u_tap._109_             spare_g07_tie_lo
    spare_g07_ao22x1_0  A2  u_tap._109_             spare_g07_tie_lo
    spare_g07_ao22x1_0  B1  u_tap._174_             spare_g07_tie_lo
    spare_g07_ao22x1_0  B2  u_tap._174_             spare_g07_tie_lo
    spare_g07_ao22x1_0  Y   eco_idcode29            {}
    {u_tap.dr_shift[29]$_DFFE_PP_}  D  eco_idcode29  u_tap._174_
  }
}

# Check every pin against the base before changing any
set used_cells {}
set used_nets {}
foreach {change rows} $changes {
  foreach {name pin to from} $rows {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 980 "ECO: no instance $name in the base."
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 981 "ECO: $name has no pin $pin."
    }
    set net [$iterm getNet]
    set now [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$now ne $from} {
      utl::error FLW 982 "ECO: $name/$pin is on '$now' in the base, expected '$from'."
    }
    if {[string match spare_* $name]} {
      lappend used_cells $name
    }
    lappend used_nets $to
    if {$from ne ""} {
      lappend used_nets $from
    }
  }
}
set used_cells [lsort -unique $used_cells]
set used_nets [lsort -unique $used_nets]

# Clear dont_touch on the spares and nets that the edit uses
# Spare gates, ties and tie nets carry dont_touch, and a pin of a dont_touch
# instance can't be disconnected.
eco::say "Spare cells used: [llength $used_cells]"
foreach name $used_cells {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    utl::error FLW 983 "ECO: spare $name is [$inst getPlacementStatus], expected FIRM."
  }
  eco::say "  $name [[$inst getMaster] getName] dont_touch [$inst isDoNotTouch] -> 0"
  $inst setDoNotTouch 0
}
eco::say "Nets used: [llength $used_nets]"
foreach name $used_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    eco::say "  $name new"
    continue
  }
  eco::say "  $name dont_touch [$net isDoNotTouch] -> 0"
  $net setDoNotTouch 0
}

# Move the pins
foreach {change rows} $changes {
  eco::say "Change: $change"
  foreach {name pin to from} $rows {
    set iterm [[$block findInst $name] findITerm $pin]
    if {$from ne ""} {
      $iterm disconnect
      eco::say "  disconnect $name/$pin from $from"
    }
    set net [$block findNet $to]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $to]
      $net setSigType SIGNAL
    }
    $iterm connect $net
    eco::say "  connect    $name/$pin to $to"
  }
}

# Report each used net's pins and span
eco::say "Nets after the edit:"
foreach name $used_nets {
  set net [$block findNet $name]
  set pins {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  eco::say [format "  %-26s %2d pins, half-perimeter %5.1f um: %s" $name [llength $pins] $span \
    [expr {[llength $pins] > 6 ? "[join [lrange $pins 0 5] { }] ..." : [join $pins { }]}]]
}
close $report

write_db $::env(ECO_EDIT_ODB)
write_def $::env(ECO_EDIT_DEF)
write_verilog $::env(ECO_EDIT_VERILOG)
set list [open $::env(ECO_USED_SPARES) w]
puts $list [join $used_cells \n]
close $list
set list [open $::env(ECO_USED_NETS) w]
puts $list [join $used_nets \n]
close $list

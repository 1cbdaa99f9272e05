# Scan flop swap

source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable_net
}

# Collect the flops first, since the swap changes the instance list
set swaps {}
set nonscan {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set reason [vrd::nonscan_reason $master]
  if {$reason ne ""} {
    lappend nonscan [list [vrd::plain [$inst getName]] [$master getName] $reason]
    continue
  }
  set twin [vrd::scan_twin [$master getName]]
  if {$twin ne ""} {
    lappend swaps [list $inst [$db findMaster $twin]]
  }
}

# Replace each flop by its twin under the same name. The twin has two more
# pins, so the master cannot be swapped in place.
set inverter_master [$db findMaster INVx1_ASAP7_75t_L]
set inverted 0
foreach swap $swaps {
  lassign $swap old twin
  set name [$old getName]
  set scan_flop [odb::dbInst_create $block $twin "${name}__scan"]
  set q_net NULL
  foreach iterm [$old getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {$pin eq "Q"} {
      set q_net $net
      continue
    }
    [$scan_flop findITerm $pin] connect $net
  }
  odb::dbInst_destroy $old
  $scan_flop rename $name
  [$scan_flop findITerm SE] connect $scan_enable_net

  # Restore the polarity of a flop that had a true output
  if {$q_net ne "NULL"} {
    set qn_net [odb::dbNet_create $block "${name}__qn"]
    [$scan_flop findITerm QN] connect $qn_net
    set inverter [odb::dbInst_create $block $inverter_master "${name}__q"]
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect $q_net
    incr inverted
  }
}

puts "Scan: [llength $swaps] flops swapped for scan twins, $inverted of them with an output inverter"
puts "Scan: [llength $nonscan] flops kept out of scan"
set report [open $::env(REPORTS_DIR)/nonscan_flops.rpt w]
foreach entry $nonscan {
  lassign $entry name master reason
  puts "Scan:   $name ($master): $reason"
  puts $report "$name\t$master\t$reason"
}
close $report

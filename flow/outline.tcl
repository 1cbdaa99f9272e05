# Outline from the netlist

source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# Find the row site
set site ""
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL" && $found ne ""} {
    set site $found
    break
  }
}
if {$site eq ""} {
  utl::error FLW 901 "Site $::env(PLACE_SITE) not found."
}
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Remove dead logic first, as the stock step does after this hook
eliminate_dead_logic

# Sum the areas, each flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
set inverter [$db findMaster INVx1_ASAP7_75t_L]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [vrd::master_area $master]}]
    continue
  }
  set twin_name [vrd::scan_twin [$master getName]]
  if {$twin_name ne ""} {
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL" || $twin eq ""} {
      utl::error FLW 902 "Scan twin $twin_name of [$master getName] is not in the libraries."
    }
    set cell_area [expr {$cell_area + [vrd::master_area $twin]}]
    if {[string match DFFHQx4* [$master getName]]} {
      set cell_area [expr {$cell_area + [vrd::master_area $inverter]}]
    }
    incr scan_flops
  } else {
    set cell_area [expr {$cell_area + [vrd::master_area $master]}]
  }
}

# Add the scan enable tree and the scan-out buffers
set buffer_area [vrd::master_area [$db findMaster $vrd::scan_buffer]]
set leaves [expr {int(ceil(double($scan_flops) / $vrd::scan_enable_fanout))}]
set branches [expr {int(ceil(double($leaves) / $vrd::scan_branch_fanout))}]
set scan_buffers [expr {$leaves + $branches + 1 + $::env(VRD_SCAN_CHAINS)}]
set cell_area [expr {$cell_area + $scan_buffers * $buffer_area}]

# Size the core: utilization counts the keep-out as lost area
set utilization [expr {$::env(VRD_UTILIZATION) / 100.0}]
set ratio $::env(VRD_ASPECT_RATIO)
set fixed_keepout [expr {[info exists ::env(VRD_KEEPOUT_SIZE)] && $::env(VRD_KEEPOUT_SIZE) ne ""}]
if {$fixed_keepout} {
  lassign $::env(VRD_KEEPOUT_SIZE) keepout_size_x keepout_size_y
  set core_area [expr {($cell_area + $macro_area) / $utilization + $keepout_size_x * $keepout_size_y}]
} else {
  set keepout_share [expr {$::env(VRD_KEEPOUT_WIDTH) * $::env(VRD_KEEPOUT_HEIGHT)}]
  set core_area [expr {($cell_area + $macro_area) / $utilization / (1.0 - $keepout_share)}]
}
set width [expr {sqrt($core_area / $ratio)}]
set sites [expr {round($width / $site_width)}]
set width [format %.3f [expr {$sites * $site_width}]]
set rows [expr {round($ratio * $width / $row_height)}]
set height [format %.3f [expr {$rows * $row_height}]]
set derived "$width x $height"

# Take the outline fixed at RTL freeze, on the site and row grid
if {[info exists ::env(VRD_CORE_WIDTH)] && $::env(VRD_CORE_WIDTH) ne ""} {
  set width $::env(VRD_CORE_WIDTH)
  set height $::env(VRD_CORE_HEIGHT)
  if {abs($width / $site_width - round($width / $site_width)) > 1e-6
      || abs($height / $row_height - round($height / $row_height)) > 1e-6} {
    utl::error FLW 904 "Fixed core $width x $height um is off the site and row grid."
  }
}

# Keep-out snapped as the floorplan hook will draw it
if {$fixed_keepout} {
  set keepout_width [expr {$width - floor(($width - $keepout_size_x) / $site_width + 1e-6) * $site_width}]
  set keepout_height [expr {$height - floor(($height - $keepout_size_y) / $row_height + 1e-6) * $row_height}]
} else {
  set keepout_width [expr {$width - floor((1.0 - $::env(VRD_KEEPOUT_WIDTH)) * $width / $site_width + 1e-6) * $site_width}]
  set keepout_height [expr {$height - floor((1.0 - $::env(VRD_KEEPOUT_HEIGHT)) * $height / $row_height + 1e-6) * $row_height}]
}
set free_area [expr {$width * $height - $keepout_width * $keepout_height}]
set achieved [expr {100.0 * ($cell_area + $macro_area) / $free_area}]

# Set the die and the core for initialize_floorplan
set margin $::env(VRD_CORE_MARGIN)
set ::env(CORE_AREA) [list $margin $margin [format %.3f [expr {$margin + $width}]] [format %.3f [expr {$margin + $height}]]]
set ::env(DIE_AREA) [list 0 0 [format %.3f [expr {2 * $margin + $width}]] [format %.3f [expr {2 * $margin + $height}]]]
unset -nocomplain ::env(CORE_UTILIZATION)

# Report the outline
set lines [list \
  "scan flops (counted as scan twins)   $scan_flops" \
  "standard-cell area (um2)             [vrd::fmt $cell_area]" \
  "macro area (um2)                     [vrd::fmt $macro_area]" \
  "core from this netlist at target (um) $derived" \
  "core (um)                            [vrd::fmt $width] x [vrd::fmt $height]" \
  "keep-out in core (um)                [vrd::fmt $keepout_width] x [vrd::fmt $keepout_height]" \
  "die (um)                             [vrd::fmt [expr {2 * $margin + $width}]] x [vrd::fmt [expr {2 * $margin + $height}]]" \
  "utilization target (%)               $::env(VRD_UTILIZATION)" \
  "utilization of the outline (%)       [format %.2f $achieved]"]
set report [open $::env(REPORTS_DIR)/outline.rpt w]
foreach line $lines {
  puts "Outline: $line"
  puts $report $line
}
close $report

# First placement and scan stitching

# Place without timing when the stock step has skipped it. The pins are
# fixed at the floorplan, so the step sees nothing to do, but the chains
# need cell positions.
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  puts "Scan: first placement of $unplaced cells for chain ordering"
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

source [file join [file dirname [info script]] scan_stitch.tcl]

# Placed timing and guide removal

set report_file $::env(REPORTS_DIR)/3_3_place_timing.rpt
report_worst_slack -max -digits 1 > $report_file
report_tns -max -digits 1 >> $report_file
report_checks -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report_file
puts "Placed timing (func, ideal clocks): WNS [format %.1f [expr {min([sta::worst_slack -max], 0.0)}]] ps,\
  TNS [format %.1f [sta::total_negative_slack -max]] ps, worst slack [format %.1f [sta::worst_slack -max]] ps"

# Remove the placement regions: they guide global placement only, and
# legalization should not hold other cells out of them
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  puts "Region [$region getName] removed after global placement"
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] spare_cells.tcl]

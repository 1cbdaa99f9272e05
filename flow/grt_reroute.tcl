# Global routing again, once the repairs on the global routes are done
#
# The repairs after the first global route add buffers, about a thousand
# hold buffers on the compact derivative, and the incremental routes that
# follow each repair route only the nets that changed, around routes that
# stay where they are. On the derivative, a gcell in the bank channel then
# overflowed after repair, where the first route had none. This hook routes
# every net again with the same negotiation as the first route, so that the
# buffers' nets and the rest share the channels, and writes the guides that
# detailed routing takes from the database.

if {![info exists ::env(VRD_GRT_REROUTE)] || $::env(VRD_GRT_REROUTE) != 1} {
  utl::error FLW 981 "grt_reroute.tcl is the POST_GLOBAL_ROUTE_TCL hook, but VRD_GRT_REROUTE is not 1."
}

set report [file join $::env(REPORTS_DIR) congestion_rerouted.rpt]
puts "Global routing again after the repairs, every net, report [file tail $report]"
global_route -congestion_report_file $report {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
write_guides [file join $::env(RESULTS_DIR) route.guide]
puts [format "Global routing again: worst setup slack %.1f ps, worst hold slack %.1f ps on the new routes" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

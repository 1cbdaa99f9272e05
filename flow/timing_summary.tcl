# Timing summary of a stage

namespace eval vrd {}

# Print setup and hold WNS and TNS at every corner of the session
proc vrd::timing_summary {stage} {
  foreach corner $::env(CORNERS) {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "Timing (%s, %s): setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
      $stage $corner [expr {min($setup, 0.0)}] [total_negative_slack -max -corner $corner] \
      [expr {min($hold, 0.0)}] [total_negative_slack -min -corner $corner]]
    puts [format "Timing (%s, %s): worst setup slack %.1f ps, worst hold slack %.1f ps" $stage $corner $setup $hold]
  }
}

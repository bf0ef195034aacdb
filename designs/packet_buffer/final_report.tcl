# The stock report reads the SPEF once, which leaves the fast corner without parasitics. Each corner reads it here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  file copy -force $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR)/6_final.$corner.spef
}

set report [open $::env(REPORTS_DIR)/6_corners.rpt w]
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set slack [sta::worst_slack_corner [sta::find_corner $corner] $side]
    set total [sta::total_negative_slack_corner_cmd [sta::find_corner $corner] $side]
    puts $report [format "%s %s wns %.1f tns %.1f" $corner $side [sta::time_sta_ui $slack] [sta::time_sta_ui $total]]
  }
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/6_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/6_hold_paths.rpt

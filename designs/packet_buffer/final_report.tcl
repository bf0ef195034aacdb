# The stock report reads the SPEF once, which leaves the fast corner without parasitics. Each corner reads it here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  file copy -force $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR)/6_final.$corner.spef
}

set report [open $::env(REPORTS_DIR)/6_corners.rpt w]
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts $report [format "%s %s wns %.1f tns %.1f" $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
  }
}
close $report

foreach corner $::env(CORNERS) {
  report_checks -scenes $corner -path_delay max -format end -group_path_count 1 > $::env(REPORTS_DIR)/6_$corner.setup_groups.rpt
  report_checks -scenes $corner -path_delay min -format end -group_path_count 1 > $::env(REPORTS_DIR)/6_$corner.hold_groups.rpt
  report_checks -scenes $corner -path_delay max -group_path_count 3 -fields {slew cap fanout} > $::env(REPORTS_DIR)/6_$corner.setup_paths.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 3 -fields {slew cap fanout} > $::env(REPORTS_DIR)/6_$corner.hold_paths.rpt
}

# Worst slack and total negative slack at each corner, to the log and to a report.
proc report_corners {stage} {
  set report [open $::env(REPORTS_DIR)/${stage}_corners.rpt w]
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set line [format "Corners: %s %-4s setup WNS %7.3f TNS %9.3f, hold WNS %7.3f TNS %9.3f ns" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    puts $line
    puts $report $line
  }
  close $report
}

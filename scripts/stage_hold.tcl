# hold at the fast corner, appended to a stage's report
proc report_hold {stage} {
  set report [open $::report_dir/$stage.rpt a]
  puts $report [format "whs_ff_ns %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
  puts $report [format "ths_ff_ns %.3f" [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
  close $report
  puts [exec tail -2 $::report_dir/$stage.rpt]
}

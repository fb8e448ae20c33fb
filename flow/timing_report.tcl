# PLACEMENT TIMING
set report $::env(REPORTS_DIR)/3_place_timing.rpt
close [open $report w]
foreach corner {slow fast} {
  set channel [open $report a]
  puts $channel "Corner $corner"
  close $channel
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1 >> $report
}
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
puts [exec sed -n {1,/^tns/p} $report]

# Slack, skew and area at the end of a stage, on both corners, with the constraints read since the clock tree.
proc report_stage {stage} {
  global build_dir
  puts "STAGE $stage"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  puts "setup endpoints failing: [sta::endpoint_violation_count max]"
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  puts "hold endpoints failing: [sta::endpoint_violation_count min]"
  foreach scene {slow fast} {
    foreach side {max min} {
      puts "$scene $side"
      report_checks -path_delay $side -scenes $scene -format slack_only -digits 3
    }
  }
  report_design_area

  set report_dir $build_dir/reports
  file mkdir $report_dir
  report_checks -path_delay max -scenes slow -group_path_count 20 -fields {capacitance slew fanout} -digits 3 \
    > $report_dir/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -fields {capacitance slew fanout} -digits 3 \
    > $report_dir/${stage}_hold.rpt
  report_clock_skew -setup -digits 3 > $report_dir/${stage}_skew.rpt
  report_clock_skew -hold -digits 3 >> $report_dir/${stage}_skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt
}

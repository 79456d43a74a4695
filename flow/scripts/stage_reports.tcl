# STAGE REPORTS
# Setup and hold at each loaded corner, design rule counts, the worst paths, the clock skew and the
# cell usage, written to reports/<stage>_*.rpt.
proc stage_reports {stage} {
  set reports $::env(FLOW_BUILD)/reports
  set metrics [open $reports/${stage}_metrics.rpt w]
  foreach scene [sta::scenes] {
    set name $scene
    foreach {side label} {max setup min hold} {
      set worst [sta::worst_slack_scene $scene $side]
      set total [sta::total_negative_slack_scene_cmd $scene $side]
      puts $metrics [format "%-6s %-5s worst slack %8.1f ps  total negative slack %10.1f ps" \
        $name $label [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
    }
  }
  puts $metrics "setup endpoints failing     [sta::endpoint_violation_count max]"
  puts $metrics "hold endpoints failing      [sta::endpoint_violation_count min]"
  puts $metrics "max slew violations         [sta::max_slew_violation_count]"
  puts $metrics "max capacitance violations  [sta::max_capacitance_violation_count]"
  # Clock pin transition, worst over the loaded corners (the plan builds to about 90 ps at SS)
  set worst 0.0
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set total [expr {$total + $slew}]
    incr count
    if {$slew > $worst} {
      set worst $slew
    }
  }
  if {$count} {
    puts $metrics [format "clock pin transition (ps)   worst %.1f, mean %.1f over %d register clock pins" \
      $worst [expr {$total / $count}] $count]
  }
  close $metrics
  report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_hold.rpt
  sta::redirect_file_begin $reports/${stage}_clock.rpt
  report_clock_skew
  sta::redirect_file_end
  sta::redirect_file_begin $reports/${stage}_cells.rpt
  report_design_area
  report_cell_usage -verbose
  sta::redirect_file_end
}

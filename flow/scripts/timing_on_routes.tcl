# TIMING ON GLOBAL ROUTES
# Used by the ECO (eco/eco.tcl) after its checks of changed nets on their global routes
# (changed_nets.tcl, which it sources first).

# A repair command with the global routes as its source. The resizer builds a net's tree from its
# global route and stops (RSZ-0074) where that route misses some of the net's pins; such a net is
# closed and the command runs again, up to 20 times.
proc run_on_global_routes {tag what command} {
  set block [ord::get_db_block]
  set closed {}
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 $command} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt >= 20 || ![regexp {RSZ-0074\] Failed to build tree from global routes for pin '[^']*' and net '([^']+)'} \
      $text -> bad_name]} {
      error $message
    }
    set bad [$block findNet $bad_name]
    if {$bad eq "NULL" || [$bad isDoNotTouch]} {
      error $message
    }
    $bad setDoNotTouch 1
    lappend closed $bad
    utl::warn FLW 109 "$tag: $what: $bad_name has no complete global route; it is left as it is."
  }
  foreach net $closed {
    $net setDoNotTouch 0
  }
}

# SETUP AND HOLD ON GLOBAL ROUTES
# Buffers that a repair puts on long nets, judged for transition, can read far slower once routed
# than on placement estimates, where the router sends the new nets round full rows, and the new
# wires move hold too. After the checks above every net is estimated from its global route, and
# repair_timing mends the paths that fail there: setup by setup_margin (no buffer removal, as in
# the repair after routing), then hold by hold_margin with the delay cells freed for that step. The
# changed cells are legalized and their nets routed globally again. Returns the worst setup and
# hold slacks in ps on the global routes before and after.
proc repair_timing_on_global_routes {tag setup_margin hold_margin congestion_report} {
  estimate_parasitics -global_routing
  set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
  if {$setup_before >= $setup_margin && $hold_before >= $hold_margin} {
    utl::info FLW 112 [format "%s: on global routes setup %.1f ps, hold %.1f ps; nothing to repair." $tag \
      $setup_before $hold_before]
    return [list $setup_before $setup_before $hold_before $hold_before]
  }
  global_route -start_incremental
  est::set_parasitics_src global_routing
  run_on_global_routes $tag "setup repair" \
    [list repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal]
  unset_dont_use {HB*xp67_ASAP7*}
  run_on_global_routes $tag "hold repair" [list repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2]
  set_dont_use {HB*xp67_ASAP7*}
  legalize_changed_cells
  utl::info FLW 106 "$tag: timing repair: [clear_changed_wires] routed nets lose their wires for the router."
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
  estimate_parasitics -global_routing
  set setup_after [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold_after [expr {[sta::worst_slack_cmd min] * 1e12}]
  utl::info FLW 112 [format "%s: on global routes setup %.1f -> %.1f ps, hold %.1f -> %.1f ps." $tag \
    $setup_before $setup_after $hold_before $hold_after]
  return [list $setup_before $setup_after $hold_before $hold_after]
}

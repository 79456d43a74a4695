set build $::env(FLOW_BUILD)
set reports $build/reports
set_thread_count $::env(FLOW_DRT_THREADS)
read_db $build/6_route-search.odb
source flow/scripts/libraries.tcl
source flow/scripts/routing_layers.tcl
source flow/scripts/route_wires.tcl
set_global_routing_layer_adjustment M2-M4 0.15
set_global_routing_layer_adjustment M5-M7 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]
proc elapsed {step} {
  utl::info FLW 30 "$step done at [expr {[clock seconds] - $::start}] s."
}

# CLEAN-UP ROUNDS (route_wires.tcl)
set rounds 3
file copy -force $reports/drt_violations.rpt $reports/drt_violations_search.rpt
route_cleanup_rounds $block $reports/drt_violations.rpt $rounds drives_clock_net
set found [violation_nets $block $reports/drt_violations.rpt]
# The rounds keep the routing of the last one they ran. When that leaves more violations than the
# search did, the search's routing is the better one and goes on instead. On route-11 the rounds
# went from the search's 2 violations to 2, 5 and 8 at one SRAM corner, and the flow kept the 8.
set searched [violation_nets $block $reports/drt_violations_search.rpt]
if {[dict get $found violations] > [dict get $searched violations]} {
  utl::warn FLW 68 "the clean-up rounds left [dict get $found violations] routing violations against the\
 search's [dict get $searched violations]; the search's routing goes on ($reports/drt_violations.rpt)."
  file copy -force $reports/drt_violations.rpt $reports/drt_violations_rounds.rpt
  file copy -force $reports/drt_violations_search.rpt $reports/drt_violations.rpt
  file copy -force $build/6_route-search.odb $build/6_route.odb
} else {
  if {[dict get $found violations] > 0} {
    utl::warn FLW 62 "[dict get $found violations] routing violations remain after $rounds clean-up rounds\
 ($reports/drt_violations.rpt)."
  } else {
    utl::info FLW 63 "no routing violations remain."
  }
  write_db $build/6_route.odb
}

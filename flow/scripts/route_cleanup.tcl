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
if {[dict get $found violations] > 0} {
  utl::warn FLW 62 "[dict get $found violations] routing violations remain after $rounds clean-up rounds\
 ($reports/drt_violations.rpt)."
} else {
  utl::info FLW 63 "no routing violations remain."
}
write_db $build/6_route.odb

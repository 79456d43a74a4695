set build $::env(FLOW_BUILD)
set reports $build/reports
set_thread_count $::env(FLOW_THREADS)
read_db $build/6_grt-partial.odb
set ::env(FLOW_CORNERS) "SS FF"
source flow/scripts/libraries.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/scripts/routing_layers.tcl
set_global_routing_layer_adjustment M2-M4 0.20
set_global_routing_layer_adjustment M5-M7 0.0
set start [clock seconds]
proc elapsed {step} {
  utl::info FLW 30 "$step done at [expr {[clock seconds] - $::start}] s."
}

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/scripts/flow_constraints.tcl
set_propagated_clock [all_clocks]

# LEGALIZATION OF THE REPAIRS SO FAR
detailed_placement
check_placement -verbose
global_connect

# GLOBAL ROUTE OF THE WHOLE DESIGN
# The settings of grt.tcl; no further repair, which is left to the routed database.
proc route_or_stop {args} {
  if {[catch {global_route {*}$args} message]} {
    write_db $::build/6_grt-failed.odb
    error "global route: $message"
  }
}
route_or_stop -congestion_iterations 30 -verbose -congestion_report_file $reports/grt_congestion.rpt
estimate_parasitics -global_routing
elapsed "global route"
write_db $build/6_grt.odb.new
source flow/scripts/stage_reports.tcl
stage_reports grt
file rename -force $build/6_grt.odb.new $build/6_grt.odb

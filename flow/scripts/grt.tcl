set build $::env(FLOW_BUILD)
set reports $build/reports
set_thread_count $::env(FLOW_THREADS)
read_db $build/5_cts.odb
set ::env(FLOW_CORNERS) "SS FF"
source flow/scripts/libraries.tcl
source flow/parasitics.tcl
source flow/scripts/routing_layers.tcl
source flow/scripts/legalize.tcl
# For the global route after the tree, 15% kept back on M2 to M4 and nothing on M5 to M7: with the
# placement's quarter and 5% the route of the clock-tree database overflowed by 1,229 after 30
# iterations (runs/route-2.rst), and with a fifth on M2 to M4 by 372, all at the west pin edge of the
# fifth vertex SRAM on M4 and M6 (runs/route-3.rst).
set_global_routing_layer_adjustment M2-M4 0.15
set_global_routing_layer_adjustment M5-M7 0.0
# SLVT is open to repair from here on; sign-off allows it on up to 28% of cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set start [clock seconds]
proc elapsed {step} {
  utl::info FLW 30 "$step done at [expr {[clock seconds] - $::start}] s."
}

# GLOBAL ROUTE
# The router keeps what overflow remains after its iterations, and the congestion report lists each
# overflowing edge; the count goes to the log and to grt_overflow.rpt, and detailed routing is left
# to clear it.
file delete -force $reports/grt_congestion.rpt $reports/grt_congestion_incremental.rpt
proc route_and_report {report args} {
  global_route {*}$args -allow_congestion -congestion_report_file $report
  set count 0
  if {[file exists $report]} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
  }
  set summary [open $::reports/grt_overflow.rpt a]
  puts $summary "[file tail $report]: $count congested regions"
  close $summary
  if {$count} {
    utl::warn FLW 33 "global route left $count congested regions, listed in $report"
  }
}
file delete -force $reports/grt_overflow.rpt
route_and_report $reports/grt_congestion.rpt -congestion_iterations 30 -verbose
estimate_parasitics -global_routing

# CONSTRAINTS WITH THE TREE
# The constraints are read after the global route's parasitics, as sign-off reads them after the
# extraction: at_mean_arrival takes the port budgets' reference register from the clock latencies
# of that moment, and read before any parasitics it took another register (route-18's final
# database: +8.7 ps of setup at SS from ing_valid in the flow, -10.5 ps at sign-off;
# runs/route-18/reference_pin_read_order.txt). The parasitics are estimated again after the
# constraints for their output loads.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/scripts/flow_constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
elapsed "global route"
source flow/scripts/stage_reports.tcl
stage_reports grt_before_repair

# REPAIR ON GLOBAL-ROUTE PARASITICS
source flow/scripts/grt_repair.tcl
file delete -force $build/6_grt-partial.odb $build/6_grt-partial.step
run_repair_steps 0
check_placement -verbose
global_connect
write_db $build/6_grt.odb.new
stage_reports grt

file rename -force $build/6_grt.odb.new $build/6_grt.odb

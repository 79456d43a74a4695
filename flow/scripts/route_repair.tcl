set build $::env(FLOW_BUILD)
set reports $build/reports
set_thread_count $::env(FLOW_DRT_THREADS)
read_db $build/6_route.odb
set ::env(FLOW_CORNERS) "SS FF"
source flow/scripts/libraries.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/scripts/routing_layers.tcl
source flow/scripts/legalize.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL}
set start [clock seconds]
proc elapsed {step} {
  utl::info FLW 30 "$step done at [expr {[clock seconds] - $::start}] s."
}
set block [ord::get_db_block]

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/scripts/flow_constraints.tcl
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
# The global route's estimates and the extraction disagree: on route-4's routed database sign-off
# found setup 98 ps short at SS, hold 15 ps short at FF on 420 endpoints and 528 pins over the
# transition limit, where the global route had none (runs/route-4.rst). The repair works on the
# extraction, which the timer takes only from a SPEF; one set of rules serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/6_route.spef
read_spef -corner SS $build/6_route.spef
read_spef -corner FF $build/6_route.spef
source flow/scripts/stage_reports.tcl
stage_reports route_before_repair
elapsed "extraction"

# REPAIR
# Transition, then setup, then hold with 5 ps of margin and at most 5% of the cells as buffers;
# clock cells are not touched. New and changed nets take the incremental global route's estimates.
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5 -allow_setup_violations -max_buffer_percent 5
move_into_free_rows
detailed_placement
check_placement -verbose
global_connect
elapsed "repair"

# WIRES
# Every signal and clock wire is taken out, and the router works from the guides. With only the
# changed nets' wires taken out, the router stopped at DRT-1231 on a scan-enable pin that no repair
# had touched, next to cells that legalization had moved (route-5's first try).
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
utl::info FLW 50 "$cleared nets lose their wires for the router."

# ROUTE AGAIN
global_route -end_incremental -allow_congestion -congestion_report_file $reports/repair_congestion.rpt
detailed_route -output_drc $reports/repair_drt_violations.rpt -droute_end_iter 64 -verbose 1
elapsed "routing"
write_db $build/6_repair.odb.new
file rename -force $build/6_repair.odb.new $build/6_repair.odb

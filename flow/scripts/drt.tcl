set build $::env(FLOW_BUILD)
set reports $build/reports
# Detailed routing runs alone at the end of the flow, with its own thread count (FLOW_DRT_THREADS).
set_thread_count $::env(FLOW_DRT_THREADS)
read_db $build/6_grt.odb
source flow/scripts/libraries.tcl
source flow/scripts/routing_layers.tcl
set start [clock seconds]
proc elapsed {step} {
  utl::info FLW 30 "$step done at [expr {[clock seconds] - $::start}] s."
}

# DETAILED ROUTE
# On the global route's guides, in the layers that routing_layers.tcl sets (M2 to M7). ASAP7 has no
# antenna rules, so no antenna repair follows.
# The router's own search is bounded: route-4 reached 5 violations at its 11th iteration and none
# soon after, while route-7 spent its 21st to 46th iterations (over two hours) on the last six, each
# stubborn-tile pass growing its boxes over the whole die. route_cleanup.tcl takes what is left.
# The router writes its violation report every fourth iteration too, so that a search stopped on
# the way shows where it stood (route-12's, stopped after thirteen iterations, showed nothing).
detailed_route -output_drc $reports/drt_violations.rpt -drc_report_iter_step 4 -droute_end_iter 24 -verbose 1
elapsed "detailed route"
write_db $build/6_route-search.odb

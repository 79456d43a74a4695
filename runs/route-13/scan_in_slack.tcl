# Run record tool, not part of the flow: worst setup slack at SS from each scan_in port of a global-route
# database, on placement estimates.
set build $::env(FLOW_BUILD)
read_db $build/6_grt.odb
set ::env(FLOW_CORNERS) "SS FF"
source flow/scripts/libraries.tcl
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/scripts/flow_constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
for {set i 0} {$i < 15} {incr i} {
  set path [find_timing_paths -from [get_ports "scan_in\[$i\]"] -path_delay max -corner SS]
  set ep [get_full_name [get_property $path endpoint]]
  puts [format "scan_in\[%d\] %8.1f ps  %s" $i [expr {[get_property $path slack] * 1e12}] $ep]
}

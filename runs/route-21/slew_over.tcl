# Probe of route-21's record: pins over 105 ps of transition at SS on a database and its
# extraction (ODB, SPEF), with each pin's net, driver and load count. Run from the checkout at
# commit 2c21c0a, e.g.:
#   ODB=<build>/flow/eco/eco_3.odb SPEF=<build>/flow/eco/eco_3.spef FLOW_SDC=constraints/bodhran_mow.sdc \
#     openroad -no_init -no_splash -exit runs/route-21/slew_over.tcl
# It prints one OVER line a pin. Outside the build and CI.
set_thread_count 4
read_db $::env(ODB)
source flow/scripts/net_names.tcl
rename_nets_apart [ord::get_db_block]
set ::env(FLOW_CORNERS) "SS"
source flow/scripts/libraries.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef -corner SS $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/scripts/flow_constraints.tcl
set_propagated_clock [all_clocks]
read_spef -corner SS $::env(SPEF)
sta::worst_slack_cmd max
foreach pin [get_pins -hierarchical *] {
  set s [get_property $pin slew_max]
  if {$s > 105} {
    set net [get_nets -quiet -of_objects $pin]
    set drv [get_pins -quiet -of_objects $net -filter "direction == output"]
    set dn ""
    foreach d $drv { set dn "[get_full_name $d] [get_property [$d instance] ref_name]" }
    set dbn [sta::sta_to_db_net $net]
    puts [format "OVER %.1f %s net %s driver %s loads %d" $s [get_full_name $pin] [get_full_name $net] $dn [llength [$dbn getITerms]]]
  }
}

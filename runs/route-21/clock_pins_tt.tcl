# Probe of route-21's record: register clock pins over 50 ps at the loaded corners, with each pin's
# leaf driver, on a database of a build folder and its extraction. Run from the checkout at commits
# b23282d and 2cd677e (the flow scripts that it sources are the same at both), one corner per
# session, e.g.:
#   FLOW_BUILD=<build>/flow STAGE=final CORNERS=TT FLOW_SDC=constraints/bodhran_mow.sdc \
#     openroad -no_init -no_splash -exit runs/route-21/clock_pins_tt.tcl
# It prints one ROW line a pin: the worst transition in ps over the loaded corners, the pin, the
# leaf driver and its cell, and the rising transition at each corner. Outside the build and CI.
set build $::env(FLOW_BUILD)
set stage $::env(STAGE)
set_thread_count 4
read_db $build/6_$stage.odb
source flow/scripts/net_names.tcl
rename_nets_apart [ord::get_db_block]
set ::env(FLOW_CORNERS) $::env(CORNERS)
source flow/scripts/libraries.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
foreach c $::env(CORNERS) { read_spef -corner $c $build/6_$stage.spef }
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/scripts/flow_constraints.tcl
set_propagated_clock [all_clocks]
foreach c $::env(CORNERS) { read_spef -corner $c $build/6_$stage.spef }
sta::worst_slack_cmd max
set block [ord::get_db_block]
set rows {}
foreach pin [all_registers -clock_pins] {
  set s [get_property $pin slew_max]
  if {$s > 50} {
    set v [lindex [$pin vertices] 0]
    set per {}
    foreach c $::env(CORNERS) {
      catch {$v slew_scenes_string rise [list [sta::find_scene $c]] max 0 4} m
      lappend per "$c=$m"
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set it [$inst findITerm [get_property $pin lib_pin_name]]
    set drv ""
    foreach i [[$it getNet] getITerms] { if {[$i isOutputSignal]} { set drv [[$i getInst] getName]/[[[$i getInst] getMaster] getName] } }
    lappend rows [list $s [get_full_name $pin] $drv $per]
  }
}
foreach r [lsort -real -decreasing -index 0 $rows] { puts "ROW $r" }

# Run parasitics-1, second session (same ODB and OUT): reads the tripled SPEF and counts, after each
# step, the signal nets whose wire capacitance still equals the SPEF's, is lower (re-estimated at the
# normal RC) or higher. Its printed lines are read_spef_lines.txt.
read_db $::env(ODB)
set ::env(FLOW_CORNERS) "SS FF"
source flow/scripts/libraries.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/parasitics.tcl
set ::REVISION eco
read_sdc constraints/bodhran_mow.sdc
read_spef -corner SS $::env(OUT)/tripled_SS.spef
read_spef -corner FF $::env(OUT)/tripled_FF.spef
set sample {}
set n 0
foreach net [get_nets *] {
  incr n
  if {$n % 5000 == 0} { lappend sample $net }
}
set scene [sta::find_scene SS]
set ::ref {}
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    set sn [sta::find_net [$net getName]]
    dict set ::ref [$net getName] [$sn wire_capacitance $scene max]
  }
}
proc show {tag} {
  set scene [sta::find_scene SS]
  set same 0; set lower 0; set higher 0
  dict for {name c} $::ref {
    set c2 [[sta::find_net $name] wire_capacitance $scene max]
    if {abs($c2 - $c) <= 1e-18 + 0.001*abs($c)} {incr same} elseif {$c2 < $c} {incr lower} else {incr higher}
  }
  puts "$tag: nets same $same, lower $lower, higher $higher; wns [sta::worst_slack_cmd max]"
}
show "after read_spef"
est::set_parasitics_src placement
show "after set_parasitics_src placement"
set block [ord::get_db_block]
foreach net [$block getNets] { $net setDoNotTouch 1 }
repair_design -slew_margin 0
show "after repair_design (all dont_touch)"
foreach net [$block getNets] { $net setDoNotTouch 0 }
catch {repair_timing -hold -hold_margin 0 -max_buffer_percent 0.5}
show "after repair_timing -hold"
estimate_parasitics -placement
show "after estimate_parasitics -placement"

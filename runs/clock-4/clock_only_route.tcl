# Clock-only routing test of a clock-net rule (runs/clock-4.rst).
# Reads a tree-stage database, gives the upper tree nets the rule that CLOCK_RULE names, removes
# every net that is not a clock or supply net, and routes the clock nets alone with the flow's
# global and detailed route settings. The violations that the router reports on the clock nets
# then come from the rule and the tree, not from crowding by signal nets.
#   CLOCK_ODB    tree-stage database (5_cts.odb)
#   CLOCK_RULE   flow   keep the rules of the database
#                m67    upper rule: double width and spacing on M6 and M7 only
#                m4567  upper rule: double width and spacing on M4 to M7 (route-9)
#                w15    upper rule: 1.5 times the width and double spacing on M4 to M7
#                w30    upper rule: three times the width and double spacing on M4 to M7
#                s20    upper rule: default width and double spacing on M4 to M7
#                none   upper tree nets on the default rule
#   CLOCK_OUT    folder for the reports
#   CLOCK_LAYERS clock routing layers, M4-M7 as the flow's when unset
set_thread_count $::env(CLOCK_THREADS)
read_db $::env(CLOCK_ODB)
source flow/scripts/routing_layers.tcl
if {[info exists ::env(CLOCK_LAYERS)]} {
  set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
}
set_global_routing_layer_adjustment M2-M4 0.15
set_global_routing_layer_adjustment M5-M7 0.0
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set out $::env(CLOCK_OUT)
file mkdir $out

proc rule_layers {layers {width_factor 2.0}} {
  set widths {}
  set spacings {}
  foreach layer_name $layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lappend widths $layer_name [expr {$width_factor * [$layer getWidth] / $::dbu}]
    lappend spacings $layer_name [expr {2.0 * [$layer getSpacing] / $::dbu}]
  }
  return [list $widths $spacings]
}

set rule $::env(CLOCK_RULE)
set upper_nets {}
foreach net [$block getNets] {
  set ndr [$net getNonDefaultRule]
  if {$ndr ne "NULL" && [$ndr getName] eq "clock_upper_rule"} {
    lappend upper_nets $net
  }
}
switch $rule {
  flow {}
  m67 -
  m4567 {
    set layers [expr {$rule eq "m67" ? {M6 M7} : {M4 M5 M6 M7}}]
    lassign [rule_layers $layers] widths spacings
    create_ndr -name test_rule -width $widths -spacing $spacings
    foreach net $upper_nets {
      assign_ndr -ndr test_rule -net [$net getName]
    }
  }
  w15 -
  w30 -
  s20 {
    set factor [dict get {w15 1.5 w30 3.0 s20 1.0} $rule]
    lassign [rule_layers {M4 M5 M6 M7} $factor] widths spacings
    create_ndr -name test_rule -width $widths -spacing $spacings
    foreach net $upper_nets {
      assign_ndr -ndr test_rule -net [$net getName]
    }
  }
  none {
    foreach net $upper_nets {
      $net setNonDefaultRule NULL
    }
  }
  default {
    error "unknown CLOCK_RULE $rule"
  }
}
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {CLOCK POWER GROUND}} {
    odb::dbNet_destroy $net
    incr removed
  }
}
set clock_nets 0
set rule_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
    if {[$net getNonDefaultRule] ne "NULL"} {
      incr rule_nets
    }
  }
}
utl::info FLW 90 "rule $rule: $removed other nets removed; $clock_nets clock nets, $rule_nets on a rule."
global_route -allow_congestion -congestion_report_file $out/grt_congestion.rpt -verbose
detailed_route -output_drc $out/drt_violations.rpt -droute_end_iter 24 -verbose 1
write_db $out/clock_only.odb

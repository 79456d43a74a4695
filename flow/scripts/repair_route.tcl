# One round of repair after routing: reads 6_FROM.odb with the extraction 6_FROM.spef that
# extract.tcl wrote in a session of its own, and writes 6_TO.odb (FLOW_REPAIR_FROM, FLOW_REPAIR_TO).
# FLOW_REPAIR_PART is clock (the clock tree's transition and port registers, clock_repair.tcl) or
# timing (threshold voltage, transition, setup and hold). flow.mk runs the clock round first, then
# a timing round on the clock round's extraction. Route-8s and a first try of
# route-8t, with clock changes and timing repair in one session, stopped in repair_timing with
# GRT-0703 ("no segment ... connects to the pin position"), also when the changed clock nets had
# been routed globally in between; the timing rounds read the clock nets' extraction instead.
set build $::env(FLOW_BUILD)
set reports $build/reports
set platform $::env(FLOW_HOME)/platforms/asap7
set from $::env(FLOW_REPAIR_FROM)
set to $::env(FLOW_REPAIR_TO)
set part $::env(FLOW_REPAIR_PART)
if {$part ni {clock timing}} {
  error "FLOW_REPAIR_PART is '$part'; clock or timing expected"
}
set_thread_count $::env(FLOW_THREADS)
read_db $build/6_$from.odb
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
source flow/scripts/net_names.tcl
utl::info FLW 66 "[rename_nets_apart [ord::get_db_block]] nets renamed apart from the cells of the same name."
# The clock round loads TT as well, where sign-off holds the register clock pins.
set corners [expr {$part eq "clock" ? {SS FF TT} : {SS FF}}]
set ::env(FLOW_CORNERS) $corners
source flow/scripts/libraries.tcl
source $platform/setRC.tcl
# The layer and clock wire values fitted to the extraction, as the global route uses them
source flow/parasitics.tcl
source flow/scripts/routing_layers.tcl
# The capacity that grt.tcl routes with. With the placement's larger reserve the incremental route
# of run eco-dev ended congested (GRT-0115) and sent changed nets far round.
set_global_routing_layer_adjustment M2-M4 0.15
set_global_routing_layer_adjustment M5-M7 0.0
source flow/scripts/legalize.tcl
source flow/scripts/route_wires.tcl
source flow/scripts/route_best.tcl
source flow/scripts/vt_swap.tcl
source flow/scripts/clock_repair.tcl
source flow/scripts/changed_nets.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
set start [clock seconds]
proc elapsed {step} {
  utl::info FLW 30 "$step done at [expr {[clock seconds] - $::start}] s."
}

# EXTRACTED PARASITICS
# extract.tcl has extracted the routed database in a session of its own.
foreach corner $corners {
  read_spef -corner $corner $build/6_$from.spef
}

# CONSTRAINTS WITH THE TREE
# The constraints are read after the parasitics, as sign-off reads them: at_mean_arrival takes the
# port budgets' reference register from the clock latencies of that moment. Read before them, it
# took another register: on route-18's final database the flow read +8.7 ps of setup at SS from
# ing_valid and sign-off -10.5 ps; with the extraction read first, -10.7 ps
# (runs/route-18/reference_pin_read_order.txt). The parasitics are read again after the constraints
# for their output loads.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/scripts/flow_constraints.tcl
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/6_$from.spef
}
elapsed "parasitics"

# CELLS AND NETS BEFORE REPAIR (changed_nets.tcl)
record_cells_and_pins

# THRESHOLD VOLTAGE BY SLACK (vt_swap.tcl)
# The swaps come before the parasitics source is set, so the extraction of their nets stays in use.
if {$part eq "timing"} {
  threshold_voltage_swaps 0.0
  elapsed "threshold voltage swap"
}

# ESTIMATES FOR CHANGED NETS
# A net that repair changes loses its extraction. With no parasitics source the timer then counts
# it without wire (EST-0027), and with global routes repair_design stops at RSZ-0074 on nets whose
# loaded guides miss a pin. Changed nets therefore take placement estimates, whose wire RC is
# fitted here to the extraction of two-pin signal nets at least 10 um long.
set scene [sta::find_scene SS]
set dbu [$block getDbUnitsPerMicron]
set length 0.0
set capacitance 0.0
set resistance 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
    continue
  }
  lassign [lmap iterm [$net getITerms] {$iterm getAvgXY}] first second
  lassign $first placed_first x1 y1
  lassign $second placed_second x2 y2
  set distance [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}]
  if {!$placed_first || !$placed_second || $distance < 10} {
    continue
  }
  set sta_net [sta::find_net [$net getName]]
  set length [expr {$length + $distance}]
  set capacitance [expr {$capacitance + [$sta_net wire_capacitance $scene max] * 1e15}]
  set resistance [expr {$resistance + [rsz::sum_parasitic_network_resist $sta_net] * 1e-3}]
}
set wire_capacitance [expr {$capacitance / $length}]
set wire_resistance [expr {$resistance / $length}]
utl::info FLW 71 [format "signal wire estimate fitted over %.0f um: %.4f kohm/um, %.4f fF/um" \
  $length $wire_resistance $wire_capacitance]
set_wire_rc -signal -resistance $wire_resistance -capacitance $wire_capacitance
# Nets over the limit less the repair's margin (20%) on the extraction, with their ratio of
# extracted to estimated transition (changed_nets.tcl), for the timing round's transition repair.
set slew_bar [expr {0.8 * 150.0}]
set slew_nets {}
if {$part eq "timing"} {
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin slew_max] > $slew_bar} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [[sta::sta_to_db_net $net] getSigType] eq "SIGNAL"} {
        dict set slew_nets [[sta::sta_to_db_net $net] getName] 1
      }
    }
  }
}
set ratios [routed_to_estimate_ratios [dict keys $slew_nets] $build/6_$from.spef]
est::set_parasitics_src placement

# REPAIR
# repair_timing switches to global-route estimates on a routed design. Transition repair comes
# first and leaves new nets without wires, so the placement estimates stay in use.
# Long-wire buffering is left out (a maximum length over the die's width): on route-4 the new
# wire-buffer nets of this round routed up to 3.5 times their estimate, and setup at SS fell from
# -98.2 to -131.0 ps (route-6b).
global_route -start_incremental

if {$part eq "clock"} {
  # CLOCK TREE (clock_repair.tcl)
  # Leaves with a register clock pin over 55 ps at TT, 5 ps under sign-off's 60 ps for the new
  # routing of the changed clock nets, are split. Register clock pins at most 72 ps at SS, where
  # the driver dominates. A port register more than 42 ps before the mean (sign-off: 47.15 ps) gets
  # a clock buffer.
  lassign [split_slow_leaves $block 55.0] leaves_over leaves_split tt_worst
  utl::info FLW 116 [format "leaves over 55 ps at TT: %d, split: %d; worst register clock pin %.1f ps at TT before the split." \
    $leaves_over $leaves_split $tt_worst]
  lassign [raise_leaf_drivers $block 72.0] clock_raised clock_stuck
  utl::info FLW 74 "leaf drivers: $clock_raised raised one size, $clock_stuck without a larger size."
  lassign [delay_early_port_registers $block 42.0] port_delayed port_before port_after port_count
  utl::info FLW 75 [format "port registers: %d clock buffers over %d registers; worst offset from the mean %.1f ps before, %.1f ps after." \
    $port_delayed $port_count $port_before $port_after]
} else {
  # TRANSITION, SETUP, HOLD
  # The slew margin of 20% (120 ps at SS) covers nets that route longer than their estimate: with
  # 5%, route-8r's repair left 32 pins over 150 ps once extracted, 8 by its own estimate.
  # Nets over the bar first, each with the margin that its ratio asks for, at least 20%, then
  # every net with 20%.
  set margins [repair_design_by_ratio $ratios 20 -max_wire_length 500]
  utl::info FLW 110 "$to: transition repair by margin (percent, nets): $margins."
  repair_design -max_wire_length 500 -slew_margin 20 -cap_margin 5
  # No buffer removal: on route-17 the first move of the setup repair, removing a buffer, stopped
  # with GRT-0703 (no segment of the merged route at a pin); without that move the same round on
  # route-17's clock-round database finished (2 cells swapped, 9 hold buffers; runs/route-17.rst).
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
  # Hold repair may not break setup, as at the global route.
  repair_timing -hold -hold_margin 5 -max_buffer_percent 5
}
global_connect
source flow/scripts/stage_reports.tcl
stage_reports ${to}_estimate
elapsed "repair"

# LEGALIZATION (changed_nets.tcl)
# Cells that kept their place and footprint are locked, so that only new and resized cells move.
legalize_changed_cells
elapsed "legalization"

# WIRES OF CHANGED NETS (changed_nets.tcl)
# A net loses its wires when its pins changed, or when one of its cells moved or changed footprint.
set cleared [clear_changed_wires]
# Nets that the repair put in have no wires yet.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
    && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr cleared
  }
}
utl::info FLW 50 "$cleared nets are left without wires for the router, new nets included."

# WIRES OF NETS WITH A NON-DEFAULT RULE (route_wires.tcl)
set rule_nets [expr {$cleared ? [clear_rule_wires $block] : 0}]
utl::info FLW 52 "$rule_nets routed nets with a non-default rule lose their wires."

# WIRES ENDING ON A WORKER EDGE INSIDE A PIN
# route_wires.tcl: kept wires that end on a gcell line inside one of their pins go too.
set edge_nets [expr {$cleared ? [clear_edge_wires $block] : 0}]
utl::info FLW 51 "$edge_nets routed nets end on a gcell line inside one of their pins and lose their wires."

# ROUTING
set congestion_report $reports/${to}_congestion.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
elapsed "global route"

# CHANGED NETS ON THEIR GLOBAL ROUTES (changed_nets.tcl)
# The base's transition limit is 150 ps (the constraints); up to four checks with a margin of 35%.
if {$part eq "timing"} {
  set global_route_over [check_changed_nets_on_global_routes $to 150.0 35 4 $congestion_report]
  dict for {name slew} $global_route_over {
    utl::warn FLW 107 [format "%s: changed net %s stays at %.1f ps on its global route." $to $name $slew]
  }
  stage_reports ${to}_global_route
  elapsed "changed nets on global routes"
}
if {$cleared} {
  set_thread_count $::env(FLOW_DRT_THREADS)
  # The search is bounded as in drt.tcl: route-8t's first timing round still had 6 violations at
  # its 43rd iteration, with ten minutes an iteration by then.
  detailed_route -output_drc $reports/${to}_drt_violations.rpt -droute_end_iter 24 -verbose 1
  elapsed "detailed route"
  # Clean-up rounds for what the router leaves, keeping the best routing (route_best.tcl)
  set left [cleanup_keep_best $block $reports/${to}_drt_violations.rpt 3 drives_clock_net \
    $build/6_$to.odb $build/6_${to}-best.odb]
  elapsed "clean-up"
  if {$left} {
    utl::warn FLW 62 "$left routing violations remain ($reports/${to}_drt_violations.rpt)."
  }
} else {
  utl::info FLW 53 "no net changed; the detailed route is kept."
  write_db $build/6_$to.odb
}

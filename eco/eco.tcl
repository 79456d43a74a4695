# One round of the ECO. It reads ECO_FROM.odb with its extraction ECO_FROM.spef and writes
# ECO_TO.odb, .def, .v and .spef (paths without extension). eco.mk runs three rounds: the first from
# the base's final database, each later one from the round before, on whose extraction it repairs
# what that round left: its buffers and hold cells are judged on estimates, and its routing moves
# setup and hold by a few ps. A later round with nothing to repair keeps the files it read.
set base $::env(ECO_BASE)
set build $::env(ECO_BUILD)
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
set round $::env(ECO_ROUND)
if {![string is integer -strict $round] || $round < 1} {
  error "ECO_ROUND is '$round'; a round number from 1 expected"
}
set tag [expr {$round == 1 ? "eco" : "eco$round"}]
set reports $build/reports
file mkdir $reports
set ::env(FLOW_BUILD) $build
set_thread_count $::env(FLOW_THREADS)
set start [clock seconds]
proc elapsed {step} {
  utl::info FLW 80 "$::tag: $step done at [expr {[clock seconds] - $::start}] s."
}

# DATABASE OF THE BASE OR OF THE PREVIOUS ROUND
read_db $from.odb
set ::env(FLOW_CORNERS) "SS FF"
source flow/scripts/libraries.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/scripts/routing_layers.tcl
# The capacity that grt.tcl routes with. With the placement's larger reserve the incremental route
# of run eco-dev ended congested (GRT-0115) and sent changed nets far round.
set_global_routing_layer_adjustment M2-M4 0.15
set_global_routing_layer_adjustment M5-M7 0.0
source flow/scripts/legalize.tcl
source flow/scripts/route_wires.tcl
source flow/scripts/stage_reports.tcl
source eco/clock_tree.tcl
source flow/scripts/vt_swap.tcl
source flow/scripts/changed_nets.tcl
source flow/scripts/timing_on_routes.tcl
set block [ord::get_db_block]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_SL SDF* ICG* DFFHQx4*}

# EXTRACTION OF THE BASE OR OF THE PREVIOUS ROUND
# Nets that the repair below leaves unchanged keep this extraction; changed and new nets take
# placement estimates (checked on the placed database: after read_spef, repair_design and
# repair_timing changed the parasitics of no net but those they edited).
read_spef -corner SS $from.spef
read_spef -corner FF $from.spef

# ECO CONSTRAINTS
# The constraints are read after the extraction, as sign-off reads them: at_mean_arrival takes the
# port budgets' reference register from the clock latencies of that moment, and before any
# parasitics it took another register (runs/route-18/reference_pin_read_order.txt: route-18's
# base read +8.7 ps of setup at SS from ing_valid in the flow and -10.5 ps at sign-off; with the
# extraction read first, -10.7 ps). The extraction is read again after the constraints for their
# output loads.
set ::REVISION eco
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/scripts/flow_constraints.tcl
set_propagated_clock [all_clocks]
read_spef -corner SS $from.spef
read_spef -corner FF $from.spef
stage_reports ${tag}_before
elapsed "timing of the database read"

# THRESHOLD VOLTAGE ON THE EXTRACTION READ
# The ECO's buffers cost setup once routed: route-17's first round ended
# at -0.1 ps at SS on its extraction. Cells on paths with less than setup_margin of slack take
# faster flavours (vt_swap.tcl), which keeps every wire, so the extraction read stays valid; cells
# with less than 10 ps of hold slack keep theirs. The margin of 2 ps leaves room for the round's
# own routing and for sign-off's reading of the same paths. Up to three passes, as in the base's
# final stage. A later round thus swaps for the setup that the round before lost. (After an extraction in the same session the
# database would be written without the router's patches, so the swap is not done there.)
proc worst_slacks_ps {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
set setup_margin 2.0
lassign [worst_slacks_ps] setup_before hold_before
set swapped 0
for {set pass 0} {$pass < 3} {incr pass} {
  lassign [worst_slacks_ps] setup hold
  if {$setup >= $setup_margin} {
    break
  }
  set count [threshold_voltage_swaps 10.0 $setup_margin]
  if {$count == 0} {
    break
  }
  incr swapped $count
}
lassign [worst_slacks_ps] setup_after hold_after
utl::info FLW 100 [format "%s: %d threshold voltage swaps on the extraction read: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps." \
  $tag $swapped $setup_before $setup_after $hold_before $hold_after]
elapsed "threshold voltage swap"

# VIEWS AND ECO EXTRACTION
# The database and DEF are written before extraction, which drops the router's patches.
proc write_views_and_extract {} {
  global to base build tag
  write_db $to.odb.new
  write_def $to.def
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $to.v
  file copy -force $base/1_synth.v $build/1_synth.v
  elapsed "views"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $to.spef
  read_spef -corner SS $to.spef
  read_spef -corner FF $to.spef
  stage_reports ${tag}_extracted
  elapsed "extraction"
  file rename -force $to.odb.new $to.odb
}

# SWAP-ONLY ROUND
# The last round (ECO_SWAP_ONLY=1) only swaps threshold voltage on the extraction read, which
# keeps every wire and cell place: it takes back setup that the round before lost in its own
# routing, and leaves transition and hold as that round's extraction reads them, hold guarded by
# the swap's 10 ps.
if {[info exists ::env(ECO_SWAP_ONLY)] && $::env(ECO_SWAP_ONLY)} {
  if {$swapped == 0} {
    utl::info FLW 111 "$tag: swaps only, and none needed; the files of the round before are kept."
    foreach extension {odb def v spef} {
      file copy -force $from.$extension $to.$extension
    }
    exit
  }
  utl::info FLW 111 "$tag: swaps only; $swapped cells swapped, no wire changed."
  write_views_and_extract
  exit
}

# CELLS AND NETS OF THE BASE
remove_fillers
record_cells_and_pins
elapsed "base netlist recorded"

# FROZEN CLOCK TREE
# Clock nets and the tree's buffers and inverters are dont_touch. Clock gates and sinks are not,
# since repair stops (RSZ-3006) where it cannot put a buffer in front of a dont_touch load, on an
# enable or a D input. Neither has a usable other size (ICG and SDF cells are dont_use, SRAMs
# have one), and they stay locked in legalization.
proc is_tree_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK")} {
      return 0
    }
  }
  return 1
}
set tree_before [clock_tree_snapshot $block]
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_tree_cell [$iterm getInst]]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
}
foreach inst [$block getInsts] {
  incr clock_cells [$inst isDoNotTouch]
}
utl::info FLW 81 "$clock_cells clock tree buffers and inverters and their nets are dont_touch."
elapsed "clock tree frozen"

# TRANSITION BY DRIVER UPSIZING
# Each signal net over the limit gets the next stronger cells of its driver's family in turn, on the
# base extraction, and keeps the first that brings every pin of the net under the limit less
# upsize_margin, without taking the nets at the driver's inputs over that. A driver that no single
# size clears stays as it was, for buffering below, and so do the clock tree's cells and sinks.
# Route-17's first round cleared 231 nets by a resize at exactly the limit; its extraction then
# found 103 pins over it, among them nets that a larger cell's input loaded and nets of cells that
# legalization moved, so the resize keeps 10 ps for the new routing.
set slew_limit 110
set upsize_margin 10.0
set upsize_target [expr {$slew_limit - $upsize_margin}]
proc input_nets_slew {nets} {
  set worst 0.0
  foreach net $nets {
    set worst [expr {max($worst, [net_slew $net])}]
  }
  return $worst
}
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set over {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin slew_max] > $slew_limit} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && ![[sta::sta_to_db_net $net] isDoNotTouch]} {
      dict set over [get_full_name $net] 1
    }
  }
}
# NOTHING TO REPAIR
# A later round with no signal net over the limit, no hold miss and no swap keeps the files it read.
set hold_misses [sta::endpoint_violation_count min]
if {$round > 1 && [dict size $over] == 0 && $hold_misses == 0 && $swapped == 0} {
  utl::info FLW 99 "$tag: no signal net over $slew_limit ps and no hold miss; the files of the round before are kept."
  foreach extension {odb def v spef} {
    file copy -force $from.$extension $to.$extension
  }
  exit
}
set upsized 0
set unsized 0
foreach name [dict keys $over] {
  set net [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    incr unsized
    continue
  }
  set inst [$driver instance]
  if {[on_clock_net [sta::sta_to_db_inst $inst]] || [net_slew $net] <= $slew_limit} {
    continue
  }
  set original [get_property $inst ref_name]
  if {![regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(R|L)$} $original -> family vt]} {
    incr unsized
    continue
  }
  # Both corners' libraries hold each cell, so the first of each name serves.
  set original_cell [lindex [get_lib_cells */$original] 0]
  set sizes {}
  foreach cell [get_lib_cells -quiet "*/${family}x*_ASAP7_75t_$vt"] {
    set cell_name [get_name $cell]
    if {$cell_name ne $original && [sta::equiv_cells $original_cell $cell]
        && [get_property $cell area] > [get_property $original_cell area]} {
      dict set sizes $cell_name [get_property $cell area]
    }
  }
  set input_nets {}
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    set input_net [get_nets -quiet -of_objects $pin]
    if {$input_net ne ""} {
      lappend input_nets $input_net
    }
  }
  set inputs_before [input_nets_slew $input_nets]
  set cleared 0
  foreach {cell_name area} [lsort -real -stride 2 -index 1 $sizes] {
    replace_cell $inst [lindex [get_lib_cells */$cell_name] 0]
    if {[net_slew $net] <= $upsize_target
        && [input_nets_slew $input_nets] <= max($inputs_before, $upsize_target)} {
      set cleared 1
      break
    }
  }
  if {$cleared} {
    incr upsized
  } else {
    replace_cell $inst $original_cell
    incr unsized
  }
}
utl::info FLW 82 "[dict size $over] nets over $slew_limit ps: $upsized cleared by one driver resize, $unsized left for buffering."
set still_over {}
foreach name [dict keys $over] {
  set net [get_nets $name]
  if {[net_slew $net] > $slew_limit} {
    dict set still_over [[sta::sta_to_db_net $net] getName] 1
  }
}
utl::info FLW 89 "[dict size $still_over] nets still over $slew_limit ps on the extraction read."
elapsed "driver upsizing"

# ESTIMATES FOR REPAIR
# From here on repair estimates the nets that it changes from placement, with wire RC calibrated to
# route-4's extraction; the other nets keep the extraction read. Each net still over the limit gets
# its ratio of extracted to estimated transition first (changed_nets.tcl).
source flow/parasitics.tcl
set ratios [routed_to_estimate_ratios [dict keys $still_over] $from.spef]
est::set_parasitics_src placement

# TRANSITION BY BUFFERING
# On the estimates repair_design finds far more misses than the extraction does (1,593 nets
# against 503 on route-4), so only the nets that the extraction still finds over the limit are
# open to it, and every other signal net is dont_touch for this step. Each keeps the margin that
# its ratio asks for, at least 35% (71.5 ps on estimates), which keeps room for the routing:
# route-17's rounds buffered with none, and their extractions left pins up to 166 ps, most on
# scan-enable nets of many loads. Only the few nets still over the limit are open to this step, so
# the margins add few cells. Long-wire buffering is left out, as in the base's repair after routing.
global_route -start_incremental
set margins [repair_design_by_ratio $ratios 35 -max_wire_length 500]
utl::info FLW 110 "$tag: transition buffering by margin (percent, nets): $margins."
elapsed "transition buffering"

# HOLD
# Hold repair may not break setup, so no -allow_setup_violations here. Delay cells (HB1xp67 to
# HB4xp67) are freed for this step only (the steps after it insert them by name), since transition
# repair took HB1xp67 as a buffer on eco-dev and setup lost by it. The margin of 5 ps, on top of the
# eco constraints' 10 ps of uncertainty, is the base repair's, for the wires that routing then lays.
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
set_dont_use {HB*xp67_ASAP7*}
elapsed "hold repair"

# HOLD LEFTOVERS
# repair_timing can leave a few endpoints (RSZ-0064). Each gets delay cells in front of its pin,
# one at a time while the pin still fails, and one that breaks setup there is taken out again.
# insert_buffer appends a number to the names given, so the cells are named holdN like the
# repair's own. Endpoints are taken by name first, since each insertion invalidates the paths.
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    lappend endpoints [get_full_name $pin]
  }
}
set delay_cells 0
foreach name $endpoints {
  set pin [get_pins $name]
  for {set tries 0} {$tries < 3 && [get_property $pin slack_min] < 0} {incr tries} {
    insert_buffer -buffer_cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_R] 0] -load_pins [list $pin] \
      -buffer_name hold -net_name net_hold
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_full_name [$driver instance]]
    if {![string match hold* $cell]} {
      utl::error FLW 88 "no delay cell in front of $name after insertion"
    }
    if {[get_property $pin slack_max] < 0} {
      remove_buffers [list $cell]
      break
    }
    incr delay_cells
  }
}
utl::info FLW 83 "$delay_cells delay cells put in front of pins that hold repair left."
# HOLD FROM INPUT PORTS
# On route-17 the ECO's own extraction read +1.7 ps of hold at FF from scan_in[8] to its chain's
# first register and sign-off -3.1 ps. Route-18 traced the same kind of gap, in setup, to the order
# above (the constraints read before the extraction count the port budgets from another register),
# which is now sign-off's; until a run shows the
# ECO's extraction and sign-off agreeing at the ports, an endpoint whose worst hold path starts at
# an input port takes delay cells until it holds port_hold_margin, while setup holds.
set port_hold_margin 8.0
set port_endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $port_hold_margin -group_path_count 1000 \
  -endpoint_path_count 1] {
  set start_pin [get_property $path startpoint]
  set pin [get_property $path endpoint]
  if {[get_property $start_pin is_port] && [get_property $start_pin direction] eq "input" && ![get_property $pin is_port]} {
    lappend port_endpoints [get_full_name $pin]
  }
}
set port_delay_cells 0
foreach name $port_endpoints {
  set pin [get_pins $name]
  for {set tries 0} {$tries < 4 && [get_property $pin slack_min] < $port_hold_margin} {incr tries} {
    insert_buffer -buffer_cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_R] 0] -load_pins [list $pin] \
      -buffer_name hold -net_name net_hold
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_full_name [$driver instance]]
    if {![string match hold* $cell]} {
      utl::error FLW 102 "no delay cell in front of $name after insertion"
    }
    if {[get_property $pin slack_max] < 0} {
      remove_buffers [list $cell]
      break
    }
    incr port_delay_cells
  }
}
utl::info FLW 103 "[llength $port_endpoints] endpoints within $port_hold_margin ps of a hold miss from an input port; $port_delay_cells delay cells put in front of them."
stage_reports ${tag}_estimate
elapsed "hold leftovers"

# LEGALIZATION (changed_nets.tcl)
# Cells that kept their place and footprint are locked, so that only new and resized cells move.
legalize_changed_cells
elapsed "legalization"

# WIRES OF CHANGED NETS (changed_nets.tcl)
# A net loses its wires when its pins changed, or when one of its cells moved or changed footprint.
utl::info FLW 86 "[clear_changed_wires] routed nets lose their wires for the router."
# route_wires.tcl: the nets with a non-default rule (the clock trunk) are rerouted with them, with
# their pins and cells unchanged (route-8r's sign-off found M5 spacing pairs beside a kept trunk).
utl::info FLW 91 "[clear_rule_wires $block] routed nets with a non-default rule lose their wires."
set edge_nets [clear_edge_wires $block]
utl::info FLW 87 "$edge_nets routed nets end on a gcell line inside one of their pins and lose their wires."

# ROUTING
set congestion_report $reports/${tag}_congestion.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
elapsed "global route"

# CHANGED NETS ON THEIR GLOBAL ROUTES (changed_nets.tcl)
# Up to four checks, with the margin of the transition buffering above (35%).
set global_route_over [check_changed_nets_on_global_routes $tag $slew_limit 35 4 $congestion_report]
dict for {name slew} $global_route_over {
  utl::warn FLW 107 [format "%s: changed net %s stays at %.1f ps on its global route." $tag $name $slew]
}
elapsed "changed nets on global routes"

# SETUP AND HOLD ON GLOBAL ROUTES (timing_on_routes.tcl)
# The round's buffers can cost setup and hold once routed that its placement estimates do not
# show; both are judged and repaired on the global routes, setup with the swaps' margin of 2 ps and
# hold with none, since the global routes read hold at FF lower than the extraction does.
repair_timing_on_global_routes $tag $setup_margin 0.0 $congestion_report
stage_reports ${tag}_global_route
elapsed "timing on global routes"

# CLOCK TREE CHECK
# The tree must come out exactly as it went in: the same clock nets with the same pins, and the
# same cells on them, of the same master, in the same place.
set tree_after [clock_tree_snapshot $block]
set changes [clock_tree_changes $tree_before $tree_after]
foreach change $changes {
  puts "Clock tree change $change"
}
if {[llength $changes]} {
  utl::error FLW 84 "[llength $changes] clock nets or cells changed; the tree is frozen."
}
utl::info FLW 85 "Clock tree unchanged: [dict size $tree_after] nets and cells compared."
set_thread_count $::env(FLOW_DRT_THREADS)
# The search is bounded and clean-up rounds follow (route_wires.tcl), which leave the clock tree's
# cells in place: on eco-1 the router stalled at 106 violations from its 12th to 15th iteration.
detailed_route -output_drc $reports/${tag}_drt_violations.rpt -droute_end_iter 24 -verbose 1
elapsed "detailed route"
set left [route_cleanup_rounds $block $reports/${tag}_drt_violations.rpt 3 on_clock_net]
if {$left} {
  utl::warn FLW 92 "$left routing violations remain ($reports/${tag}_drt_violations.rpt)."
}
set_thread_count $::env(FLOW_THREADS)
elapsed "clean-up"

# FILL AND VIEWS
source flow/scripts/fill.tcl
write_views_and_extract

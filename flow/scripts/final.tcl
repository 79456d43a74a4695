set build $::env(FLOW_BUILD)
set reports $build/reports
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_ROUTED)
set ::env(FLOW_CORNERS) "SS FF"
source flow/scripts/libraries.tcl
source flow/parasitics.tcl
source flow/scripts/vt_swap.tcl
set start [clock seconds]
proc elapsed {step} {
  utl::info FLW 30 "$step done at [expr {[clock seconds] - $::start}] s."
}
set block [ord::get_db_block]

# NET NAMES
# net_names.tcl: nets that share a cell's name are renamed, for the netlist and the SPEF, as the
# extraction of the routed database (extract.tcl) renamed them before it wrote its SPEF.
source flow/scripts/net_names.tcl
utl::info FLW 66 "[rename_nets_apart $block] nets renamed apart from the cells of the same name."

# THRESHOLD VOLTAGE ON THE EXTRACTION
# Route-15's repair met setup on its estimates (+15.5 ps at SS) and missed it by 24.7 ps over 9
# endpoints once its new nets were routed and extracted, with no SLVT cell in the design. Cells on
# the paths that fail on the extraction of the routed database take faster flavours (vt_swap.tcl),
# which keeps every wire; cells with less than 10 ps of hold slack keep theirs. Up to three rounds,
# each timed again on the same extraction.
set routed_spef [file rootname $::env(FLOW_ROUTED)].spef
if {![file exists $routed_spef]} {
  utl::error FLW 97 "no extraction of the routed database: $routed_spef"
}
read_spef -corner SS $routed_spef
read_spef -corner FF $routed_spef
# The constraints are read after the parasitics, as sign-off reads them: at_mean_arrival takes the
# port budgets' reference register from the clock latencies of that moment. Read before them, it
# took another register: on route-18's final database the flow read +8.7 ps of setup at SS from
# ing_valid and sign-off -10.5 ps; with the extraction read first, -10.7 ps
# (runs/route-18/reference_pin_read_order.txt). The parasitics are read again after the constraints
# for their output loads.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner SS $routed_spef
read_spef -corner FF $routed_spef
proc worst_slacks_ps {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
lassign [worst_slacks_ps] setup_before hold_before
for {set round 0} {$round < 3} {incr round} {
  lassign [worst_slacks_ps] setup hold
  if {$setup >= 0} {
    break
  }
  if {[threshold_voltage_swaps 10.0] == 0} {
    break
  }
}
lassign [worst_slacks_ps] setup_after hold_after
lassign [threshold_voltage_counts] cell_count slvt_count
utl::info FLW 98 [format "threshold voltage swap on the extraction: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps (worst over SS and FF); %d of %d cells SLVT." \
  $setup_before $setup_after $hold_before $hold_after $slvt_count $cell_count]
elapsed "threshold voltage swap"

# FILL
source flow/scripts/fill.tcl
global_connect
check_placement -verbose
elapsed "fill"

# VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/6_final.odb.new
write_def $build/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/6_final.v
elapsed "views"

# REPORTS AT SS, EXTRACTED
# The timer takes the extraction only from a SPEF read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner SS $build/6_final.spef
read_spef -corner FF $build/6_final.spef
source flow/scripts/stage_reports.tcl
stage_reports final
elapsed "reports"
file rename -force $build/6_final.odb.new $build/6_final.odb

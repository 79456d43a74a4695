set build $::env(FLOW_BUILD)
set stage $::env(FLOW_EXTRACT_STAGE)
set_thread_count $::env(FLOW_THREADS)
read_db $build/6_$stage.odb
# The repair session renames the same nets before it reads this SPEF (net_names.tcl).
source flow/scripts/net_names.tcl
utl::info FLW 66 "[rename_nets_apart [ord::get_db_block]] nets renamed apart from the cells of the same name."
set ::env(FLOW_CORNERS) "SS FF"
source flow/scripts/libraries.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# EXTRACTION
# This session never writes the database back: extraction reorders every wire and drops the
# detailed router's patches (176,676 patch rectangles in route-4's DEF, 780 after extraction).
# One set of rules serves both corners, and the timer takes it only from a SPEF read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/6_$stage.spef
read_spef -corner SS $build/6_$stage.spef
read_spef -corner FF $build/6_$stage.spef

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
read_spef -corner SS $build/6_$stage.spef
read_spef -corner FF $build/6_$stage.spef

# REPORTS
source flow/scripts/stage_reports.tcl
stage_reports ${stage}_extracted

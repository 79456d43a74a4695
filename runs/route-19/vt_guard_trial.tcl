# Threshold-voltage swap guard on route-19's final base database, in a session like the final
# stage's (SS and FF, the final extraction read before and after the constraints). The setup
# uncertainty is raised from 28 to 400 ps in this session only, so that paths fail and the swap has
# candidates (the 200 worst are swapped); the database is not written. Run from the checkout:
#   FLOW_BUILD=<build>/flow FLOW_SDC=constraints/bodhran_mow.sdc openroad -no_init -exit runs/route-19/vt_guard_trial.tcl
set build $::env(FLOW_BUILD)
read_db $build/6_final.odb
set ::env(FLOW_CORNERS) "SS FF"
source flow/scripts/libraries.tcl
source flow/scripts/vt_swap.tcl
set spef $build/6_final.spef
read_spef -corner SS $spef
read_spef -corner FF $spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner SS $spef
read_spef -corner FF $spef
set_clock_uncertainty -setup 400 [all_clocks]

# Candidates as threshold_voltage_swap takes them: an output with failing setup slack and an RVT cell
set candidates 0
set below 0
set shown 0
foreach pin [get_pins -hierarchical -filter "direction == output"] {
  set slack [pin_slack_ps $pin slack_max]
  if {$slack eq "" || $slack >= 0} {
    continue
  }
  if {![string match *_R [get_property [$pin instance] ref_name]]} {
    continue
  }
  incr candidates
  set hold [pin_slack_ps $pin slack_min]
  if {$hold ne "" && $hold < 10.0} {
    incr below
    if {$shown < 5} {
      puts [format "below the guard: %s setup %.1f ps, hold %.1f ps (read as %.0f with the factor of 1000)" \
        [get_full_name $pin] $slack $hold [expr {$hold * 1000.0}]]
      incr shown
    }
  }
}
puts "RVT cells on failing paths: $candidates; with less than 10 ps of hold slack: $below"
threshold_voltage_swap R L 200 10.0

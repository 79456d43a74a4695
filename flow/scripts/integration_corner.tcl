source flow/scripts/figure_common.tcl

# FIGURES FOR THE INTEGRATION NOTES, ONE CORNER
# What the top's owner needs from a final database at the corner FLOW_CORNER (SS, TT or FF), in a
# session of its own, since a session with several corners loaded times the fast corner with the
# slow delays: the clock insertion delay from each clock pin to the flip-flops and SRAMs, and the
# worst port paths against the budgets of the constraints. At SS it also gives the pins used on
# each edge. Each figure prints one FIGURE line; one that cannot be computed prints a FAIL line.

set corner [setting FLOW_CORNER SS]
set report [open $figures_dir/integration_[string tolower $corner].rpt w]
section database {
  read_database FIGURE_ODB
  set sdc [need_file FLOW_SDC [setting FLOW_SDC constraints/bodhran_mow.sdc]]
}
if {$figure_failures} {
  close $report
  finish
}
set block [ord::get_db_block]

# The constraints take the port budgets' reference register from the clock latencies when they
# are read, so the extraction comes first, as in sign-off; it is read again after them for the
# outputs' set_load.
unset -nocomplain ::env(FLOW_CORNERS)
section timing {
  source flow/scripts/libraries.tcl
  set parasitics [load_parasitics integration]
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  reload_parasitics
  sta::worst_slack_cmd max
}
if {$figure_failures} {
  close $report
  finish
}
puts $report "Integration figures at $corner, [setting FIGURE_ODB {}], parasitics $parasitics"

set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [[$inst getMaster] getName]
  }
}

# Arrival of the rising edge from the clock pin, midway between its early and late values
proc arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# CLOCK INSERTION DELAY
set label [string tolower $corner]
foreach clock_name {clk_core clk_ring} {
  section ${clock_name}_insertion {
    set clock [get_clocks $clock_name]
    if {$clock eq ""} {
      error "no clock $clock_name in the constraints"
    }
    set flops {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_names} {
        lappend macros $pin
      } else {
        lappend flops $pin
      }
    }
    foreach kind {flops sram} pins [list $flops $macros] {
      if {![llength $pins]} {
        continue
      }
      set times [lmap pin $pins {arrival $pin}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $report [format "%-9s %-5s %6d pins: %.1f to %.1f ps, mean %.1f ps" $clock_name $kind [llength $pins] \
        $low $high $mean]
      figure ${label}_${clock_name}_${kind}_insertion_min_ps [format %.1f $low]
      figure ${label}_${clock_name}_${kind}_insertion_max_ps [format %.1f $high]
      figure ${label}_${clock_name}_${kind}_insertion_mean_ps [format %.1f $mean]
    }
  }
}

# PORT PATHS
# The worst path from an input port and to an output port, setup and hold, in the functional
# constraints; the clock ports are left out.
proc worst_port_path {kind delay} {
  set ports {}
  foreach port [expr {$kind eq "input" ? [all_inputs] : [all_outputs]}] {
    if {[regexp {^(clk|ring_clk)$} [get_full_name $port]]} {
      continue
    }
    lappend ports $port
  }
  if {$kind eq "input"} {
    set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst eq ""} {
    error "no timed $delay path [expr {$kind eq {input} ? {from} : {to}}] an $kind port"
  }
  return $worst
}

foreach kind {input output} {
  foreach delay {max min} check {setup hold} {
    section ${kind}_${check} {
      lassign [worst_port_path $kind $delay] slack start end
      puts $report [format "%-6s ports, %-5s: worst slack %.1f ps, %s to %s" $kind $check $slack $start $end]
      figure ${label}_${kind}_${check}_slack_ps [format %.1f $slack]
      figure ${label}_${kind}_${check}_path "$start->$end"
    }
  }
}

# PINS USED ON EACH EDGE
# The placed signal pins on the north, south and west edges, and the span that they take.
if {$corner eq "SS"} {
  section pins {
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set spans {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set bpins [$bterm getBPins]
      if {![llength $bpins] || ![llength [[lindex $bpins 0] getBoxes]]} {
        error "pin [$bterm getName] is not placed"
      }
      set box [lindex [[lindex $bpins 0] getBoxes] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMax] >= [$die yMax]} {
        set edge north
        set at $x
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set at $x
      } elseif {[$box xMin] <= [$die xMin]} {
        set edge west
        set at $y
      } else {
        error "pin [$bterm getName] at ($x, $y) is on no planned edge"
      }
      dict lappend spans $edge [expr {$at / double($dbu)}]
    }
    foreach edge {north south west} {
      if {![dict exists $spans $edge]} {
        error "no pin on the $edge edge"
      }
      set places [dict get $spans $edge]
      set low [tcl::mathfunc::min {*}$places]
      set high [tcl::mathfunc::max {*}$places]
      puts $report [format "%-5s edge: %d pins from %.1f to %.1f um" $edge [llength $places] $low $high]
      figure pins_${edge}_count [llength $places]
      figure pins_${edge}_from_um [format %.1f $low]
      figure pins_${edge}_to_um [format %.1f $high]
    }
  }
}

close $report
finish

# THRESHOLD VOLTAGE BY SLACK
# Used by repair_route.tcl (its timing round) and final.tcl (on the extraction of the repaired
# routing). Cells with a failing setup slack at their output take the next faster flavour of the
# same size, R to L and then L to SL, worst first. The flavours share one layout apart from the
# implant, so their wires stay and no net is routed again. SLVT stops at 28% of the cells (the
# specification's limit); clock drivers keep their cells. A cell whose output has less hold slack
# than hold_margin_ps at any loaded corner keeps its cell, since a faster cell shortens hold paths
# through it too. A session that must leave setup_margin_ps of slack (the ECO) takes cells whose
# setup slack is under that margin as failing.

# The slack of a pin in ps, or "" where no path is timed through it. The sessions read the kit's
# Liberty first, so get_property gives time in its unit, ps.
proc pin_slack_ps {pin kind} {
  set slack [get_property $pin $kind]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

proc threshold_voltage_swap {from to limit hold_margin_ps {setup_margin_ps 0.0}} {
  set candidates {}
  set held 0
  foreach pin [get_pins -hierarchical -filter "direction == output"] {
    set slack [pin_slack_ps $pin slack_max]
    if {$slack eq "" || $slack >= $setup_margin_ps} {
      continue
    }
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    if {![regsub "_$from\$" $master "_$to" faster] || [get_lib_cells -quiet */$faster] eq ""} {
      continue
    }
    set net [[[sta::sta_to_db_inst $inst] findITerm [get_property $pin lib_pin_name]] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set hold [pin_slack_ps $pin slack_min]
    if {$hold ne "" && $hold < $hold_margin_ps} {
      incr held
      continue
    }
    dict set candidates [get_property $inst full_name] [list $slack $inst $faster]
  }
  set swapped 0
  foreach entry [lsort -real -index 0 [dict values $candidates]] {
    if {$swapped >= $limit} {
      break
    }
    lassign $entry slack inst faster
    replace_cell $inst [lindex [get_lib_cells */$faster] 0]
    incr swapped
  }
  utl::info FLW 70 "$swapped of [dict size $candidates] cells on failing paths swapped from $from to $to;\
 $held kept for their hold slack."
  return $swapped
}

# {cells slvt}: standard cells in the block and how many of them are SLVT
proc threshold_voltage_counts {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      incr cells
      if {[string match *_SL [[$inst getMaster] getName]]} {
        incr slvt
      }
    }
  }
  return [list $cells $slvt]
}

# R to L, then L to SL within the SLVT limit; returns the cells swapped
proc threshold_voltage_swaps {hold_margin_ps {setup_margin_ps 0.0}} {
  lassign [threshold_voltage_counts] cells slvt
  set swapped [threshold_voltage_swap R L $cells $hold_margin_ps $setup_margin_ps]
  incr swapped [threshold_voltage_swap L SL [expr {max(0, int(0.28 * $cells) - $slvt)}] $hold_margin_ps \
    $setup_margin_ps]
  return $swapped
}

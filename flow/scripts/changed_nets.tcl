# CHANGES TO A ROUTED DATABASE
# Shared by the repair after routing (repair_route.tcl) and the ECO (eco/eco.tcl): the record of
# cells and nets before a repair, legalization of what the repair changed, the wires that the
# router must lay again, and the check of changed nets on their global routes.

proc footprint {master} {
  regsub {_(R|L|SL)$} $master {} base
  return $base
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

# Cells (footprint, place, orientation, status) and the pins of each net, as the repair found them
proc record_cells_and_pins {} {
  set ::cells_before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::cells_before [$inst getName] [list [footprint [[$inst getMaster] getName]] \
      [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  set ::pins_before {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set ::pins_before [$net getName] [net_pins $net]
    }
  }
}

# LEGALIZATION OF CHANGED CELLS
# Cells that kept their place and footprint are locked, so that only new and resized cells move.
proc legalize_changed_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[lindex [dict get $::cells_before $name] 0] eq [footprint [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  move_into_free_rows
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# A cell is changed when it is new, or moved, turned or changed footprint.
proc cell_changed {inst} {
  set name [$inst getName]
  if {![dict exists $::cells_before $name]} {
    return 1
  }
  lassign [dict get $::cells_before $name] base location orient
  return [expr {$base ne [footprint [[$inst getMaster] getName]] || $location ne [$inst getLocation] \
    || $orient ne [$inst getOrient]}]
}

# A net is changed when it is new, its pins changed, or one of its cells changed.
proc net_changed {net} {
  set name [$net getName]
  if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[cell_changed [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

# WIRES OF CHANGED NETS
# A changed net loses its wires; returns the number of routed nets cleared.
proc clear_changed_wires {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    if {[net_changed $net]} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

# worst transition in ps over a net's pins at the corners loaded
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# ROUTED AGAINST ESTIMATED TRANSITION
# A net over the limit on the extraction is repaired on placement estimates, and a net that the
# router laid far longer than its Steiner tree (round full rows) reads far lower on them than once
# routed; its repair then passes on the estimates and misses again once routed. Each such net's
# ratio, its worst transition on the extraction over its worst on placement estimates, is taken in
# one estimate of every net, after which the extraction is read again for the corners loaded.
proc routed_to_estimate_ratios {names spef} {
  if {[llength $names] == 0} {
    return {}
  }
  set extracted {}
  foreach name $names {
    dict set extracted $name [net_slew [sta::find_net $name]]
  }
  estimate_parasitics -placement
  set ratios {}
  foreach name $names {
    set estimated [net_slew [sta::find_net $name]]
    dict set ratios $name [expr {$estimated > 0.0 ? [dict get $extracted $name] / $estimated : 1.0}]
  }
  foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $spef
  }
  foreach name $names {
    set again [net_slew [sta::find_net $name]]
    if {abs($again - [dict get $extracted $name]) > 0.01} {
      utl::error FLW 108 [format "net %s reads %.2f ps after the extraction is read again, %.2f ps before" \
        $name $again [dict get $extracted $name]]
    }
  }
  return $ratios
}

# The repair of such nets on placement estimates then keeps, for each net, the margin that its
# ratio asks for, 1 - 1/ratio, rounded up to 5% and between base_margin and 85%: repair_design
# runs once for each margin with only that margin's nets open. Returns {margin nets} pairs.
proc repair_design_by_ratio {ratios base_margin args} {
  set groups {}
  dict for {name ratio} $ratios {
    set margin [expr {min(85, max($base_margin, 5 * int(ceil(20.0 * (1.0 - 1.0 / max($ratio, 1.0))))))}]
    dict lappend groups $margin $name
  }
  set block [ord::get_db_block]
  set done {}
  foreach margin [lsort -integer [dict keys $groups]] {
    set open {}
    foreach name [dict get $groups $margin] {
      dict set open $name 1
    }
    set closed {}
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $open [$net getName]]} {
        $net setDoNotTouch 1
        lappend closed $net
      }
    }
    repair_design -slew_margin $margin -cap_margin 5 {*}$args
    foreach net $closed {
      $net setDoNotTouch 0
    }
    lappend done $margin [llength [dict get $groups $margin]]
  }
  return $done
}

# CHANGED NETS ON THEIR GLOBAL ROUTES
# The repair judges the nets that it changes on placement estimates, but the incremental global
# route can lay such a net far longer than its Steiner tree: where the rows that it crosses have no
# tracks left, it goes round them, and a net of a few loads then reads several times the limit once
# routed. After each incremental global route every net is therefore estimated from its global
# route, and a changed signal net with a pin over the limit less margin percent is repaired again
# on those routes (repair_design with the global routes as its parasitics source and the same
# margin, every other net dont_touch, and no long-wire buffering, which would string buffers along
# a detour), legalized and routed globally again, up to max_checks checks. The detailed router
# follows the global routes, but their estimates still miss its result both ways on single nets of
# the crowded south strip, by up to half of the global routes' figure; the margin covers that.
# The global router keeps the congestion report's name as given, so congestion_report is a variable
# that lives for the whole session, the one that its first incremental route was given.
# Returns the changed nets still over the bar at the last check, as a dict of name and worst ps.
proc changed_nets_over_limit {bar} {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || ![net_changed $net]} {
      continue
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      continue
    }
    set worst [net_slew $sta_net]
    if {$worst > $bar} {
      dict set over [$net getName] $worst
    }
  }
  return $over
}

proc check_changed_nets_on_global_routes {tag limit margin max_checks congestion_report} {
  set block [ord::get_db_block]
  set bar [expr {$limit * (1.0 - $margin / 100.0)}]
  for {set check 1} {1} {incr check} {
    estimate_parasitics -global_routing
    set over [changed_nets_over_limit $bar]
    set changed 0
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [net_changed $net]} {
        incr changed
      }
    }
    set worst 0.0
    set worst_name ""
    dict for {name slew} $over {
      if {$slew > $worst} {
        set worst $slew
        set worst_name $name
      }
    }
    utl::info FLW 105 [format "%s: global routes, check %d: %d changed signal nets, %d with a pin over %.1f ps%s." \
      $tag $check $changed [dict size $over] $bar \
      [expr {[dict size $over] ? [format ", worst %.1f ps on %s" $worst $worst_name] : ""}]]
    if {[dict size $over] == 0 || $check >= $max_checks} {
      return $over
    }
    global_route -start_incremental
    est::set_parasitics_src global_routing
    set closed {}
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $over [$net getName]]} {
        $net setDoNotTouch 1
        lappend closed $net
      }
    }
    # The resizer builds a net's tree from its global route and stops (RSZ-0074) where that route
    # misses some of the net's pins; such a net is closed and the repair runs again.
    for {set attempt 1} {1} {incr attempt} {
      utl::teeStringBegin
      set failed [catch {repair_design -max_wire_length 500 -slew_margin $margin -cap_margin 5} message]
      set text [utl::teeStringEnd]
      if {!$failed} {
        break
      }
      if {$attempt >= 20 || ![regexp {RSZ-0074\] Failed to build tree from global routes for pin '[^']*' and net '([^']+)'} \
        $text -> bad_name]} {
        error $message
      }
      set bad [$block findNet $bad_name]
      if {$bad eq "NULL" || [$bad isDoNotTouch]} {
        error $message
      }
      $bad setDoNotTouch 1
      lappend closed $bad
      utl::warn FLW 109 "$tag: check $check: $bad_name has no complete global route; it is left to the next round."
    }
    foreach net $closed {
      $net setDoNotTouch 0
    }
    legalize_changed_cells
    utl::info FLW 106 "$tag: check $check: [clear_changed_wires] routed nets lose their wires for the router."
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
  }
}

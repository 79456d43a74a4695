# WIRE REMOVAL FOR ANOTHER PASS OF THE DETAILED ROUTER
# Used by drt.tcl (clean-up rounds after the detailed route) and repair_route.tcl (nets changed by
# the repair). A net whose wires are removed keeps its pins; the incremental global route gives it
# new guides and the detailed router routes it again beside the kept wires.

# Kept wires that end on a gcell line inside one of their pins.
# The router's first pass splits wires at the edges of its worker boxes, which lie on gcell lines,
# so a kept wire can end exactly on such a line on top of a long pin (the M2 part of SE on SDFHx1).
# A new pass with the same boxes then finds that pin from the worker on the far side, where the pin
# has no access point, and stops with DRT-1231. Such nets lose their wires; the procedure returns
# how many.
proc clear_edge_wires {block} {
  set grid [$block getGCellGrid]
  set lines_x {}
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  set lines_y {}
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  set decoder [odb::dbWireDecoder]
  set edge_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set points {}
    set layer ""
    set x ""
    set y ""
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        if {$layer in {M1 M2} && ([dict exists $lines_x $x] || [dict exists $lines_y $y])} {
          lappend points [list $x $y]
        }
      } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        # A via stands at the last point read.
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        if {[[$via getBottomLayer] getName] in {M1 M2} && ([dict exists $lines_x $x] || [dict exists $lines_y $y])} {
          lappend points [list $x $y]
        }
        set layer [[$decoder getLayer] getName]
      }
    }
    set on_pin 0
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      foreach point $points {
        lassign $point px py
        if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
          set on_pin 1
        }
      }
    }
    if {$on_pin} {
      odb::dbWire_destroy [$net getWire]
      incr edge_nets
    }
  }
  return $edge_nets
}

# Nets named by the detailed router's violation report (-output_drc). Each violation lists its
# sources on a line "srcs: net:NAME inst:NAME iterm:INST/PIN ..."; a pin stands for its net. Supply
# nets are left out. Returns a dictionary: violations, nets (signal nets, each once), unnamed
# (violations with no signal net among their sources).
proc violation_nets {block report} {
  set violations 0
  set with_net 0
  set nets {}
  set stream [open $report r]
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr violations
      continue
    }
    if {![string match "srcs:*" $line]} {
      continue
    }
    set named 0
    foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
      set net NULL
      if {[string match "net:*" $source]} {
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ ""} $name]]
        }
      } elseif {[string match "iterm:*" $source]} {
        set name [string range $source 6 end]
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
          set iterm [$block findITerm [string map {\\ ""} $name]]
        }
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net eq "NULL" || $net eq ""} {
        continue
      }
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set nets [$net getName] $net
      set named 1
    }
    incr with_net $named
  }
  close $stream
  set unnamed [expr {$violations - $with_net}]
  return [dict create violations $violations nets $nets unnamed $unnamed]
}

# CELLS BESIDE A VIOLATION
# Standard cells with a pin of a named net within 0.5 um of the violation's box.
proc cells_at_violations {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(0.5 * $dbu)}]
  set cells {}
  set names {}
  set stream [open $report r]
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {[string match "srcs:*" $line]} {
      set names [lmap source [lrange [regexp -all -inline {\S+} $line] 1 end] {
        expr {[string match "net:*" $source] ? [string range $source 4 end] : ""}
      }]
      continue
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      continue
    }
    set x1 [expr {round($x1 * $dbu) - $reach}]
    set y1 [expr {round($y1 * $dbu) - $reach}]
    set x2 [expr {round($x2 * $dbu) + $reach}]
    set y2 [expr {round($y2 * $dbu) + $reach}]
    foreach name $names {
      if {$name eq ""} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        set box [$iterm getBBox]
        if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
          dict set cells [$inst getName] $inst
        }
      }
    }
  }
  close $stream
  return [dict values $cells]
}

# CLEAN-UP ROUNDS
# Each round takes the wires of the nets that the remaining violations in the router's report name
# and of the nets that end on a gcell line inside a pin, and routes them again from new guides
# beside the kept wires. The last violations are mostly pin-access clashes between neighbouring
# cells, which rerouting alone does not clear (route-8: an output and an input of two abutting
# port-row cells, 36 nm apart on M2, through two rounds). The cells beside each violation therefore
# get a site of padding on each side and are legalized with every other cell locked, and all their
# nets are routed again too. Used after the detailed route (route_cleanup.tcl), the repair after
# routing and the ECO. A cell for which the command prefix keep returns 1 (the clock-tree drivers
# in the base flow, the frozen clock tree in the ECO) stays where it is. The rounds stop once a
# round leaves as many violations as it found or more: on route-11 three rounds at one SRAM corner
# went from 2 to 2, 5 and 8 in 1.5 hours (runs/route-11.rst). Returns the violations left in the
# report.
proc route_cleanup_rounds {block report rounds {keep {}}} {
  set stem [file rootname $report]
  set before -1
  for {set round 1} {$round <= $rounds} {incr round} {
    set found [violation_nets $block $report]
    set violations [dict get $found violations]
    utl::info FLW 60 "[dict size [dict get $found nets]] nets named by $violations violations\
 ([dict get $found unnamed] without a signal net) before clean-up round $round."
    if {$violations == 0} {
      return 0
    }
    if {$before >= 0 && $violations >= $before} {
      utl::warn FLW 67 "clean-up round [expr {$round - 1}] left $violations violations of $before; no more rounds."
      return $violations
    }
    set before $violations
    file copy -force $report ${stem}_before_round$round.rpt
    set nets [dict get $found nets]
    global_route -start_incremental
    set spread [cells_at_violations $report]
    if {$keep ne ""} {
      set movable {}
      foreach inst $spread {
        if {![{*}$keep $inst]} {
          lappend movable $inst
        }
      }
      set spread $movable
    }
    set statuses {}
    foreach inst [$block getInsts] {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      if {[$inst getPlacementStatus] in {PLACED FIRM}} {
        $inst setPlacementStatus LOCKED
      }
    }
    foreach inst $spread {
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
    if {[llength $spread]} {
      set cells [lmap inst $spread {sta::find_instance [$inst getName]}]
      set_placement_padding -instances $cells -left 1 -right 1
      if {[catch {detailed_placement} message]} {
        utl::warn FLW 65 "round $round: legalization with padding stopped: $message"
      }
      set_placement_padding -instances $cells -left 0 -right 0
    }
    foreach inst [$block getInsts] {
      set status [dict get $statuses [$inst getName]]
      if {[$inst getPlacementStatus] ne $status} {
        $inst setPlacementStatus $status
      }
    }
    check_placement -verbose
    utl::info FLW 64 "round $round: [llength $spread] cells beside the violations legalized with a site of padding:\
 [lmap inst $spread {list [$inst getName] [$inst getLocation]}]"
    set cleared 0
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    set edge_nets [clear_edge_wires $block]
    utl::info FLW 61 "round $round: $cleared named nets and $edge_nets nets ending inside a pin on a gcell line\
 lose their wires."
    global_route -end_incremental -allow_congestion -congestion_report_file ${stem}_round${round}_congestion.rpt
    detailed_route -output_drc $report -droute_end_iter 16 -verbose 1
    utl::info FLW 30 "clean-up round $round done."
  }
  return [dict get [violation_nets $block $report] violations]
}

# CLOCK-TREE DRIVERS
# Returns 1 for a cell with an output on a clock net: a tree buffer, a clock gate or a gate copy.
# The clean-up rounds of the base flow pass it as keep. On route-9 the rounds padded and moved 34,
# 29 and 31 clock-tree cells beside rectangle-only violations, each move rerouted whole tree nets,
# and the violations rose from 235 to 722 (runs/route-9.rst). Flip-flops may still move: their
# clock pin is an input.
proc drives_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# NETS WITH A NON-DEFAULT RULE
# On route-8r the router put rerouted nets 60 nm from the clock trunk's double-width M5 wires, which
# it had kept, and sign-off's check found four M5 spacing pairs there that the router had not
# reported. Whenever nets are rerouted, the nets with a non-default rule lose their wires too and
# are rerouted with them; the procedure returns how many.
proc clear_rule_wires {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

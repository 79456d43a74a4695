# SCAN REORDER (DR-10)
# After the clock tree the chains are formed again so that neighbours share a clock leaf net. Chain
# 15 keeps the ring_clk flip-flops and chains 0 to 14 share the clk flip-flops. A synchronizer's
# first stage stays right before its second stage. Writes reports/scan_chains.rpt, one line a chain:
# chain <n> <clock port> <length>.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Loads of a net, through buffers that repair put on the way.
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[scan_loads [$output getNet]]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Port names of bus bits are stored with escaped brackets.
set scan_ports {}
foreach bterm [$block getBTerms] {
  dict set scan_ports [string map {\\ ""} [$bterm getName]] $bterm
}

# TRACE
set scan_chains {}
set scan_gate_pins {}
set scan_head_nets {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[dict get $scan_ports "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set next ""
    foreach iterm [scan_loads $net] {
      set inst [$iterm getInst]
      set pin_name [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst] && $pin_name eq "SI"} {
        set next $inst
        if {[llength $flops] == 0} {
          set head_net [$iterm getNet]
        }
        break
      }
      if {[$inst getName] eq "scan_out_gate_$chain" && $pin_name eq "B"} {
        dict set scan_gate_pins $chain $iterm
      }
    }
    if {$next eq ""} {
      break
    }
    if {[llength $flops] > 25000} {
      utl::error FLW 50 "chain $chain does not end"
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  if {![dict exists $scan_gate_pins $chain]} {
    utl::error FLW 51 "chain $chain does not reach scan_out_gate_$chain"
  }
  if {[llength $flops] == 0} {
    utl::error FLW 52 "chain $chain is empty"
  }
  dict set scan_head_nets $chain $head_net
  lappend scan_chains $flops
}

# ORDER
# The flip-flops of a clock domain are ordered by clock gate, then by leaf net, and cut into
# segments that the domain's chains take in turn, so the chains have equal length: neighbours share
# a leaf net except where the order moves to the next leaf (mostly a sibling under the same gate),
# the next gate or the next segment. Gates go west to east by the
# mean place of their flip-flops; a gate's leaves and a leaf's flip-flops follow by nearest
# neighbour.
proc flop_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest-neighbour order of items {x y payload} from a point; returns {payloads last_xy}
proc nearest_order {items start_xy} {
  set order {}
  lassign $start_xy last_x last_y
  while {[llength $items]} {
    set best_index 0
    set best_distance ""
    for {set i 0} {$i < [llength $items]} {incr i} {
      lassign [lindex $items $i] x y
      set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set best_index $i
      }
    }
    lassign [lindex $items $best_index] last_x last_y payload
    lappend order $payload
    set items [lreplace $items $best_index $best_index]
  }
  return [list $order [list $last_x $last_y]]
}

array set domain_chains {clk {} ring_clk {}}
array set domain_units {clk {} ring_clk {}}
for {set chain 0} {$chain < 16} {incr chain} {
  set domain [expr {$chain == 15 ? "ring_clk" : "clk"}]
  lappend domain_chains($domain) $chain
  # units: a flip-flop, or a synchronizer's first stage with its second stage
  set flops [lindex $scan_chains $chain]
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set inst [lindex $flops $index]
    if {[string match *sync.first_stage* [$inst getName]]} {
      set unit [list $inst [lindex $flops [expr {$index + 1}]]]
      incr index
    } else {
      set unit [list $inst]
    }
    lappend domain_units($domain) $unit
  }
}

# Segments a chain is dealt (see the cut below): with 8 and 15 core chains, a chain's first
# flip-flop lies in the westmost 15 of 120 segments, and the links between its segments jump about
# one eighth of the die.
set scan_segments_per_chain 8
set scan_links 0
set scan_shared 0
array set chain_flops {}
for {set chain 0} {$chain < 16} {incr chain} {
  set chain_flops($chain) {}
}
foreach domain {clk ring_clk} {
  set chains $domain_chains($domain)
  set units $domain_units($domain)
  # gate -> leaf -> units
  set tree {}
  set leaf_gate {}
  foreach unit $units {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    set leaf_name [$leaf getName]
    if {![dict exists $leaf_gate $leaf_name]} {
      dict set leaf_gate $leaf_name [clock_gate_of $leaf]
    }
    dict lappend tree [dict get $leaf_gate $leaf_name] $leaf_name $unit
  }
  # the tree dict holds gate -> flat list {leaf unit leaf unit ...}; regroup by leaf
  set gates {}
  dict for {gate pairs} $tree {
    set leaves {}
    set sum_x 0.0
    set count 0
    foreach {leaf unit} $pairs {
      dict lappend leaves $leaf $unit
      lassign [flop_xy [lindex $unit 0]] x y
      set sum_x [expr {$sum_x + $x}]
      incr count
    }
    lappend gates [list [expr {$sum_x / $count}] $gate $leaves]
  }
  set order {}
  set last_xy [list 0 0]
  foreach gate_entry [lsort -real -index 0 $gates] {
    set leaves [lindex $gate_entry 2]
    set leaf_items {}
    dict for {leaf leaf_units} $leaves {
      set sum_x 0.0
      set sum_y 0.0
      foreach unit $leaf_units {
        lassign [flop_xy [lindex $unit 0]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set n [llength $leaf_units]
      lappend leaf_items [list [expr {$sum_x / $n}] [expr {$sum_y / $n}] $leaf]
    }
    lassign [nearest_order $leaf_items $last_xy] leaf_order
    foreach leaf $leaf_order {
      set unit_items {}
      foreach unit [dict get $leaves $leaf] {
        lassign [flop_xy [lindex $unit 0]] x y
        lappend unit_items [list $x $y $unit]
      }
      lassign [nearest_order $unit_items $last_xy] unit_order last_xy
      foreach unit $unit_order {
        lappend order $unit
      }
    }
  }
  # Cut into segments of equal flip-flop count, never inside a unit, and deal the segments to the
  # domain's chains in turn: segment s goes to chain s mod n. Every chain then starts in the
  # westmost n segments, near the scan-in pins on the west edge, and runs east in
  # $scan_segments_per_chain pieces. Route-12's one cut per chain started chain 9 about 60% of the
  # way east, and its global route read setup at SS -76.8 ps from scan_in[9] to that first
  # flip-flop. Each chain gains segments - 1 links between segments, which join different leaves.
  set total 0
  foreach unit $order {
    incr total [llength $unit]
  }
  set segments [expr {[llength $chains] * $scan_segments_per_chain}]
  set taken 0
  foreach unit $order {
    set segment [expr {int(double($taken) * $segments / $total)}]
    set chain [lindex $chains [expr {$segment % [llength $chains]}]]
    lappend chain_flops($chain) {*}$unit
    incr taken [llength $unit]
  }
}
set reordered {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend reordered $chain_flops($chain)
}
set flop_total 0
foreach flops $scan_chains {
  incr flop_total [llength $flops]
}
set reordered_total 0
foreach flops $reordered {
  incr reordered_total [llength $flops]
}
if {$reordered_total != $flop_total} {
  utl::error FLW 53 "the reorder has $reordered_total flip-flops, the chains had $flop_total"
}

# CONNECT
# Buffers that drove only scan inputs are removed with their nets; repair buffers the new wires.
set scan_orphans {}
for {set chain 0} {$chain < 16} {incr chain} {
  set order [lindex $reordered $chain]
  foreach inst $order {
    set si [$inst findITerm SI]
    set old [$si getNet]
    $si disconnect
    if {$old ne "NULL"} {
      dict set scan_orphans [$old getName] $old
    }
  }
  set gate_pin [dict get $scan_gate_pins $chain]
  set old [$gate_pin getNet]
  $gate_pin disconnect
  dict set scan_orphans [$old getName] $old
  set previous [dict get $scan_head_nets $chain]
  set previous_inst ""
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    if {$previous_inst ne ""} {
      incr scan_links
      if {[[$inst findITerm CLK] getNet] eq [[$previous_inst findITerm CLK] getNet]} {
        incr scan_shared
      }
    }
    set previous [[$inst findITerm QN] getNet]
    set previous_inst $inst
  }
  $gate_pin connect $previous
}

# Returns the number of buffers removed.
proc remove_if_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
      return [expr {1 + [remove_if_unloaded $input]}]
    }
    return 1
  }
  return 0
}
set scan_removed 0
dict for {name net} $scan_orphans {
  if {[$block findNet $name] ne "NULL"} {
    incr scan_removed [remove_if_unloaded $net]
  }
}

# REPORT
set chain_report [open $reports/scan_chains.rpt w]
for {set chain 0} {$chain < 16} {incr chain} {
  puts $chain_report "chain $chain [expr {$chain == 15 ? "ring_clk" : "clk"}] [llength [lindex $reordered $chain]]"
}
close $chain_report
utl::info FLW 54 "Scan reorder: $scan_shared of $scan_links chain links share a clock leaf net; $scan_removed scan buffers removed."

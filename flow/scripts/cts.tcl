set build $::env(FLOW_BUILD)
set reports $build/reports
set_thread_count $::env(FLOW_THREADS)
read_db $build/4_place.odb
# Slow and fast corners in one session: setup repair at SS, hold repair at FF
set ::env(FLOW_CORNERS) "SS FF"
source flow/scripts/libraries.tcl
source flow/scripts/routing_layers.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL}
source flow/scripts/clock_arrival.tcl
source flow/scripts/legalize.tcl
set start [clock seconds]
proc elapsed {step} {
  utl::info FLW 30 "$step done at [expr {[clock seconds] - $::start}] s."
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# WIRE VALUES
source flow/parasitics.tcl
# Tree nets above the leaves route on M6 and M7 (routing_layers.tcl), so their estimates take those
# layers' values; the fitted clock value of parasitics.tcl came from route-4, whose tree nets ran
# on M4 to M7.
set_wire_rc -clock -layers {M6 M7}

# CONSTRAINTS, IDEAL CLOCKS
read_sdc $::env(FLOW_SDC)
source flow/scripts/flow_constraints.tcl

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would put the SRAMs on a macro tree of their own; they are hung on the register
# tree after it is built, ahead of their pin registers (DR-9).
set sram_clock_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set sram_clock_nets [$inst getName] [[$pin getNet] getName]
    $pin disconnect
  }
}

# CLOCK TRUNK
# One buffer at the middle of the core's width, on top of the south strip, takes over every sink
# of the clk pin, so that both halves of the tree start from one point and share the wire from
# the west pin, which repair_clock_nets buffers after the tree.
set trunk_port_net [[$block findBTerm clk] getNet]
set trunk_net [odb::dbNet_create $block clk_trunk]
$trunk_net setSigType CLOCK
foreach iterm [$trunk_port_net getITerms] {
  $iterm disconnect
  $iterm connect $trunk_net
}
set trunk_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clock_trunk]
set core_area [$block getCoreArea]
set lowest_macro [$core_area yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set lowest_macro [expr {min($lowest_macro, [[$inst getBBox] yMin])}]
  }
}
set trunk_x [expr {([$core_area xMin] + [$core_area xMax]) / 2}]
set trunk_y [expr {$lowest_macro - 4 * $dbu}]
$trunk_buffer setLocation $trunk_x $trunk_y
$trunk_buffer setPlacementStatus PLACED
[$trunk_buffer findITerm A] connect $trunk_port_net
[$trunk_buffer findITerm Y] connect $trunk_net
utl::info FLW 43 "clock trunk buffer at ([expr {$trunk_x / double($dbu)}], [expr {$trunk_y / double($dbu)}]) um."

# GATE COPIES
# Each clock gate of the netlist gets one copy per cluster of its flip-flops, with the gate's own
# enable and test enable, at the cluster's middle; the gate itself serves the first cluster. The
# copies' outputs stay open while the tree is built, so that the tree builder takes each copy for
# one sink and builds no subtree below it.
proc cluster_points {points size span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $points]
  if {$count <= $size && $width + $height <= $span} {
    return [list $points]
  }
  # Cut across the longer side so that each half holds whole clusters.
  set axis [expr {$width >= $height ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set cut [expr {max(1, $count * ($parts / 2) / $parts)}]
  return [concat [cluster_points [lrange $points 0 [expr {$cut - 1}]] $size $span] \
    [cluster_points [lrange $points $cut end] $size $span]]
}

proc cluster_middle {cluster} {
  set count [llength $cluster]
  set x [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 0}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]] / $count}]
  return [list $x $y]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_copies {}
set copy_index 0
set copy_report [open $reports/cts_gate_copies.rpt w]
puts $copy_report [format "%-58s %6s %7s  %s" gate flops copies "flip-flops a copy"]
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set gate_net [$output getNet]
  set points {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $x $y $iterm]
    }
  }
  $output disconnect
  set clusters [cluster_points $points 20 [expr {40 * $dbu}]]
  foreach cluster $clusters {
    if {$cluster eq [lindex $clusters 0]} {
      set copy $gate
      set copy_net $gate_net
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] gate_copy_$copy_index]
      foreach pin_name {CLK ENA SE} {
        [$copy findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
      }
      set copy_net [odb::dbNet_create $block gated_clock_$copy_index]
      $copy_net setSigType CLOCK
      foreach point $cluster {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr copy_index
    }
    $copy setLocation {*}[cluster_middle $cluster]
    $copy setPlacementStatus PLACED
    lappend gate_copies [list $copy $copy_net]
  }
  puts $copy_report [format "%-58s %6d %7d  %s" [$gate getName] [llength $points] [llength $clusters] \
    [lmap cluster $clusters {llength $cluster}]]
}
close $copy_report
utl::info FLW 45 "[llength $gates] clock gates serve their flip-flops through [llength $gate_copies] leaf copies."

# CLOCK TREE
# One tree from the trunk buffer over the free-running flip-flops and the copies' clock pins, from
# LVT buffers, sinks clustered by 20 within 40 um. The tree builder takes the gates for cells with
# an insertion delay and would give them a tree of their own, then pad the register tree's root
# with delay buffers to match it; -no_insertion_delay keeps one tree without either.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -apply_ndr none -dont_use_dummy_load -no_insertion_delay
repair_clock_nets

# Tree buffers are the only drivers in the tree besides the gates and the trunk buffer.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_tree_buffer {inst} {
  return [expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]] && [$inst getName] ne "clock_trunk"}]
}

# SINKS BESIDE LEAF BUFFERS
# The tree builder can hang a sink (a flip-flop or a gate copy's clock pin) on a net that also
# drives leaf buffers, one cell nearer clock_trunk than the sinks below those buffers. The sinks of
# such a net get a leaf buffer of their own, of the size of a leaf buffer on that net, at their
# middle, so that every sink stands one leaf buffer below the tree's last level. A gate copy among
# them then moves up beside the leaf buffers below, as the other copies do.
proc below_trunk {net} {
  for {set level 0} {$level < 64} {incr level} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    if {[$driver getName] eq "clock_trunk"} {
      return 1
    }
    if {![is_tree_buffer $driver]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set sink_leaves 0
set sink_leaf_loads 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![is_tree_buffer [net_driver $net]] || ![below_trunk $net]} {
    continue
  }
  set leaf_master ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_tree_buffer $load]} {
      set load_net [[$load findITerm Y] getNet]
      set buffer_loads [lsearch -all -glob [lmap other [$load_net getITerms] {
        expr {[$other isInputSignal] ? [[[$other getInst] getMaster] getName] : ""}}] BUF*]
      if {$leaf_master eq "" && [llength $buffer_loads] == 0} {
        set leaf_master [$load getMaster]
      }
    } else {
      lassign [$load getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {$leaf_master eq "" || [llength $sinks] == 0} {
    continue
  }
  set leaf [odb::dbInst_create $block $leaf_master clkbuf_sinks_$sink_leaves]
  set leaf_net [odb::dbNet_create $block clknet_sinks_$sink_leaves]
  $leaf_net setSigType CLOCK
  foreach point $sinks {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $leaf_net
  }
  $leaf setLocation {*}[cluster_middle $sinks]
  $leaf setPlacementStatus PLACED
  [$leaf findITerm A] connect $net
  [$leaf findITerm Y] connect $leaf_net
  incr sink_leaves
  incr sink_leaf_loads [llength $sinks]
}
utl::info FLW 104 "$sink_leaf_loads sinks beside leaf buffers get $sink_leaves leaf buffers of their own."

# COPIES ONE LEVEL UP
# A copy hangs where a flip-flop would, below a leaf buffer. It moves to the net that drives that
# leaf buffer, so that it stands beside the leaf buffers and its flip-flops at their depth. The
# copies take the LVT cell of their size, like the tree's buffers. A leaf buffer left without a
# sink goes.
set moved 0
foreach entry $gate_copies {
  lassign $entry copy copy_net
  set clock_iterm [$copy findITerm CLK]
  set leaf [net_driver [$clock_iterm getNet]]
  if {[is_tree_buffer $leaf]} {
    $clock_iterm disconnect
    $clock_iterm connect [[$leaf findITerm A] getNet]
    incr moved
  }
  [$copy findITerm GCLK] connect $copy_net
  $copy swapMaster [[ord::get_db] findMaster [string map {_R _L} [[$copy getMaster] getName]]]
}
set removed 0
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {[$net getSigType] ne "CLOCK" || ![is_tree_buffer $driver]} {
    continue
  }
  if {[llength [lsearch -all -glob [lmap iterm [$net getITerms] {$iterm getIoType}] INPUT]] == 0} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
}
utl::info FLW 46 "$moved gate copies moved one level up, $removed leaf buffers without sinks removed."

# BRANCH SPLIT
# Where many copies came up onto one net, its buffer drove up to 70 loads at over 110 ps. Each
# branch net with more than 8 loads, or loads over more than 60 um, is cut into such groups, and
# every group after the first gets a copy of the branch buffer at its middle, fed from the same
# net, so the depth stays.
set branch_count 0
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {[$net getSigType] ne "CLOCK" || ![is_tree_buffer $driver]} {
    continue
  }
  set points {}
  set copies 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $x $y $iterm]
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        incr copies
      }
    }
  }
  if {$copies == 0} {
    continue
  }
  set clusters [cluster_points $points 8 [expr {60 * $dbu}]]
  set input_net [[$driver findITerm A] getNet]
  foreach cluster [lrange $clusters 1 end] {
    set branch [odb::dbInst_create $block [$driver getMaster] [$driver getName]_branch_$branch_count]
    set branch_net [odb::dbNet_create $block [$net getName]_branch_$branch_count]
    $branch_net setSigType CLOCK
    foreach point $cluster {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $branch_net
    }
    $branch setLocation {*}[cluster_middle $cluster]
    $branch setPlacementStatus PLACED
    [$branch findITerm A] connect $input_net
    [$branch findITerm Y] connect $branch_net
    incr branch_count
  }
}
utl::info FLW 51 "$branch_count branch buffers added beside the overloaded ones."

# LEAF SPLIT
# Some leaf clusters straddle a vertex SRAM, with flip-flops in two channels 90 um apart, and their
# leaf buffer reached them at 165 ps of transition. Such a leaf is split at the widest gap between
# its sinks, and the far group gets a copy of the leaf buffer at its middle, fed from the same net,
# so both groups stay one buffer below the branch.
set split_limit [expr {60 * $dbu}]
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  set buffer_loads [llength [lsearch -all -glob [lmap iterm $sinks {[[$iterm getInst] getMaster] getName}] BUF*]]
  if {$driver eq "" || [llength $sinks] < 4 || $buffer_loads > 0} {
    continue
  }
  set leaf [$driver getInst]
  if {![is_tree_buffer $leaf]} {
    continue
  }
  set points {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$width + $height <= $split_limit} {
    continue
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set gap 0
  set cut 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    set step [expr {[lindex $points $i $axis] - [lindex $points [expr {$i - 1}] $axis]}]
    if {$step > $gap} {
      set gap $step
      set cut $i
    }
  }
  set low [lrange $points 0 [expr {$cut - 1}]]
  set high [lrange $points $cut end]
  set driver_position [lindex [$leaf getLocation] $axis]
  set far [expr {abs([lindex $high 0 $axis] - $driver_position) > abs([lindex $low end $axis] - $driver_position) \
    ? $high : $low}]
  set sum_x 0
  set sum_y 0
  foreach point $far {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set input_net [[$leaf findITerm A] getNet]
  set copy [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_split]
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $input_net
  [$copy findITerm Y] connect $copy_net
  foreach point $far {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $copy_net
  }
  incr split_count
}
utl::info FLW 44 "$split_count clock leaves split."
set_propagated_clock [all_clocks]
estimate_parasitics -placement
elapsed "clock tree"

# LEAF DRIVER SIZES
# Every leaf driver, gate copies included, is raised one size at a time until its clock pins see at
# most 60 ps at SS on placement parasitics, which keeps the build within 80 ps once routed.
set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set buffer_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L}
set leaf_slew_limit 60.0

proc next_size {inst sizes} {
  set index [lsearch -exact $sizes [[$inst getMaster] getName]]
  if {$index < 0 || $index + 1 >= [llength $sizes]} {
    return ""
  }
  return [lindex $sizes [expr {$index + 1}]]
}

# A leaf driver already at its largest size splits its flip-flops in halves across the longer side
# of their box, and the far half gets a copy of the driver beside it, on the same clock, enable and
# test enable nets. On route-15, twelve gate copies at ICGx5 with 20 flip-flops each stayed over
# the limit, and 18 of their clock pins reached 67.7 ps at TT once routed (sign-off allows 60).
proc split_leaf_driver {driver} {
  set block [ord::get_db_block]
  set output [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]
  set net [[$driver findITerm $output] getNet]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $x $y $iterm]
    }
  }
  if {[llength $points] < 2} {
    return 0
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set near [lrange $points 0 [expr {$half - 1}]]
  set far [lrange $points $half end]
  set driver_position [lindex [$driver getLocation] $axis]
  set middle [lindex $points $half $axis]
  if {$driver_position > $middle} {
    set far $near
  }
  set sum_x 0
  set sum_y 0
  foreach point $far {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set index 0
  while {[$block findInst [$driver getName]_half_$index] ne "NULL" \
    || [$block findNet [$net getName]_half_$index] ne "NULL"} {
    incr index
  }
  set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_half_$index]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set copy_net [odb::dbNet_create $block [$net getName]_half_$index]
  $copy_net setSigType CLOCK
  [$copy findITerm $output] connect $copy_net
  foreach point $far {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  return 1
}

proc raise_slow_drivers {limit} {
  for {set round 0} {$round < 4} {incr round} {
    sta::worst_slack_cmd max
    set raised {}
    set split 0
    foreach pin [all_registers -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock] || [get_property $pin slew_max] <= $limit} {
        continue
      }
      set driver [net_driver [[$inst findITerm CLK] getNet]]
      if {$driver eq "" || [dict exists $raised $driver]} {
        continue
      }
      set sizes [expr {[string match ICG* [[$driver getMaster] getName]] ? $::gate_sizes : $::buffer_sizes}]
      set master [next_size $driver $sizes]
      if {$master ne ""} {
        $driver swapMaster [[ord::get_db] findMaster $master]
        dict set raised $driver 1
      } elseif {[is_tree_buffer $driver] || [string match ICG* [[$driver getMaster] getName]]} {
        if {[split_leaf_driver $driver]} {
          incr split
          dict set raised $driver 1
        }
      }
    }
    if {[dict size $raised] == 0} {
      break
    }
    estimate_parasitics -placement
    utl::info FLW 47 "leaf drivers, round $round: [expr {[dict size $raised] - $split}] raised one size, $split split."
  }
}

raise_slow_drivers $leaf_slew_limit
elapsed "leaf driver sizes"

# TREE NET TRANSITION
# Clock nets above the leaves (every load a tree buffer, a gate copy or an SRAM clock driver) reach
# their far loads through long wires. On route-14 the estimate at this stage already gave 196 ps
# at SS on the far loads of a net that fed SRAM clock drivers 90 um away, and 134 ps on a net that
# fed 24 branch copies, and the extraction of the routing gave the same (202 and 143 ps), against
# the 110 ps that the constraints set on clock paths. A driver whose net's loads see more than
# tree_net_slew_limit at SS on placement estimates takes the next size, up to four rounds; the
# limit leaves room for the routed wire. Eight rounds (route-16's first tree stage) carried the
# splits up to the root: clknet_0_clk_trunk reached 223.4 ps and setup at SS -49.3 ps over 263
# endpoints, against two nets at 171.6 and 130.1 ps after four rounds (run clock-5). A driver already at the largest size splits its loads at
# the widest gap along the longer side of their box, and the far group gets a copy of the driver
# at its middle, fed from the same net, so the depth stays (as the leaf split above). What stays
# over the limit is written in cts_tree_nets.rpt.
set tree_net_slew_limit 80.0
set tree_buffer_sizes [concat $buffer_sizes BUFx24_ASAP7_75t_L]
proc upper_tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || !([is_tree_buffer $driver] || [$driver getName] eq "clock_trunk")} {
      continue
    }
    set upper 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match BUF* $master] && ![string match ICG* $master]} {
        set upper 0
      }
    }
    if {$upper && $loads} {
      lappend nets $net
    }
  }
  return $nets
}
# worst transition at SS over a net's loads, in ps
proc net_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [sta::find_net [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
# The far group of a net's loads: split at the widest gap along the longer side of their box, the
# group away from the driver; each as {x y iterm}, empty for fewer than two loads.
proc far_load_group {net} {
  set driver [net_driver $net]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $x $y $iterm]
    }
  }
  if {[llength $points] < 2} {
    return {}
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set gap 0
  set cut 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    set step [expr {[lindex $points $i $axis] - [lindex $points [expr {$i - 1}] $axis]}]
    if {$step > $gap} {
      set gap $step
      set cut $i
    }
  }
  set low [lrange $points 0 [expr {$cut - 1}]]
  set high [lrange $points $cut end]
  set driver_position [lindex [$driver getLocation] $axis]
  return [expr {abs([lindex $high 0 $axis] - $driver_position) > abs([lindex $low end $axis] - $driver_position) \
    ? $high : $low}]
}
proc split_far_loads {net} {
  set block [ord::get_db_block]
  set driver [net_driver $net]
  set far [far_load_group $net]
  if {![llength $far]} {
    return 0
  }
  set sum_x 0
  set sum_y 0
  foreach point $far {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set index 0
  while {[$block findInst [$driver getName]_far_$index] ne "NULL"} {
    incr index
  }
  set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_far_$index]
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block [$net getName]_far_$index]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach point $far {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $copy_net
  }
  return 1
}
proc raise_tree_net_drivers {limit} {
  for {set round 0} {$round < 4} {incr round} {
    sta::worst_slack_cmd max
    set raised 0
    set split 0
    foreach net [upper_tree_nets] {
      if {[net_load_slew $net] <= $limit} {
        continue
      }
      set driver [net_driver $net]
      set master [next_size $driver $::tree_buffer_sizes]
      if {$master ne ""} {
        $driver swapMaster [[ord::get_db] findMaster $master]
        incr raised
      } elseif {[$driver getName] ne "clock_trunk"} {
        incr split [split_far_loads $net]
      }
    }
    if {$raised + $split == 0} {
      break
    }
    estimate_parasitics -placement
    utl::info FLW 93 "tree net drivers, round $round: $raised raised one size, $split nets split."
  }
}
raise_tree_net_drivers $tree_net_slew_limit
elapsed "tree net drivers"

# TREE BALANCE
# The tree builder balances on its own wire model, and the branches' loads differ, so its subtrees
# reached the flip-flops some 70 ps apart on the flow's estimates. Each round takes one level, the
# branch buffers and then the leaf drivers: a cell whose flip-flops arrive more than 10 ps after
# the mean at SS is raised one size, and one more than 10 ps before it is lowered one size while
# its clock pins stay under 50 ps.
proc previous_size {inst sizes} {
  set index [lsearch -exact $sizes [[$inst getMaster] getName]]
  if {$index < 1} {
    return ""
  }
  return [lindex $sizes [expr {$index - 1}]]
}

set balance_tolerance 10.0
for {set round 0} {$round < 6} {incr round} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set mean [dict get $means SS]
  set offsets {}
  set slews {}
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set cell [net_driver [[$inst findITerm CLK] getNet]]
    if {$round % 2 == 0} {
      set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
      set cell [net_driver [[$cell findITerm $input] getNet]]
    }
    if {![is_tree_buffer $cell] && ![string match ICG* [[$cell getMaster] getName]]} {
      continue
    }
    dict lappend offsets $cell [expr {([dict get $corners SS] - $mean) * 1e12}]
    dict lappend slews $cell [get_property $pin slew_max]
  }
  set changed 0
  dict for {cell values} $offsets {
    set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set sizes [expr {[string match ICG* [[$cell getMaster] getName]] ? $gate_sizes : $buffer_sizes}]
    set master ""
    if {$offset > $balance_tolerance} {
      set master [next_size $cell $sizes]
    } elseif {$offset < -$balance_tolerance && [tcl::mathfunc::max {*}[dict get $slews $cell]] < 50.0} {
      set master [previous_size $cell $sizes]
    }
    if {$master ne ""} {
      $cell swapMaster [[ord::get_db] findMaster $master]
      incr changed
    }
  }
  estimate_parasitics -placement
  utl::info FLW 52 "tree balance, round $round: $changed cells resized."
}
raise_slow_drivers $leaf_slew_limit
elapsed "tree balance"

# DEPTH
# Cells from clock_trunk down to each clk_core flip-flop, the leaf cell included
proc clock_depth {iterm} {
  set depth 0
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return -1
    }
    if {[$driver getName] eq "clock_trunk"} {
      return $depth
    }
    incr depth
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
}

proc report_depth {file_name} {
  set depths {}
  set examples {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set depth [clock_depth [$inst findITerm CLK]]
    if {$depth < 0} {
      continue
    }
    dict incr depths $depth
    dict lappend examples $depth [$inst getName]
  }
  set report [open $file_name w]
  puts $report "Cells from clock_trunk to each clk_core flip-flop, the leaf cell included"
  puts $report [format "%6s %8s  %s" depth flops "first flip-flops"]
  foreach depth [lsort -integer [dict keys $depths]] {
    puts $report [format "%6d %8d  %s" $depth [dict get $depths $depth] [lrange [dict get $examples $depth] 0 2]]
  }
  close $report
  utl::info FLW 48 "clk_core flip-flops by depth below clock_trunk: $depths"
  return $depths
}

report_depth $reports/cts_depth.rpt

# TREE QUERIES
proc pin_registers {inst_name {with_outputs 1}} {
  set registers {}
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"]
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    dict set registers [get_full_name $cell] 1
  }
  if {$with_outputs} {
    foreach cell [get_fanout -from $outputs -endpoints_only -only_cells -flat] {
      dict set registers [get_full_name $cell] 1
    }
  }
  set clock_pins {}
  foreach name [dict keys $registers] {
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin]} {
      lappend clock_pins $pin
    }
  }
  return $clock_pins
}

# Tree nets below a net: the net and the nets of the buffers that it drives, down to the leaves
proc clock_subtree_nets {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    lappend found [list $current [net_driver $current]]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $found
}

proc ungated_candidates {root_net} {
  sta::worst_slack_cmd max
  set candidates {}
  foreach entry [clock_subtree_nets $root_net] {
    lassign $entry net driver
    if {$driver eq ""} {
      continue
    }
    set output_pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
    set arrival [clock_arrival_ps $output_pin]
    if {$arrival ne ""} {
      lappend candidates [list $net $driver $arrival]
    }
  }
  return $candidates
}
set clock_root_net [[$block findBTerm clk] getNet]

# SRAM CLOCK PINS
# Each SRAM clock pin (25 fF, the load of some 40 flip-flops) gets a driver of its own beside it: a
# buffer where the SRAM's clock is free-running, and a copy of its clock gate, with the same
# enable, where it is gated. The driver is fed from the tree net within 180 um that puts the pin
# nearest 55 ps at SS ahead of the mean of the registers that drive the SRAM's inputs (DR-9). A
# gate's copy first takes the net that clocks the gate itself; other trials take an assumed driver
# delay at first and then the delay measured in the trial before.
set sram_advance 55.0
set sram_window {50.0 60.0}
set sram_reach 180.0
set sram_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set sram_driver_delay 40.0
set sram_tries 6
set tree_candidates [ungated_candidates $clock_root_net]
set sram_index 0
set sram_trials {}
dict for {sram_name old_net} $sram_clock_nets {
  set registers [pin_registers $sram_name 0]
  if {[llength $registers] == 0} {
    utl::error FLW 40 "$sram_name has no pin registers"
  }
  set total 0.0
  foreach pin $registers {
    set total [expr {$total + [clock_arrival_ps $pin]}]
  }
  set mean [expr {$total / [llength $registers]}]
  set target [expr {$mean - $sram_advance}]
  set sram [$block findInst $sram_name]
  set clock_box [[$sram findITerm clk] getBBox]
  set pin_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
  set pin_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
  set candidates {}
  foreach entry $tree_candidates {
    lassign $entry net driver arrival
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance <= $sram_reach} {
      lappend candidates [list $net $arrival $distance]
    }
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 41 "no clock tree net within $sram_reach um of $sram_name"
  }
  # the SRAM's own driver, at its clock pin; legalization moves it out of the macro
  set gate [net_driver [$block findNet $old_net]]
  set first_choice ""
  if {$gate ne ""} {
    set gate_clock [[$gate findITerm CLK] getNet]
    foreach entry $tree_candidates {
      lassign $entry net net_driver arrival
      if {$net eq $gate_clock} {
        lassign [$net_driver getLocation] x y
        set first_choice [list 0.0 $net $arrival [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]]
        lappend candidates [lrange $first_choice 1 end]
      }
    }
    set driver [odb::dbInst_create $block $sram_gate_master "sram_clock_gate_$sram_index"]
    foreach pin_name {ENA SE} {
      [$driver findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
    }
    set input_pin CLK
    set output_pin GCLK
  } else {
    set driver [odb::dbInst_create $block $sram_buffer_master "sram_clock_buffer_$sram_index"]
    set input_pin A
    set output_pin Y
  }
  $driver setLocation $pin_x $pin_y
  $driver setPlacementStatus PLACED
  set driver_net [odb::dbNet_create $block "sram_clock_$sram_index"]
  $driver_net setSigType CLOCK
  [$driver findITerm $output_pin] connect $driver_net
  [$sram findITerm clk] connect $driver_net
  dict set sram_trials $sram_name [dict create driver $driver input $input_pin mean $mean target $target \
    candidates $candidates delay $sram_driver_delay tried {} best {} kind [expr {$gate ne "" ? "gate" : "buffer"}] \
    first $first_choice]
  incr sram_index
}

# Trial k feeds every SRAM driver at once and measures them all after one parasitics estimate; the
# drivers' inputs barely load the tree.
for {set trial 0} {$trial < $sram_tries} {incr trial} {
  dict for {sram_name trial_state} $sram_trials {
    set choice ""
    set driver [dict get $trial_state driver]
    foreach candidate [dict get $trial_state candidates] {
      lassign $candidate net arrival distance
      if {[$net getName] in [dict get $trial_state tried]} {
        continue
      }
      # 1 ps of arrival error weighs as much as 4 um of wire
      set cost [expr {abs($arrival + [dict get $trial_state delay] - [dict get $trial_state target]) + $distance / 4.0}]
      if {$choice eq "" || $cost < [lindex $choice 0]} {
        set choice [list $cost $net $arrival $distance]
      }
    }
    if {$trial == 0 && [dict get $trial_state first] ne ""} {
      set choice [dict get $trial_state first]
    }
    dict set sram_trials $sram_name choice $choice
    if {$choice ne ""} {
      [$driver findITerm [dict get $trial_state input]] connect [lindex $choice 1]
      dict set sram_trials $sram_name tried [concat [dict get $trial_state tried] [list [[lindex $choice 1] getName]]]
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  dict for {sram_name trial_state} $sram_trials {
    set choice [dict get $trial_state choice]
    if {$choice eq ""} {
      continue
    }
    lassign $choice cost net arrival distance
    set pin_arrival [clock_arrival_ps [get_pins $sram_name/clk]]
    set advance [expr {[dict get $trial_state mean] - $pin_arrival}]
    dict set sram_trials $sram_name delay [expr {$pin_arrival - $arrival}]
    set best [dict get $trial_state best]
    if {$best eq "" || abs($advance - $sram_advance) < abs([lindex $best 1] - $sram_advance)} {
      dict set sram_trials $sram_name best [list $net $advance $pin_arrival $distance]
    }
    set driver [dict get $trial_state driver]
    [$driver findITerm [dict get $trial_state input]] disconnect
  }
}
dict for {sram_name trial_state} $sram_trials {
  lassign [dict get $trial_state best] net
  [[dict get $trial_state driver] findITerm [dict get $trial_state input]] connect $net
}
estimate_parasitics -placement

# SRAM DRIVER SIZES
# A tree level moves the advance by about 30 ps; within that step the driver's size trims it. Each
# SRAM outside the window tries every size of its driver, all SRAMs at once. A size that leaves the
# clock pin over the leaf transition bound is not taken: trimmed to ICGx2, two vertex SRAM pins
# saw 120 ps (run clock-1).
set sram_sizes [dict create \
  buffer {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  gate {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}]
lassign $sram_window window_low window_high
set trimmed {}
dict for {sram_name trial_state} $sram_trials {
  set advance [lindex [dict get $trial_state best] 1]
  if {$advance < $window_low || $advance > $window_high} {
    set driver [dict get $trial_state driver]
    dict set trimmed $sram_name [list [[$driver getMaster] getName] $advance]
  }
}
for {set size 0} {$size < 6 && [dict size $trimmed]} {incr size} {
  dict for {sram_name best} $trimmed {
    set masters [dict get $sram_sizes [dict get $sram_trials $sram_name kind]]
    if {$size < [llength $masters]} {
      [dict get $sram_trials $sram_name driver] swapMaster [[ord::get_db] findMaster [lindex $masters $size]]
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  dict for {sram_name best} $trimmed {
    set advance [expr {[dict get $sram_trials $sram_name mean] - [clock_arrival_ps [get_pins $sram_name/clk]]}]
    set pin_slew [get_property [get_pins $sram_name/clk] slew_max]
    if {$pin_slew <= $leaf_slew_limit && abs($advance - $sram_advance) < abs([lindex $best 1] - $sram_advance)} {
      dict set trimmed $sram_name [list [[[dict get $sram_trials $sram_name driver] getMaster] getName] $advance]
    }
  }
}
dict for {sram_name best} $trimmed {
  [dict get $sram_trials $sram_name driver] swapMaster [[ord::get_db] findMaster [lindex $best 0]]
}
estimate_parasitics -placement
sta::worst_slack_cmd max

set sram_report [open $reports/cts_sram_clock.rpt w]
puts $sram_report "Clock arrival in ps at SS: mean of the registers that drive the inputs, target ($sram_advance ps ahead),"
puts $sram_report "the SRAM clock pin; advance = registers - pin; um from the feeding net's driver to the pin."
puts $sram_report [format "%-44s %8s %8s %8s %8s %6s  %-20s %s" SRAM "regs" "target" "pin" "advance" "um" \
  "driver" "tree net"]
dict for {sram_name trial_state} $sram_trials {
  lassign [dict get $trial_state best] net advance pin_arrival distance
  set driver [dict get $trial_state driver]
  set pin_arrival [clock_arrival_ps [get_pins $sram_name/clk]]
  puts $sram_report [format "%-44s %8.1f %8.1f %8.1f %8.1f %6.1f  %-20s %s" $sram_name \
    [dict get $trial_state mean] [dict get $trial_state target] $pin_arrival \
    [expr {[dict get $trial_state mean] - $pin_arrival}] $distance [[$driver getMaster] getName] [$net getName]]
}
close $sram_report
elapsed "SRAM clock pins"

# The SRAM drivers add loads to tree nets, some far from the net's driver; those drivers take the
# tree net limit again, by size or by a copy beside the far loads, which keeps the advance. A
# limit on the feeding net inside the trials above (run clock-5 on route-15's placement) left
# advances from -66.9 to 98.5 ps against 8.6 to 68.4 ps without it, since the nearest nets of the
# right depth were the ones ruled out.
raise_tree_net_drivers $tree_net_slew_limit

# SRAM DRIVERS FAR ON THEIR TREE NET
# Route-17 fed sram_clock_gate_10 and _11 from clknet_1_1_1_clk_trunk, 100 um beyond its other
# loads: after the four rounds above its loads read 171.6 ps on estimates, and 120.2 ps at SS on the
# extraction of the final routing (clock figure clock_net_slew, 110 ps limit). A copy of the driver
# beside the far loads, as above, moves the long wire to the net that feeds the copy, and more
# rounds carried that up to the root (route-16). Where a tree net is still over the limit and its
# far loads are all SRAM clock drivers, a buffer halfway between the net's driver and those loads
# drives them instead: both nets get half the wire, and only the SRAM clocks, which the trials above
# set ahead of their registers, take the buffer's delay.
set sram_bridge_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set sram_bridges 0
sta::worst_slack_cmd max
foreach net [upper_tree_nets] {
  if {[net_load_slew $net] <= $tree_net_slew_limit} {
    continue
  }
  set far [far_load_group $net]
  if {![llength $far]} {
    continue
  }
  set sram_only 1
  foreach point $far {
    if {![string match sram_clock_* [[[lindex $point 2] getInst] getName]]} {
      set sram_only 0
    }
  }
  if {!$sram_only} {
    continue
  }
  set driver [net_driver $net]
  lassign [$driver getLocation] driver_x driver_y
  set sum_x 0
  set sum_y 0
  foreach point $far {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set far_x [expr {$sum_x / [llength $far]}]
  set far_y [expr {$sum_y / [llength $far]}]
  set bridge [odb::dbInst_create $block $sram_bridge_master [$driver getName]_sram_$sram_bridges]
  $bridge setLocation [expr {($driver_x + $far_x) / 2}] [expr {($driver_y + $far_y) / 2}]
  $bridge setPlacementStatus PLACED
  set bridge_net [odb::dbNet_create $block [$net getName]_sram_$sram_bridges]
  $bridge_net setSigType CLOCK
  [$bridge findITerm A] connect $net
  [$bridge findITerm Y] connect $bridge_net
  foreach point $far {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $bridge_net
  }
  incr sram_bridges
}
estimate_parasitics -placement
utl::info FLW 101 "$sram_bridges buffers put halfway to SRAM clock drivers far on their tree net."

# PORT REGISTERS
# The port budgets count from the mean arrival of the domain's registers at each corner, as the
# constraints take it. A free-running port register more than 30 ps from it at SS or FF moves to the
# leaf net within 60 um whose flip-flops arrive nearest the mean at both corners. A leaf takes at
# most two such registers, since a first try without that bound loaded some leaves with dozens and
# took their registers 280 ps late; a register that ends farther from the mean moves back.
set port_limit 30.0
set port_reach [expr {60 * $dbu}]
# Scan inputs and outputs count: sign-off's port list of route-8r held the chains' first
# registers (u_compact.g_buffer[1].u_buffer.g_beat[2].beat_q[123], fed by scan_in[11]), which this
# list had left out. The clock, scan enable and scan mode ports reach every register or none.
proc port_registers {} {
  set registers {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in {clk ring_clk scan_en scan_mode}} {
      continue
    }
    foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
      dict set registers [sta::sta_to_db_inst $cell] 1
    }
  }
  foreach port [all_outputs] {
    foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
      dict set registers [sta::sta_to_db_inst $cell] 1
    }
  }
  # Ports that reach other ports through logic alone count no register.
  dict unset registers NULL
  return [lmap inst [dict keys $registers] {$inst getName}]
}

# {flip-flop {corner ps}}: each register's arrival less the mean, by its database name
proc arrival_offsets {} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set offsets {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict set offsets [[sta::sta_to_db_inst [$pin instance]] getName] $corner [expr {($time - [dict get $means $corner]) * 1e12}]
    }
  }
  return $offsets
}

proc worst_offset {corners} {
  return [tcl::mathfunc::max {*}[lmap {corner offset} $corners {expr {abs($offset)}}]]
}

set port_names [port_registers]
set offsets [arrival_offsets]
set port_before {}
foreach name $port_names {
  if {[dict exists $offsets $name]} {
    dict set port_before $name [dict get $offsets $name]
  }
}
# Leaf nets of the free-running tree and their flip-flops' mean offset at each corner
set leaf_offsets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![is_tree_buffer [net_driver $net]]} {
    continue
  }
  set sums {}
  set count 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [dict exists $offsets $name]} {
      dict for {corner offset} [dict get $offsets $name] {
        dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $offset}]
      }
      incr count
    }
  }
  if {$count} {
    dict set leaf_offsets $net [dict map {corner sum} $sums {expr {$sum / $count}}]
  }
}
set port_moves {}
set leaf_takes {}
dict for {name corners} $port_before {
  set clock_iterm [[$block findInst $name] findITerm CLK]
  if {[worst_offset $corners] <= $port_limit || $clock_iterm eq "NULL"
    || ![is_tree_buffer [net_driver [$clock_iterm getNet]]]} {
    continue
  }
  lassign [[$clock_iterm getInst] getLocation] x y
  set best ""
  dict for {net leaf} $leaf_offsets {
    lassign [[net_driver $net] getLocation] leaf_x leaf_y
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > $port_reach} {
      continue
    }
    set cost [worst_offset $leaf]
    if {[dict exists $leaf_takes $net] && [dict get $leaf_takes $net] >= 2} {
      continue
    }
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net]
    }
  }
  if {$best ne "" && [lindex $best 0] < [worst_offset $corners]} {
    dict set port_moves $name [$clock_iterm getNet]
    dict incr leaf_takes [lindex $best 1]
    $clock_iterm disconnect
    $clock_iterm connect [lindex $best 1]
  }
}
estimate_parasitics -placement
set offsets [arrival_offsets]
set returned 0
dict for {name old_net} $port_moves {
  if {[worst_offset [dict get $offsets $name]] > [worst_offset [dict get $port_before $name]]} {
    set clock_iterm [[$block findInst $name] findITerm CLK]
    $clock_iterm disconnect
    $clock_iterm connect $old_net
    incr returned
  }
}
if {$returned} {
  estimate_parasitics -placement
  set offsets [arrival_offsets]
}
set port_moves [expr {[dict size $port_moves] - $returned}]
set port_report [open $reports/cts_port_registers.rpt w]
puts $port_report "Port registers' clock arrival less the mean arrival of clk_core's registers, in ps, midway between"
puts $port_report "early and late, before and after the moves; $port_moves of [dict size $port_before] moved to another leaf."
puts $port_report [format "%-60s %8s %8s %8s %8s" register "SS" "FF" "SS now" "FF now"]
set port_worst 0.0
dict for {name corners} $port_before {
  set now [dict get $offsets $name]
  set port_worst [expr {max($port_worst, [worst_offset $now])}]
  puts $port_report [format "%-60s %8.1f %8.1f %8.1f %8.1f" $name [dict get $corners SS] [dict get $corners FF] \
    [dict get $now SS] [dict get $now FF]]
}
close $port_report
utl::info FLW 49 [format "port registers within %.1f ps of the mean at SS and FF; %d moved." $port_worst $port_moves]

# The moves add flip-flops to leaves that were sized before them.
raise_slow_drivers $leaf_slew_limit
elapsed "port registers"

# TREE NET REPORT
# Every clock net above the leaves with its driver, loads, the span of its pins and the worst
# transition at its loads at SS on placement estimates, worst first.
sta::worst_slack_cmd max
set tree_rows {}
foreach net [upper_tree_nets] {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set driver [net_driver $net]
  lappend tree_rows [list [$net getName] [$driver getName] [[$driver getMaster] getName] \
    [expr {[llength [$net getITerms]] - 1}] $span [net_load_slew $net]]
}
set tree_report [open $reports/cts_tree_nets.rpt w]
puts $tree_report "Clock nets above the leaves: loads, half-perimeter of the pins in um, worst load transition at SS"
puts $tree_report "in ps on placement estimates (limit $tree_net_slew_limit ps at this stage)."
puts $tree_report [format "%-44s %-40s %-20s %5s %7s %7s" net driver cell loads um ps]
set tree_over 0
set tree_worst 0.0
foreach row [lsort -real -decreasing -index 5 $tree_rows] {
  lassign $row name driver master loads span slew
  puts $tree_report [format "%-44s %-40s %-20s %5d %7.1f %7.1f" $name $driver $master $loads $span $slew]
  if {$slew > $tree_net_slew_limit} {
    incr tree_over
  }
  set tree_worst [expr {max($tree_worst, $slew)}]
}
close $tree_report
utl::info FLW 95 [format "%d clock nets above the leaves, %d over %.0f ps at their loads, worst %.1f ps." \
  [llength $tree_rows] $tree_over $tree_net_slew_limit $tree_worst]

# TRUNK RULE
# The trunk from the clk pin to clock_trunk is long and carries every sink's clock, so it routes
# with double spacing on M5 to M7 at the default width: less coupling, so less delay and noise on
# it. Like every clock net above the leaves it routes on M6 and M7 (routing_layers.tcl), so only
# those layers of the rule are used. Route-11's double M5 width broke the kit deck's width rule (M5.W.3: no even multiple of the
# minimum width) and left four M5 spacing pairs to signal nets that the router did not report.
# Route-12's spacing on M4 as well came with a slower detailed route (see the upper tree rule).
set rule_widths {}
set rule_spacings {}
foreach layer_name {M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  lappend rule_widths $layer_name [expr {1.0 * [$layer getWidth] / $dbu}]
  lappend rule_spacings $layer_name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk_rule -width $rule_widths -spacing $rule_spacings
set net [[$trunk_buffer findITerm A] getNet]
set trunk_nets 0
while {$net ne "NULL"} {
  assign_ndr -ndr clock_trunk_rule -net [$net getName]
  incr trunk_nets
  set driver [net_driver $net]
  if {$driver eq ""} {
    break
  }
  set net [[$driver findITerm A] getNet]
}
utl::info FLW 50 "$trunk_nets trunk nets take the double spacing rule."

# UPPER TREE RULE
# Every tree net that drives tree buffers or gate copies takes double spacing on M6 and M7 at the
# default width; M4 and M5 and the leaf nets keep the default rule. Wider wires do not fit: on
# route-9 double width on M4 and M5 left 231 rectangle-only violations on 40 of the rule's nets, a
# route of the clock nets alone at 1.5 and 3 times the width left 26,801 and 1,751 violations after
# two iterations, and on route-11 the double M6 width broke the kit deck's width rule (M6.W.3).
# Double spacing on M4 to M7 routed clean with the clock nets alone (runs/clock-4.rst), but with
# the signal nets (route-12) the detailed route converged far more slowly than route-11's, whose
# rule left M4 and M5 at the default: 318 violations after thirteen iterations against 51, 6%
# more wire, and later iterations of 5 to 9 minutes against 1 to 3. M4 is the most used signal
# layer (61% at route-12's global route) and the clock runs 26 mm on it.
set rule_widths {}
set rule_spacings {}
foreach layer_name {M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  lappend rule_widths $layer_name [expr {1.0 * [$layer getWidth] / $dbu}]
  lappend rule_spacings $layer_name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_upper_rule -width $rule_widths -spacing $rule_spacings
set upper_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || !([is_tree_buffer $driver] || [$driver getName] eq "clock_trunk")} {
    continue
  }
  set upper 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      set upper 1
    }
    if {[$iterm isInputSignal] && [string match {ICG*} [[[$iterm getInst] getMaster] getName]]} {
      set upper 1
    }
  }
  if {$upper} {
    assign_ndr -ndr clock_upper_rule -net [$net getName]
    incr upper_nets
  }
}
utl::info FLW 55 "$upper_nets upper tree nets take the double spacing rule on M6 and M7."

# SCAN CHAIN ORDER (DR-10)
source flow/scripts/scan_reorder.tcl
elapsed "scan reorder"

# CONSTRAINTS WITH THE TREE
# The port budgets count from the registers' mean arrival, which the SDC reads once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/scripts/flow_constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Transition to 110 ps (27% under the base limit of 150) and hold to 5 ps over the base revision's
# uncertainty, so that the eco revision's limits are met at the base. Setup lost to hold buffers is
# repaired on the global route's parasitics.
repair_design -slew_margin 27 -cap_margin 10
estimate_parasitics -placement
elapsed "repair_design"
repair_timing -setup -setup_margin 5 -repair_tns 100
estimate_parasitics -placement
elapsed "setup repair"
repair_timing -hold -hold_margin 5 -allow_setup_violations -max_buffer_percent 10
estimate_parasitics -placement
elapsed "hold repair"

# LEGALIZATION
move_into_free_rows
if {[catch {detailed_placement} message]} {
  write_db $build/5_cts-failed.odb
  error $message
}
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db $build/5_cts.odb.new
elapsed "detailed placement"

# REPORTS
source flow/scripts/stage_reports.tcl
stage_reports cts
report_depth $reports/cts_depth.rpt
set tree_report [open $reports/cts_tree.rpt w]
puts $tree_report "Clock arrival at the flip-flops in ps, midway between early and late, on placement parasitics"
puts $tree_report [format "%-10s %-6s %6s %9s %9s %9s %9s" clock corner flops min max mean skew]
foreach clock_name {clk_core clk_ring} {
  lassign [::clock_arrival::measure $clock_name] name pins means
  foreach corner [dict keys $means] {
    set times {}
    dict for {pin corners} $pins {
      lappend times [expr {[dict get $corners $corner] * 1e12}]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $tree_report [format "%-10s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $clock_name $corner [llength $times] $low $high \
      [expr {[dict get $means $corner] * 1e12}] [expr {$high - $low}]]
  }
}
set delay_cells [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] delaybuf*]]
puts $tree_report "delay buffers in the tree: $delay_cells"
close $tree_report
file rename -force $build/5_cts.odb.new $build/5_cts.odb

if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
} elseif {[info exists ::env(FLOW_BUILD)]} {
  set odb_file $::env(FLOW_BUILD)/4_place.odb
} else {
  set odb_file build/flow/4_place.odb
}
set floorplan_file flow/floorplan.cfg
if {[info exists ::env(FLOW_FLOORPLAN)]} {
  set floorplan_file $::env(FLOW_FLOORPLAN)
}
set place_script flow/scripts/place.tcl
source $floorplan_file
read_db $odb_file
puts "Checking $odb_file against $floorplan_file"

# TARGETS
set utilization_min 50.0
set utilization_max 60.0
set aspect_target 5.0
set aspect_tolerance 2.0
set vertex_master fakeram7_64x256
set vertex_count 8
set channel_tolerance 0.5
set edge_tolerance 0.5
set chain_count 16
set ring_chain 15
set signal_layer_min M2
set signal_layer_max M7
set supply_layer M8

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc port_name {bterm} {
  return [string map {\\ ""} [$bterm getName]]
}

proc inst_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# A target passes or fails with one line; a target whose check stops on an error fails.
proc target {name body} {
  if {[catch {uplevel 1 $body} result]} {
    puts "FAIL $name: the check could not run: $result"
    incr ::failed
    return
  }
  lassign $result pass figure
  if {$pass} {
    puts "PASS $name: $figure"
  } else {
    puts "FAIL $name: $figure"
    incr ::failed
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# UTILIZATION
# Repair buffers carry the TIMING source type and are left out, as are taps. Sizing by repair
# stays in the figure, and the synthesis buffers that placement removed are not in it.
target utilization {
  set area 0.0
  set repair_area 0.0
  set repair_count 0
  set tap_count 0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      incr tap_count
    } elseif {[$inst getSourceType] eq "TIMING"} {
      set repair_area [expr {$repair_area + $cell_area}]
      incr repair_count
    } else {
      set area [expr {$area + $cell_area}]
    }
  }
  set free [expr {[um [$core dx]] * [um [$core dy]]}]
  foreach macro $macros {
    set box [$macro getBBox]
    set overlap_x [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set overlap_y [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set free [expr {$free - [um $overlap_x] * [um $overlap_y]}]
    }
  }
  set utilization [expr {100.0 * $area / $free}]
  set with_buffers [expr {100.0 * ($area + $repair_area) / $free}]
  list [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] \
    [format "%.1f%% (%.1f um2 of standard cells over %.1f um2 of core outside the macros, target %.0f%% to %.0f%%;\
 %d repair buffers of %.1f um2 and %d taps not counted; %.1f%% with the buffers)" \
    $utilization $area $free $utilization_min $utilization_max $repair_count $repair_area $tap_count $with_buffers]
}

# DIE ASPECT
target "die aspect" {
  set width [um [$die dx]]
  set height [um [$die dy]]
  set ratio [expr {$width / $height}]
  set error [expr {100.0 * ($ratio / $aspect_target - 1.0)}]
  set core_ratio [expr {double([$core dx]) / [$core dy]}]
  list [expr {abs($error) <= $aspect_tolerance}] \
    [format "die %.3f x %.3f um, %.3f:1, %+.2f%% from %.0f:1 (limit %.0f%%); core %.3f:1" \
    $width $height $ratio $error $aspect_target $aspect_tolerance $core_ratio]
}

# KEEP-OUTS
target "macro halos" {
  set halos {}
  set lowest [$die yMax]
  foreach macro $macros {
    set box [$macro getBBox]
    set halo [list [expr {[$box xMin] - round($macro_halo_x * $dbu)}] [expr {[$box yMin] - round($macro_halo_y * $dbu)}] \
      [expr {[$box xMax] + round($macro_halo_x * $dbu)}] [expr {[$box yMax] + round($macro_halo_y * $dbu)}]]
    lappend halos [list $macro $halo]
    set lowest [expr {min($lowest, [lindex $halo 1])}]
  }
  set overlaps 0
  set first ""
  foreach inst $cells {
    set box [$inst getBBox]
    if {[$box yMax] <= $lowest} {
      continue
    }
    foreach item $halos {
      lassign $item macro halo
      lassign $halo llx lly urx ury
      if {[$box xMin] < $urx && [$box xMax] > $llx && [$box yMin] < $ury && [$box yMax] > $lly} {
        incr overlaps
        if {$first eq ""} {
          set first "[inst_name $inst] at ([format %.3f [um [$box xMin]]], [format %.3f [um [$box yMin]]]) in the halo of [inst_name $macro]"
        }
      }
    }
  }
  if {$overlaps} {
    list 0 "$overlaps standard cells overlap a halo of $macro_halo_x x $macro_halo_y um, first $first"
  } else {
    list 1 "no standard cell in the halos of $macro_halo_x um east and west and $macro_halo_y um north and south of [llength $macros] macros"
  }
}

target "macros in core" {
  set outside 0
  set worst 0
  set worst_macro ""
  foreach macro $macros {
    set box [$macro getBBox]
    set excess [expr {max([$core xMin] - [$box xMin], [$core yMin] - [$box yMin], \
      [$box xMax] - [$core xMax], [$box yMax] - [$core yMax])}]
    if {$excess > 0} {
      incr outside
      if {$excess > $worst} {
        set worst $excess
        set worst_macro [inst_name $macro]
      }
    }
  }
  if {$outside} {
    list 0 [format "%d of %d macros reach outside the core, at most %.3f um (%s)" \
      $outside [llength $macros] [um $worst] $worst_macro]
  } else {
    list 1 "[llength $macros] macros inside the core"
  }
}

# VERTEX SRAMS
# The pin edge is the macro edge nearest the mean centre of its signal pins as placed.
proc pin_edge {inst} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  set box [$inst getBBox]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distances [list [list west [expr {$x - [$box xMin]}]] [list east [expr {[$box xMax] - $x}]] \
    [list south [expr {$y - [$box yMin]}]] [list north [expr {[$box yMax] - $y}]]]
  return [lindex [lsort -real -index 1 $distances] 0 0]
}

target "vertex SRAMs" {
  set vertex {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq $vertex_master} {
      lappend vertex [list [[$macro getBBox] xMin] $macro]
    }
  }
  set vertex [lsort -integer -index 0 $vertex]
  set problems {}
  if {[llength $vertex] != $vertex_count} {
    lappend problems "[llength $vertex] $vertex_master macros instead of $vertex_count"
  }
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set channels {}
  set west_pairs 0
  set east_pairs 0
  for {set pair 0} {$pair < [llength $vertex] / 2} {incr pair} {
    set west [lindex $vertex [expr {2 * $pair}] 1]
    set east [lindex $vertex [expr {2 * $pair + 1}] 1]
    foreach macro [list $west $east] {
      set top [um [[$macro getBBox] yMax]]
      if {abs($top - [um [$core yMax]]) > $edge_tolerance} {
        lappend problems [format "%s top at %.3f um, not on the north edge at %.3f um" \
          [inst_name $macro] $top [um [$core yMax]]]
      }
    }
    set orients [lsort [list [$west getOrient] [$east getOrient]]]
    set west_edge [pin_edge $west]
    set east_edge [pin_edge $east]
    if {$orients ne {MY R0}} {
      lappend problems "pair $pair is [$west getOrient] and [$east getOrient], not MY and R0"
    }
    if {$west_edge ne "east" || $east_edge ne "west"} {
      lappend problems "pair $pair does not face: [inst_name $west] has its pins $west_edge, [inst_name $east] $east_edge"
    }
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    lappend channels [format %.3f $channel]
    if {abs($channel - $vertex_channel) > $channel_tolerance} {
      lappend problems [format "pair %d channel %.3f um, not %.1f +- %.1f um" $pair $channel $vertex_channel $channel_tolerance]
    }
    if {[[$east getBBox] xMax] <= $centre} {
      incr west_pairs
    } elseif {[[$west getBBox] xMin] >= $centre} {
      incr east_pairs
    } else {
      lappend problems "pair $pair straddles the centre line"
    }
  }
  if {$west_pairs != 2 || $east_pairs != 2} {
    lappend problems "$west_pairs pairs west and $east_pairs east of the centre line"
  }
  if {[llength $problems]} {
    list 0 "[llength $problems] faults: [join $problems {; }]"
  } else {
    list 1 [format "%d on the north edge in %d facing MY/R0 pairs, channels %s um (%.1f +- %.1f), %d pairs each side of x = %.3f um" \
      [llength $vertex] [expr {[llength $vertex] / 2}] [join $channels {, }] $vertex_channel $channel_tolerance \
      $west_pairs [um $centre]]
  }
}

# PIN SIDES
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        lappend sides west
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend sides east
      } elseif {[$box yMin] <= [$die yMin]} {
        lappend sides south
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend sides north
      } else {
        lappend sides inside
      }
    }
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] == 0} {
    return unplaced
  }
  return [join $sides +]
}

target "pin sides" {
  set rules {
    {ing_* north} {crd_* north} {axi_* south} {clk west} {rst_n west} {ring_* west} {scan_* west}
  }
  array set side_count {north 0 south 0 west 0 east 0}
  set wrong {}
  set port_count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr port_count
    set name [port_name $bterm]
    set expected none
    foreach rule $rules {
      if {[string match [lindex $rule 0] $name]} {
        set expected [lindex $rule 1]
        break
      }
    }
    set side [pin_side $bterm]
    if {$side ne $expected} {
      lappend wrong "$name $side ($expected expected)"
    } else {
      incr side_count($side)
    }
  }
  if {[llength $wrong]} {
    list 0 "[llength $wrong] of $port_count ports off their edge: [join [lrange $wrong 0 4] {, }][expr {[llength $wrong] > 5 ? ", ..." : ""}]"
  } else {
    list 1 "$port_count ports: $side_count(north) north (ing_, crd_), $side_count(south) south (axi_), $side_count(west) west (clk, rst_n, ring_, scan_)"
  }
}

# SCAN CHAINS
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Input pins on a net and on the nets behind its buffers
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[loads_of $output]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Output ports on a net and on the nets behind its buffers
proc ports_of {net} {
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ports [port_name $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend ports {*}[ports_of $output]
      }
    }
  }
  return $ports
}

# Port that drives a net through buffers and, with through_gates, clock gates
proc driving_port {net {through_gates 0}} {
  set key [list $net $through_gates]
  if {[info exists ::port_cache($key)]} {
    return $::port_cache($key)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [port_name $bterm]
    }
  }
  if {$port eq ""} {
    set port "undriven net [$net getName]"
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set input ""
      if {[is_buffer $inst]} {
        set input A
      } elseif {$through_gates && [string match ICG* $master_name]} {
        set input CLK
      }
      if {$input ne "" && [[$inst findITerm $input] getNet] ne "NULL"} {
        set port [driving_port [[$inst findITerm $input] getNet] $through_gates]
      } else {
        set port "[inst_name $inst] ($master_name)"
      }
    }
  }
  set ::port_cache($key) $port
  return $port
}

set flops {}
foreach inst $cells {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
  }
}
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [port_name $bterm] $bterm
}

# Each chain from scan_in through SI and QN to the scan_en gate of its scan_out
set chains {}
set chain_faults {}
array set chain_of {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members {}
  if {![dict exists $ports "scan_in\[$chain\]"] || ![dict exists $ports "scan_out\[$chain\]"]} {
    lappend chain_faults "chain $chain has no scan_in or scan_out port"
    lappend chains $members
    continue
  }
  set net [[dict get $ports "scan_in\[$chain\]"] getNet]
  while {1} {
    if {$net eq "NULL"} {
      lappend chain_faults "chain $chain breaks after [llength $members] flip-flops"
      break
    }
    set next {}
    set ends {}
    foreach load [loads_of $net] {
      set inst [$load getInst]
      if {[is_scan_flop $inst] && [[$load getMTerm] getName] eq "SI"} {
        lappend next $inst
      } elseif {[string match AND2* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [ports_of $output]]} {
          lappend ends $load
        }
      }
    }
    if {[llength $next] + [llength $ends] != 1} {
      lappend chain_faults "chain $chain forks or stops after [llength $members] flip-flops ([llength $next] scan inputs, [llength $ends] scan_out gates on [$net getName])"
      break
    }
    if {[llength $ends]} {
      set gate [[lindex $ends 0] getInst]
      set out_ports [ports_of [[$gate findITerm Y] getNet]]
      set other [expr {[[[lindex $ends 0] getMTerm] getName] eq "A" ? "B" : "A"}]
      set enable [driving_port [[$gate findITerm $other] getNet]]
      if {$out_ports ne [list "scan_out\[$chain\]"]} {
        lappend chain_faults "chain $chain ends on [join $out_ports {, }]"
      }
      if {$enable ne "scan_en"} {
        lappend chain_faults "chain $chain output gate [inst_name $gate] is enabled by $enable, not scan_en"
      }
      break
    }
    set flop [lindex $next 0]
    if {[info exists chain_of($flop)]} {
      lappend chain_faults "chain $chain meets [inst_name $flop] again, already on chain $chain_of($flop)"
      break
    }
    set chain_of($flop) $chain
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
  }
  lappend chains $members
}

target "scan chains" {
  set off 0
  set first ""
  foreach flop $flops {
    if {![info exists chain_of($flop)]} {
      incr off
      if {$first eq ""} {
        set first [inst_name $flop]
      }
    }
  }
  set lengths {}
  foreach members $chains {
    lappend lengths [llength $members]
  }
  set lengths [lsort -integer $lengths]
  set figure "[llength $chains] chains of [lindex $lengths 0] to [lindex $lengths end] flip-flops,\
 [expr {[llength $flops] - $off}] of [llength $flops] SDFH flip-flops on a chain"
  if {$off} {
    lappend chain_faults "$off flip-flops on no chain, first $first"
  }
  if {[llength $chain_faults]} {
    list 0 "$figure; [join [lrange $chain_faults 0 3] {; }]"
  } else {
    list 1 "$figure, each on one, every chain ending on its scan_out through a scan_en gate"
  }
}

target "scan clocks" {
  set faults {}
  set counts {}
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set expected [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    foreach flop [lindex $chains $chain] {
      set port [driving_port [[$flop findITerm CLK] getNet] 1]
      if {$port ne $expected} {
        lappend faults "[inst_name $flop] on chain $chain clocked from $port"
      }
      dict incr counts $expected
    }
  }
  if {[llength $faults]} {
    list 0 "[llength $faults] flip-flops on a chain of the other clock: [join [lrange $faults 0 2] {; }]"
  } else {
    list 1 "chains 0 to [expr {$ring_chain - 1}] clocked from clk ([dict get $counts clk] flip-flops),\
 chain $ring_chain from ring_clk ([dict get $counts ring_clk])"
  }
}

target "scan chain ends" {
  set faults {}
  set first_stages 0
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    foreach flop [lindex $chains $chain] {
      if {[string match *first_stage* [$flop getName]]} {
        incr first_stages
      }
    }
    set last [lindex $chains $chain end]
    if {$last ne "" && [string match *first_stage* [$last getName]]} {
      lappend faults "chain $chain ends on [inst_name $last]"
    }
  }
  if {[llength $faults]} {
    list 0 [join $faults {; }]
  } else {
    list 1 "no chain ends on a synchronizer first stage ($first_stages first stages on the chains)"
  }
}

# ROUTING LAYERS
target "signal layers" {
  set low_level [[$tech findLayer $signal_layer_min] getRoutingLevel]
  set high_level [[$tech findLayer $signal_layer_max] getRoutingLevel]
  set min_level [$block getMinRoutingLayer]
  set max_level [$block getMaxRoutingLayer]
  if {$min_level > 0 && $max_level > 0} {
    set low [[$tech findRoutingLayer $min_level] getName]
    set high [[$tech findRoutingLayer $max_level] getName]
    set source "the database"
  } else {
    set script [open $place_script]
    set text [read $script]
    close $script
    if {![regexp -line {^\s*set_routing_layers\s.*-signal\s+(M\d+)-(M\d+)} $text -> low high]} {
      error "neither the database nor $place_script sets the signal layers"
    }
    set min_level [[$tech findLayer $low] getRoutingLevel]
    set max_level [[$tech findLayer $high] getRoutingLevel]
    set source $place_script
  }
  set clock_range ""
  if {[$block getMinLayerForClock] > 0 && [$block getMaxLayerForClock] > 0} {
    set clock_range ", clock [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]-[[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]"
  }
  list [expr {$min_level >= $low_level && $max_level <= $high_level}] \
    "signal $low-$high in $source$clock_range (limit $signal_layer_min-$signal_layer_max)"
}

target "supply pins" {
  set figures {}
  set pass 1
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      set pass 0
      lappend figures "no $name terminal"
      continue
    }
    set layers {}
    set shapes 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
        incr shapes
      }
    }
    set layers [lsort -unique $layers]
    if {$shapes == 0 || $layers ne [list $supply_layer]} {
      set pass 0
    }
    lappend figures "$name $shapes shapes on [expr {$shapes ? [join $layers {, }] : "no layer"}]"
  }
  list $pass "[join $figures {, }] (only $supply_layer allowed)"
}

if {$failed} {
  puts "$failed targets failed"
  exit 1
}
puts "All targets met"

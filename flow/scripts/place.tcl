set build $::env(FLOW_BUILD)
set reports $build/reports
set_thread_count $::env(FLOW_THREADS)
read_db $build/3_pdn.odb
source flow/scripts/libraries.tcl
source flow/parasitics.tcl
source flow/scripts/routing_layers.tcl
source flow/scripts/legalize.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL}
set start [clock seconds]
proc elapsed {step} {
  utl::info FLW 30 "$step done at [expr {[clock seconds] - $::start}] s."
}
source $::env(FLOW_FLOORPLAN)
set place_density [expr {$place_density / 100.0}]

# SCAN FLIP-FLOPS
source flow/scripts/scan_swap.tcl

# CONSTRAINTS
# Read after the swap, which rebuilds the flip-flops: exceptions bound to the old pins would be lost.
read_sdc $::env(FLOW_SDC)
# The flow leaves scan_en free, so that repair buffers it and sees the shift paths; each sign-off
# mode holds it by case analysis.
unset_case_analysis [get_ports scan_en]

# Synthesis buffers go; placement and repair rebuild what the wires need.
remove_buffers

# FIRST PLACEMENT, SCAN CHAINS
global_placement -skip_io -density $place_density
source flow/scripts/scan_stitch.tcl
# Synthesis gives one tie cell of each kind for the whole design; each load gets its own beside it.
set tie_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)} $master_name -> kind]} {
    dict set tie_pins "$master_name/[string index $kind 0]" 1
  }
}
foreach tie_pin [dict keys $tie_pins] {
  repair_tie_fanout -separation 0.5 $tie_pin
}
global_connect
elapsed "first placement, scan chains and tie cells"

# PORT BUFFERS
# buffer_ports passes over inputs under case analysis, so scan_mode gets its buffer here.
buffer_ports
insert_buffer -net scan_mode -buffer_cell BUFx2_ASAP7_75t_R -buffer_name scan_mode_buffer \
  -net_name scan_mode_buffered

# PORT REGISTERS
# Every register on a north or south port path goes into the port row at its pin and stays there
# (FIRM), since the port budgets leave its wire to the pin only 395 to 505 ps; route-4 placed the
# AXI output registers up to 220 um away. The timing-driven placement below then places the logic
# behind them. A port register launches an output through repeaters and at most the reset gate, or
# captures an input through repeaters and at most one gate (the skid buffer's hold mux).
# The cells that serve only a register's D input (its load or hold mux and the gate between that
# and D) go beside it in the same row and are fixed too. Left to placement, the mux of an axi_wdata
# register stood up to 100 um from it on run route-7, and its output took 100 to 140 ps to reach D.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc is_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# Cell behind a net, through buffers and inverters
proc source_cell {net} {
  set inst [net_driver $net]
  while {$inst ne "" && [is_repeater $inst]} {
    set inst [net_driver [[$inst findITerm A] getNet]]
  }
  return $inst
}

# Cells within two levels of D whose outputs reach nothing but this register, nearest first. Port
# buffers stay out, since placement puts them between the pin and the register.
proc input_cells {register} {
  set cells {}
  set nets [list [[$register findITerm D] getNet]]
  for {set level 0} {$level < 2} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
      }
      set cell [net_driver $net]
      if {$cell eq "" || [is_register $cell] || [string match ICG* [[$cell getMaster] getName]]} {
        continue
      }
      set own 1
      set inputs {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $register && [$iterm getInst] ni $cells} {
          set own 0
        }
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          if {[llength [[$iterm getNet] getBTerms]]} {
            set own 0
          }
          lappend inputs [$iterm getNet]
        }
      }
      if {$own && $cell ni $cells} {
        lappend cells $cell
        lappend next {*}$inputs
      }
    }
    set nets $next
  }
  return $cells
}

proc port_registers {bterm} {
  set found {}
  if {[$bterm getIoType] eq "OUTPUT"} {
    set source [source_cell [$bterm getNet]]
    if {$source eq "" || [is_register $source]} {
      return $source
    }
    foreach iterm [$source getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set cell [source_cell [$iterm getNet]]
      if {$cell ne "" && [is_register $cell] && ![regexp {reset_sync|^u_reset_\w+\.u_copy$} [$cell getName]]} {
        lappend found $cell
      }
    }
    return $found
  }
  set pending [list [list [$bterm getNet] 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net gates
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        }
      } elseif {[is_repeater $inst]} {
        lappend pending [list [output_net $inst] $gates]
      } elseif {$gates == 0 && [output_net $inst] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend pending [list [output_net $inst] 1]
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Port rows and the ports on the edge beside each
set port_rows {}
foreach region [split [string trim [read [open $build/2_floorplan.regions]]] "\n"] {
  lassign $region name llx lly urx ury
  if {![string match *_pins $name]} {
    continue
  }
  set box [lmap value [list $llx $lly $urx $ury] {expr {round($value * $dbu)}}]
  set edge [expr {[lindex $box 3] >= [$core yMax] ? "north" : "south"}]
  dict set port_rows $name [dict create box $box edge $edge registers {}]
}
set placed_registers {}
set placed_cells {}
foreach bterm [$block getBTerms] {
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set side [expr {[$pin yMax] >= [$die yMax] ? "north" : ([$pin yMin] <= [$die yMin] ? "south" : "")}]
  dict for {name row} $port_rows {
    lassign [dict get $row box] llx lly urx ury
    if {[dict get $row edge] ne $side || $pin_x < $llx || $pin_x > $urx} {
      continue
    }
    foreach register [port_registers $bterm] {
      dict set port_rows $name registers [$register getName] [list $register]
      dict lappend placed_registers [$register getName] $pin_x
    }
  }
}

# Free intervals of each row inside a port row, clear of taps and macros
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set port_gap [expr {round(0.54 * $dbu)}]
set port_report [open $reports/place_ports.rpt w]
puts $port_report [format "%-14s %9s %9s %9s %9s %9s %9s %11s" "port row" registers "reg um2" "D cells" \
  "cell um2" "free um2" "density %" "max um off"]
dict for {name row} $port_rows {
  lassign [dict get $row box] llx lly urx ury
  set edge_y [expr {[dict get $row edge] eq "north" ? $ury : $lly}]
  set slots {}
  set row_area 0.0
  foreach db_row [$block getRows] {
    set row_box [$db_row getBBox]
    if {[$row_box yMin] < $lly || [$row_box yMax] > $ury || [$row_box xMax] <= $llx || [$row_box xMin] >= $urx} {
      continue
    }
    set site [[$db_row getSite] getWidth]
    set origin [$row_box xMin]
    set low [expr {$origin + (max($llx, $origin) - $origin + $site - 1) / $site * $site}]
    set high [expr {$origin + (min($urx, [$row_box xMax]) - $origin) / $site * $site}]
    set intervals [list [list $low $high]]
    foreach box $fixed_boxes {
      lassign $box box_llx box_lly box_urx box_ury
      if {$box_ury <= [$row_box yMin] || $box_lly >= [$row_box yMax]} {
        continue
      }
      set kept {}
      foreach interval $intervals {
        lassign $interval low high
        if {$box_urx <= $low || $box_llx >= $high} {
          lappend kept $interval
          continue
        }
        if {$box_llx > $low} {
          lappend kept [list $low $box_llx]
        }
        if {$box_urx < $high} {
          lappend kept [list $box_urx $high]
        }
      }
      set intervals $kept
    }
    foreach interval $intervals {
      lassign $interval low high
      set row_area [expr {$row_area + ($high - $low) * [$row_box dy] / double($dbu * $dbu)}]
    }
    lappend slots [dict create y [$row_box yMin] height [$row_box dy] orient [$db_row getOrient] site $site \
      origin $origin intervals $intervals]
  }

  # Nearest free slot to the pin, rows nearer the edge first on a tie. A register takes its input
  # cells on its D side (west) and keeps 0.54 um free on its QN side for the inverter and port buffer
  # or its hold cell.
  set registers [dict get $row registers]
  set order [lsort -integer -index 1 [lmap {key value} $registers {
    set xs [dict get $placed_registers $key]
    list $key [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  }]]
  set register_area 0.0
  set cell_count 0
  set cell_area 0.0
  set worst 0.0
  foreach item $order {
    lassign $item key pin_x
    set register [lindex [dict get $registers $key] 0]
    set group {}
    foreach cell [lreverse [input_cells $register]] {
      if {![dict exists $placed_cells [$cell getName]]} {
        lappend group $cell
      }
    }
    lappend group $register
    set width [tcl::mathop::+ {*}[lmap cell $group {[$cell getMaster] getWidth}]]
    set register_width [[$register getMaster] getWidth]
    set offset [expr {$width - $register_width / 2}]
    set best ""
    for {set index 0} {$index < [llength $slots]} {incr index} {
      set slot [lindex $slots $index]
      set row_distance [expr {abs([dict get $slot y] + [dict get $slot height] / 2 - $edge_y)}]
      set site [dict get $slot site]
      set origin [dict get $slot origin]
      foreach interval [dict get $slot intervals] {
        lassign $interval low high
        if {$high - $low < $width} {
          continue
        }
        set x [expr {min(max($pin_x - $offset, $low), $high - $width)}]
        set x [expr {$origin + ($x - $origin) / $site * $site}]
        set x [expr {max($x, $low)}]
        set cost [expr {abs($x + $offset - $pin_x) + $row_distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $index $interval $x]
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 50 "port row $name has no free slot left for $key"
    }
    lassign $best cost index interval x
    set slot [lindex $slots $index]
    lassign $interval low high
    set kept {}
    foreach other [dict get $slot intervals] {
      if {$other ne $interval} {
        lappend kept $other
      }
    }
    if {$x > $low} {
      lappend kept [list $low $x]
    }
    set taken [expr {min($high, $x + $width + $port_gap)}]
    set taken [expr {$origin + ($taken - $origin + [dict get $slot site] - 1) / [dict get $slot site] * [dict get $slot site]}]
    if {$taken < $high} {
      lappend kept [list $taken $high]
    }
    dict set slot intervals $kept
    lset slots $index $slot

    foreach cell $group {
      set cell_width [[$cell getMaster] getWidth]
      set cell_um2 [expr {$cell_width * [[$cell getMaster] getHeight] / double($dbu * $dbu)}]
      $cell setOrient [dict get $slot orient]
      $cell setLocation $x [dict get $slot y]
      $cell setPlacementStatus FIRM
      if {$cell eq $register} {
        dict set placed_registers $key [list $x [dict get $slot y]]
        set register_area [expr {$register_area + $cell_um2}]
      } else {
        dict set placed_cells [$cell getName] [list $x [dict get $slot y]]
        incr cell_count
        set cell_area [expr {$cell_area + $cell_um2}]
      }
      incr x $cell_width
    }
    set worst [expr {max($worst, $cost / double($dbu))}]
  }
  puts $port_report [format "%-14s %9d %9.1f %9d %9.1f %9.1f %9.1f %11.1f" $name [dict size $registers] \
    $register_area $cell_count $cell_area $row_area [expr {100.0 * ($register_area + $cell_area) / $row_area}] $worst]
}
close $port_report
utl::info FLW 51 "[dict size $placed_registers] port registers placed at their pins with [dict size $placed_cells]\
  cells of their D inputs."

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
elapsed "global placement"

# EVENT AND STATUS COPIES AT THE COUNTERS
# The register unit copies other units' registered events and status into registers of its own so
# that the counters and flags start from a register beside them (the register unit's RTL says so).
# A copy has no logic before it and a carry chain after it, but the placer pulls it towards its
# source: on the first run of the pin-side clearances u_regs.event_nan_vertex sat at x = 366 um,
# by the bounds unit, 240 um from its counter, and the global route read setup at SS -84.1 ps on
# that path after the repair. Synthesis names the copies of the triangle drop count
# u_regs.count_amount[12] to [14]. Each copy goes to the mean position of the logic cells that it
# drives, found through the buffers and inverters that timing-driven placement put on its output
# (scan inputs aside: the chains are ordered again after the tree), and those go with it; the long wire then lies on the path from register to register.
proc is_buffer_or_inverter {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match {BUF*} $name] || [string match {HB*} $name] || [string match {INV*} $name]}]
}
proc driven_cells {inst depth} {
  set repeaters {}
  set cells {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal] || [[$sink getMTerm] getName] eq "SI"} {
        continue
      }
      set cell [$sink getInst]
      if {$depth < 16 && [is_buffer_or_inverter $cell]} {
        lassign [driven_cells $cell [expr {$depth + 1}]] more_repeaters more_cells
        lappend repeaters $cell {*}$more_repeaters
        lappend cells {*}$more_cells
      } else {
        lappend cells $cell
      }
    }
  }
  return [list $repeaters $cells]
}
set copies 0
set copy_repeaters 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match {u_regs.event_*} $name] && ![string match {u_regs.status_*} $name] \
    && ![string match {u_regs.count_amount*} $name]} {
    continue
  }
  lassign [driven_cells $inst 0] repeaters cells
  if {[llength $cells] == 0} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    set box [$cell getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {$sum_x / [llength $cells]}]
  set y [expr {$sum_y / [llength $cells]}]
  foreach moved [list $inst {*}$repeaters] {
    set master [$moved getMaster]
    $moved setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  }
  incr copies
  incr copy_repeaters [llength $repeaters]
  utl::info FLW 57 [format "%s to (%.1f, %.1f) um with %d buffers and inverters" [$inst getName] \
    [expr {$x / [[ord::get_db_block] getDbUnitsPerMicron]}] [expr {$y / [[ord::get_db_block] getDbUnitsPerMicron]}] \
    [llength $repeaters]]
}
utl::info FLW 56 "$copies event and status copies of the register unit and $copy_repeaters buffers and inverters after them moved to the cells they drive."
estimate_parasitics -placement

# The detailed placer takes the floorplan's partial blockages for hard ones, so the density caps
# end with global placement.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# REPAIR
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
elapsed "repair_design"

# Setup repair of the paths that the placed wires push over the period: sizing, pin swaps and
# buffering, before legalization.
repair_timing -setup -setup_margin 0 -repair_tns 100
estimate_parasitics -placement
elapsed "repair_timing"

# PIN-SIDE CLEARANCE
# Beside the signal pins of each macro in $pin_clearance_masters, past the halo, a hard placement
# blockage keeps $pin_clearance um more free of cells over the pin span and $macro_halo_y um beyond
# it each way, inside the core. It is made after global placement, so that only legalization and
# the later stages see it: made in the floorplan (route-12), it took the routability-driven global
# placement from 12.2% to 16.4% of cell inflation and 2.3% more wire after placement, and the
# detailed route from 2,126 violations after four iterations to 5,962 (runs/route-13.rst). It starts past the end caps and taps that tapcell put at the ends of
# the rows by the halo, since a blockage does not cut rows and the cells must not lie in it. These
# are the vertex SRAMs, whose 523 pins take 46.6 um of their edge (one pin for every 89 nm; the bank
# SRAMs have one for every 152 nm). On route-11 every
# violation that the detailed router's clean-up rounds left (2, then 5, then 8) sat at the south
# corner of the second vertex SRAM's pin edge, where 256 read pins on M4 at 48 nm pitch met a
# column of read-data cells placed against the halo (runs/route-11.rst).
set clearances 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_end_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_L"} {
    lappend row_end_cells [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $pin_clearance_masters} {
    continue
  }
  set pin_llx ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set rect [$iterm getBBox]
    if {$pin_llx eq ""} {
      lassign [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] pin_llx pin_lly pin_urx pin_ury
    }
    set pin_llx [expr {min($pin_llx, [$rect xMin])}]
    set pin_lly [expr {min($pin_lly, [$rect yMin])}]
    set pin_urx [expr {max($pin_urx, [$rect xMax])}]
    set pin_ury [expr {max($pin_ury, [$rect yMax])}]
  }
  if {$pin_llx eq ""} {
    continue
  }
  set box [$inst getBBox]
  set lly_dbu [expr {max([$core yMin], $pin_lly - round($macro_halo_y * $dbu))}]
  set ury_dbu [expr {min([$core yMax], $pin_ury + round($macro_halo_y * $dbu))}]
  set east [expr {[$box xMax] - $pin_urx < $pin_llx - [$box xMin]}]
  set edge [expr {$east ? [$box xMax] + round($macro_halo_x * $dbu) : [$box xMin] - round($macro_halo_x * $dbu)}]
  set reach [expr {round(($macro_halo_x + $pin_clearance) * $dbu)}]
  foreach cell $row_end_cells {
    if {[$cell yMax] <= $lly_dbu || [$cell yMin] >= $ury_dbu} {
      continue
    }
    if {$east && [$cell xMin] < $edge + $reach && [$cell xMax] > $edge} {
      set edge [expr {max($edge, [$cell xMax])}]
    }
    if {!$east && [$cell xMax] > $edge - $reach && [$cell xMin] < $edge} {
      set edge [expr {min($edge, [$cell xMin])}]
    }
  }
  set clearance [expr {round($pin_clearance * $dbu)}]
  set llx [expr {($east ? $edge : $edge - $clearance) / double($dbu)}]
  set urx [expr {($east ? $edge + $clearance : $edge) / double($dbu)}]
  set lly [expr {$lly_dbu / double($dbu)}]
  set ury [expr {$ury_dbu / double($dbu)}]
  create_blockage -region [list $llx $lly $urx $ury]
  incr clearances
  utl::info FLW 7 [format "pin-side clearance of %s: %.2f %.2f %.2f %.2f um" [$inst getName] $llx $lly $urx $ury]
}
utl::info FLW 8 "$clearances macros take a pin-side clearance of $pin_clearance um."

# DETAILED PLACEMENT
# Buffers that repair_design put on long wires over the macros go out of the macros first: with
# the pin-side clearances, some lay farther from a free row than the legalizer looks (DPL-0036 on
# eight buffers over the vertex SRAM pairs, first run of the clearances).
move_into_free_rows
if {[catch {detailed_placement} message]} {
  write_db $build/4_place-failed.odb
  error $message
}
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db $build/4_place.odb.new
elapsed "detailed placement"

# REPORTS AT SS
set failing [sta::endpoint_violation_count max]
set metrics [open $reports/place_metrics.rpt w]
puts $metrics "worst setup slack (ps)      [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $metrics "total negative slack (ps)   [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $metrics "setup endpoints failing     $failing"
puts $metrics "max slew violations         [sta::max_slew_violation_count] (clock nets have no tree yet)"
puts $metrics "max capacitance violations  [sta::max_capacitance_violation_count]"
close $metrics
report_checks -path_delay max -group_path_count 1 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_timing.rpt
report_design_area
set port_report [open $reports/place_ports.rpt a]
foreach {label placed} [list "port registers" $placed_registers "their D cells" $placed_cells] {
  set moved 0
  dict for {name location} $placed {
    if {[[$block findInst $name] getLocation] ne $location} {
      incr moved
    }
  }
  puts $port_report "$label off their slots after detailed placement: $moved"
}
close $port_report
sta::redirect_file_begin $reports/place_cells.rpt
report_cell_usage -verbose
sta::redirect_file_end

# Density of each floorplan region: placed standard-cell area over the region's free area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set density_report [open $reports/place_regions.rpt w]
puts $density_report [format "%-18s %9s %9s %9s %9s" region "free um2" "cell um2" "density %" "target %"]
set regions [split [string trim [read [open $build/2_floorplan.regions]]] "\n"]
foreach region $regions {
  lassign $region name llx lly urx ury target
  set free [expr {($urx - $llx) * ($ury - $lly)}]
  set used 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set overlap_x [expr {min($urx, [$box xMax] / double($dbu)) - max($llx, [$box xMin] / double($dbu))}]
    set overlap_y [expr {min($ury, [$box yMax] / double($dbu)) - max($lly, [$box yMin] / double($dbu))}]
    if {$overlap_x <= 0 || $overlap_y <= 0} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      set free [expr {$free - $overlap_x * $overlap_y}]
    } else {
      set used [expr {$used + $overlap_x * $overlap_y}]
    }
  }
  if {$target >= 100} {
    set target [expr {round($place_density * 100)}]
  }
  puts $density_report [format "%-18s %9.1f %9.1f %9.1f %9.0f" $name $free $used [expr {100.0 * $used / $free}] $target]
}
close $density_report

# Boxes for the layout picture
set boxes [open $build/4_place.boxes w]
set die [$block getDieArea]
puts $boxes "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $master_name]} {
    set kind tap
  } elseif {[string match SDFH* $master_name]} {
    set kind flop
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $boxes "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $boxes

# Routability is judged at the global route after the clock tree (route stage), where the router
# runs to convergence; an estimate here took ten minutes a run.
file rename -force $build/4_place.odb.new $build/4_place.odb

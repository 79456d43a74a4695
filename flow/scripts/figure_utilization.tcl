source flow/scripts/figure_common.tcl

# A database of its own for the starting netlist, since a session holds one design
proc open_database {variable} {
  set path [need_file $variable [setting $variable ""]]
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    error "$variable = $path cannot be read: $message"
  }
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    error "$variable = $path holds no design"
  }
  puts "Reading $path"
  return [[$db getChip] getBlock]
}

# Core area less the part of it under macros, in um2
proc free_core_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  if {$area <= 0} {
    error "the core area is empty"
  }
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set overlap_x [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set overlap_y [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set macro_area [expr {$macro_area + $overlap_x * double($overlap_y) / ($dbu * $dbu)}]
    }
  }
  return [list $area $macro_area]
}

set report [open $figures_dir/utilization.rpt w]

# STARTING UTILIZATION
# Synthesis cells with every DFFHQN counted as its SDFH scan twin and the synthesis buffers left
# out, since placement removes them, over the core area outside the macros.
section utilization_start {
  set block [open_database FIGURE_FLOORPLAN_ODB]
  set cell_count 0
  set cell_area 0.0
  set buffer_count 0
  set buffer_area 0.0
  set physical_count 0
  set flop_count 0
  set scan_extra 0.0
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[physical_kind $master] ne ""} {
      incr physical_count
      continue
    }
    set name [$master getName]
    set area [um2 $master]
    if {[string match BUF* $name]} {
      incr buffer_count
      set buffer_area [expr {$buffer_area + $area}]
      continue
    }
    if {[string match SDFH* $name]} {
      incr scan_flops
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
      set twin [[$block getDataBase] findMaster SDFHx${drive}_ASAP7_75t_$vt]
      if {$twin eq "NULL"} {
        error "no scan twin SDFHx${drive}_ASAP7_75t_$vt for $name"
      }
      set scan_extra [expr {$scan_extra + [um2 $twin] - $area}]
      incr flop_count
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
  if {$flop_count == 0 || $scan_flops > 0} {
    error "[setting FIGURE_FLOORPLAN_ODB {}] is not the synthesis netlist: $flop_count DFFHQN and $scan_flops SDFH flip-flops"
  }
  lassign [free_core_area $block] core_area macro_area
  set scan_area [expr {$cell_area + $scan_extra}]
  set free [expr {$core_area - $macro_area}]
  set utilization [expr {100.0 * $scan_area / $free}]
  puts $report "Starting utilization, [setting FIGURE_FLOORPLAN_ODB {}]"
  puts $report [format "  %-44s %8d %10.1f um2" "standard cells, synthesis buffers aside" $cell_count $cell_area]
  puts $report [format "  %-44s %8d %10.1f um2" "synthesis buffers, left out" $buffer_count $buffer_area]
  puts $report [format "  %-44s %8d %10.1f um2" "DFFHQN counted as SDFH, added area" $flop_count $scan_extra]
  puts $report [format "  %-44s %8d" "taps, fill and decap, left out" $physical_count]
  puts $report [format "  %-44s %19.1f um2" "standard-cell area after scan insertion" $scan_area]
  puts $report [format "  %-44s %19.1f um2" "core area" $core_area]
  puts $report [format "  %-44s %19.1f um2" "macro area in the core" $macro_area]
  puts $report [format "  %-44s %19.1f um2" "core area outside the macros" $free]
  puts $report [format "  %-44s %19.1f %%" "utilization" $utilization]
  puts $report ""
  figure utilization_start_pct [format %.1f $utilization]
}

# FINAL UTILIZATION
# Standard cells without taps, fill and decap cells over the core area outside the macros, and
# sign-off's definition beside it: cells, taps and macros over the whole core.
section utilization_final {
  read_database FIGURE_ODB
  set block [ord::get_db_block]
  set cell_count 0
  set cell_area 0.0
  set macro_count 0
  set macro_area 0.0
  array set left_count {tap 0 fill 0 decap 0 endcap 0}
  array set left_area {tap 0.0 fill 0.0 decap 0.0 endcap 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [um2 $master]
    if {[$master isBlock]} {
      incr macro_count
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set kind [physical_kind $master]
    if {$kind ne ""} {
      incr left_count($kind)
      set left_area($kind) [expr {$left_area($kind) + $area}]
      continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
  if {$cell_count == 0} {
    error "[setting FIGURE_ODB {}] holds no standard cell"
  }
  lassign [free_core_area $block] core_area core_macro_area
  set free [expr {$core_area - $core_macro_area}]
  set utilization [expr {100.0 * $cell_area / $free}]
  set signoff_utilization [expr {100.0 * ($cell_area + $left_area(tap) + $macro_area) / $core_area}]
  puts $report "Final utilization, [setting FIGURE_ODB {}]"
  puts $report [format "  %-44s %8d %10.1f um2" "standard cells" $cell_count $cell_area]
  foreach kind {tap fill decap endcap} label {"taps, left out" "fill cells, left out" "decap cells, left out" "end caps, left out"} {
    puts $report [format "  %-44s %8d %10.1f um2" $label $left_count($kind) $left_area($kind)]
  }
  puts $report [format "  %-44s %8d %10.1f um2" "macros" $macro_count $macro_area]
  puts $report [format "  %-44s %19.1f um2" "core area" $core_area]
  puts $report [format "  %-44s %19.1f um2" "core area outside the macros" $free]
  puts $report [format "  %-44s %19.1f %%" "utilization" $utilization]
  puts $report [format "  %-44s %19.1f %%" "sign-off's: cells, taps and macros over core" $signoff_utilization]
  figure utilization_final_pct [format %.1f $utilization]
  figure utilization_signoff_pct [format %.1f $signoff_utilization]
}

close $report
finish

source flow/scripts/figure_common.tcl
set slvt_limit 28.0
set hold_limit 10.0

# repair_timing -hold names its buffers hold1, hold2 and so on.
set hold_prefix [setting FIGURE_HOLD_PREFIX hold]

set report [open $figures_dir/cells.rpt w]
section cells {
  read_database FIGURE_ODB
}
if {$figure_failures} {
  close $report
  finish
}
set block [ord::get_db_block]

# CENSUS
# Standard cells without taps, fill and decap cells, by threshold voltage; hold buffers by name
set cell_count 0
set cell_area 0.0
set physical_count 0
array set vt_count {SL 0 L 0 R 0 other 0}
set hold_count 0
set hold_area 0.0
array set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[physical_kind $master] ne ""} {
    incr physical_count
    continue
  }
  set area [um2 $master]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    incr vt_count($vt)
  } else {
    incr vt_count(other)
  }
  if {[regexp "^${hold_prefix}\\d+\$" [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    incr hold_masters([$master getName])
  }
}

# SLVT SHARE
section slvt_share {
  if {$cell_count == 0} {
    error "the database holds no standard cell"
  }
  set share [expr {100.0 * $vt_count(SL) / $cell_count}]
  puts $report "Threshold voltages, [setting FIGURE_ODB {}]"
  puts $report [format "  %-40s %8d" "standard cells (taps, fill, decap aside)" $cell_count]
  puts $report [format "  %-40s %8d" "taps, fill and decap, left out" $physical_count]
  foreach vt {SL L R other} label {SLVT LVT RVT "other masters"} {
    puts $report [format "  %-40s %8d %6.1f %%" $label $vt_count($vt) [expr {100.0 * $vt_count($vt) / $cell_count}]]
  }
  puts $report [format "  %-40s %15.1f %%" "SLVT limit" $slvt_limit]
  puts $report ""
  figure slvt_share_pct [format %.1f $share]
  if {$share > $slvt_limit} {
    figure_fail slvt_share [format "%.1f%% of %d cells are SLVT (%d), over the %.0f%% limit" $share $cell_count $vt_count(SL) $slvt_limit]
  }
}

# HOLD-BUFFER AREA
section hold_buffer_area {
  if {$cell_area <= 0} {
    error "the database holds no standard-cell area"
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  puts $report "Hold buffers (instances named ${hold_prefix}N), [setting FIGURE_ODB {}]"
  puts $report [format "  %-40s %8d %10.1f um2" "hold buffers" $hold_count $hold_area]
  foreach name [lsort [array names hold_masters]] {
    puts $report [format "    %-38s %8d" $name $hold_masters($name)]
  }
  puts $report [format "  %-40s %8d %10.1f um2" "standard cells (taps, fill, decap aside)" $cell_count $cell_area]
  puts $report [format "  %-40s %19.2f %%" "hold-buffer area share" $share]
  puts $report [format "  %-40s %19.1f %%" "limit" $hold_limit]
  if {$hold_count == 0} {
    set note "no instance is named ${hold_prefix}N: hold repair has not run on this database, or names its buffers otherwise"
    puts $report "  Note: $note."
    puts "NOTE hold_buffer_area: $note"
  }
  figure hold_buffer_area_pct [format %.2f $share]
  if {$share > $hold_limit} {
    figure_fail hold_buffer_area [format "%d hold buffers of %.1f um2 are %.1f%% of %.1f um2 of cells, over the %.0f%% limit" \
      $hold_count $hold_area $share $cell_area $hold_limit]
  }
}

close $report
finish

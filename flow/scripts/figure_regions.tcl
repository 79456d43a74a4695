source flow/scripts/figure_common.tcl

set report [open $figures_dir/regions.rpt w]
section regions {
  read_database FIGURE_ODB
  set regions_file [need_file FIGURE_REGIONS [setting FIGURE_REGIONS build/flow/2_floorplan.regions]]
  set floorplan_file [need_file FLOW_FLOORPLAN [setting FLOW_FLOORPLAN flow/floorplan.cfg]]
}
if {$figure_failures} {
  close $report
  finish
}

# A region's target of 100% or more stands for the placement target of the floorplan settings.
source $floorplan_file
set channel [open $regions_file]
set regions {}
foreach line [split [string trim [read $channel]] "\n"] {
  if {[llength $line] != 6 || ![string is double -strict [lindex $line 5]]} {
    figure_fail regions "$regions_file: '$line' is not a region name, box and target"
    continue
  }
  lassign $line name llx lly urx ury target
  if {$target >= 100} {
    set target $place_density
  }
  lappend regions [list $name $llx $lly $urx $ury $target]
}
close $channel
if {![llength $regions]} {
  figure_fail regions "$regions_file names no region"
}

# AREAS
# Overlap of every placed instance with every region: macros take area out of the region, and
# standard cells, taps included, fill it; fill and decap cells are left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set free {}
array set used {}
foreach region $regions {
  lassign $region name llx lly urx ury
  set free($name) [expr {($urx - $llx) * ($ury - $lly)}]
  set used($name) 0.0
}
set left_out 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set is_macro [$master isBlock]
  if {!$is_macro && [physical_kind $master] in {fill decap}} {
    incr left_out
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set inst_llx [expr {[$box xMin] / double($dbu)}]
  set inst_lly [expr {[$box yMin] / double($dbu)}]
  set inst_urx [expr {[$box xMax] / double($dbu)}]
  set inst_ury [expr {[$box yMax] / double($dbu)}]
  foreach region $regions {
    lassign $region name llx lly urx ury
    set overlap_x [expr {min($urx, $inst_urx) - max($llx, $inst_llx)}]
    if {$overlap_x <= 0} {
      continue
    }
    set overlap_y [expr {min($ury, $inst_ury) - max($lly, $inst_lly)}]
    if {$overlap_y <= 0} {
      continue
    }
    if {$is_macro} {
      set free($name) [expr {$free($name) - $overlap_x * $overlap_y}]
    } else {
      set used($name) [expr {$used($name) + $overlap_x * $overlap_y}]
    }
  }
}

# DENSITIES
puts $report "Region densities, [setting FIGURE_ODB {}], regions of $regions_file"
puts $report [format "%-18s %9s %9s %9s %9s  %s" region "free um2" "cell um2" "density %" "target %" ""]
foreach region $regions {
  lassign $region name llx lly urx ury target
  section region_$name {
    if {$free($name) <= 0} {
      error "no free area: the region lies under macros"
    }
    set density [expr {100.0 * $used($name) / $free($name)}]
    set over [expr {$density > $target}]
    puts $report [format "%-18s %9.1f %9.1f %9.1f %9.0f  %s" $name $free($name) $used($name) $density $target \
      [expr {$over ? "over target" : ""}]]
    figure region_${name}_pct [format %.1f $density]
    if {$over} {
      figure_fail region_$name [format "density %.1f%% over the %.0f%% target (%.1f um2 of cells in %.1f um2 free)" \
        $density $target $used($name) $free($name)]
    }
  }
}
puts $report ""
puts $report "Fill and decap cells left out: $left_out; unplaced instances skipped: $unplaced"
close $report
if {$unplaced} {
  puts "NOTE regions: $unplaced instances are not placed and are not counted"
}
finish

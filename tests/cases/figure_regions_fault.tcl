read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The first capped region of the floorplan
set channel [open $::env(FAULT_REGIONS)]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign $line name llx lly urx ury target
  if {$target < 100} {
    break
  }
}
close $channel
set box_area [expr {($urx - $llx) * ($ury - $lly)}]

# Cells from outside the region piled into it, more than its target of the whole region's area
expr {srand(7)}
set moved 0
set moved_area 0.0
foreach inst [$block getInsts] {
  if {$moved_area > ($target + 10) / 100.0 * $box_area} {
    break
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $urx * $dbu && [$box xMax] > $llx * $dbu && [$box yMin] < $ury * $dbu && [$box yMax] > $lly * $dbu} {
    continue
  }
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {$llx + rand() * ($urx - $llx - $width)}]
  set y [expr {$lly + rand() * ($ury - $lly - $height)}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  incr moved
  set moved_area [expr {$moved_area + $width * $height}]
}
puts [format "%d cells of %.1f um2 moved into %s (%.1f um2, target %s%%)" $moved $moved_area $name $box_area $target]
write_db $::env(FAULT_ODB)

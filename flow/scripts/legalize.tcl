# CELLS INTO FREE ROWS
# Buffers put in by the tree builder or by repair can lie inside a macro or above the north row on
# the core's edge, farther from a free row than the legalizer looks (DPL-0036). Such cells go first
# into the core, then to the nearest point outside the macro's halo; detailed_placement follows.
proc clamp_to_core {x y width height} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  return [list $x $y]
}

proc move_into_free_rows {} {
  set block [ord::get_db_block]
  set halo [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ni {PLACED}} {
      continue
    }
    lassign [$inst getLocation] old_x old_y
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [clamp_to_core $old_x $old_y $width $height] x y
    foreach box $macro_boxes {
      lassign $box llx lly urx ury
      if {$x + $width <= $llx || $x >= $urx || $y + $height <= $lly || $y >= $ury} {
        continue
      }
      set best ""
      foreach move [list [list [expr {$llx - $halo - $width}] $y] [list [expr {$urx + $halo}] $y] \
        [list $x [expr {$lly - $halo - $height}]] [list $x [expr {$ury + $halo}]]] {
        lassign [clamp_to_core {*}$move $width $height] new_x new_y
        set inside 0
        foreach other $macro_boxes {
          lassign $other other_llx other_lly other_urx other_ury
          if {$new_x + $width > $other_llx && $new_x < $other_urx && $new_y + $height > $other_lly \
            && $new_y < $other_ury} {
            set inside 1
          }
        }
        if {$inside} {
          continue
        }
        set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $new_x $new_y]
        }
      }
      if {$best ne ""} {
        set x [lindex $best 1]
        set y [lindex $best 2]
      }
      break
    }
    if {$x != $old_x || $y != $old_y} {
      $inst setLocation $x $y
      incr moved
    }
  }
  utl::info FLW 42 "$moved cells moved into the core and out of the macros before legalization."
}

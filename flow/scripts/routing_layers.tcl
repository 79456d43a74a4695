# ROUTING LAYERS
# Signals on M2 to M7, clocks on M4 to M7; M8 carries the supply pins.
# Capacity kept back for the detailed router: a quarter on M2 to M4, where the pins and rails are,
# 5% on M5 to M7, which run over the macros with no pin access.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.05

# SRAM PIN CORNERS
# The south end of each vertex SRAM's pin edge is where its lowest read pins escape and where the
# read data of the slots beside it pass below the SRAM row. Route-11's last violations lay at the
# third vertex SRAM's corner and 14 of route-14's 16 at the sixth's (runs/route-14.rst): read-data
# nets of two or three slots in the same tracks on M4 to M6, with no cell there to move. The global
# router gets half the capacity on M2 to M6 over 6.5 x 6 um at each such corner (4.5 um into the
# channel, 2 um over the macro, 3 um each side of its south edge), so that it sends the passing
# nets round and leaves the tracks to the pins' own escapes.
proc sram_corner_adjustments {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set regions 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
      continue
    }
    set box [$inst getBBox]
    set pin_x ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_x [[$iterm getBBox] xMin]
      break
    }
    if {$pin_x eq ""} {
      continue
    }
    set x_min [expr {[$box xMin] / double($dbu)}]
    set x_max [expr {[$box xMax] / double($dbu)}]
    set y_min [expr {[$box yMin] / double($dbu)}]
    if {$pin_x - [$box xMin] > [$box xMax] - $pin_x} {
      set region [list [expr {$x_max - 2.0}] [expr {$y_min - 3.0}] [expr {$x_max + 4.5}] [expr {$y_min + 3.0}]]
    } else {
      set region [list [expr {$x_min - 4.5}] [expr {$y_min - 3.0}] [expr {$x_min + 2.0}] [expr {$y_min + 3.0}]]
    }
    foreach layer {M2 M3 M4 M5 M6} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 0.5
    }
    incr regions
  }
  utl::info FLW 69 "$regions SRAM pin corners take half the global-route capacity on M2 to M6."
}
sram_corner_adjustments

read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slot 2's SRAM turned from MY to R0, so its pair no longer faces
set sram [$block findInst {g_vslot\[2\].u_vslot.u_sram.u_macro}]
set box [$sram getBBox]
set corner [list [$box xMin] [$box yMin]]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setLocation {*}$corner
$sram setPlacementStatus FIRM

# One AXI pin on the north edge, over the west vertex row
set die [$block getDieArea]
place_pin -pin_name {axi_awid[0]} -layer M5 -location [list 100.0 [expr {[$die yMax] / double($dbu)}]] \
  -pin_size {0.024 0.2} -force_to_die_boundary
write_db $::env(FAULT_ODB)

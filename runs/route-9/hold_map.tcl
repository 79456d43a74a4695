# Hold buffers (instances named holdN) in the north rows, y >= 78 um, counted per 10 um of x.
# Run: HOLD_MAP_ODB=<database> openroad -no_init -no_splash -exit runs/route-9/hold_map.tcl
read_db $::env(HOLD_MAP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set bins {}
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} {
    continue
  }
  incr total
  set box [$inst getBBox]
  set x [expr {[$box xMin] / double($dbu)}]
  set y [expr {[$box yMin] / double($dbu)}]
  if {$y < 78.0} {
    continue
  }
  set bin [expr {int($x / 10.0) * 10}]
  if {![info exists bins($bin)]} {
    set bins($bin) 0
  }
  incr bins($bin)
}
puts "hold buffers: $total"
foreach bin [lsort -integer [array names bins]] {
  puts [format "north rows x %3d-%3d um: %4d" $bin [expr {$bin + 10}] $bins($bin)]
}

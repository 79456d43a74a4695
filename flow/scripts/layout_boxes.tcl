# LAYOUT BOXES
# The boxes of a database for the layout picture (flow/scripts/layout_image.py): the die, then one
# line a cell with its kind (macro, tap, flop, cell) and corners in um. BOXES_ODB in, BOXES_OUT out.
read_db $::env(BOXES_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes [open $::env(BOXES_OUT) w]
set die [$block getDieArea]
puts $boxes "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}]\
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $master_name]} {
    set kind tap
  } elseif {[string match FILLER* $master_name]} {
    continue
  } elseif {[string match SDFH* $master_name]} {
    set kind flop
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $boxes "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]\
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $boxes

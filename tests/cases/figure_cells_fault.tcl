read_db $::env(FAULT_SOURCE)
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
      lappend cells $inst
    }
  }
  return $cells
}

# Buffers named as hold buffers, numbered above any that repair made, until they are 12% of the
# cell area
set cell_area 0.0
foreach inst [logic_cells] {
  set cell_area [expr {$cell_area + [area [$inst getMaster]]}]
}
set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set hold_area 0.0
set added 0
while {$hold_area <= 0.12 * ($cell_area + $hold_area)} {
  incr added
  if {[odb::dbInst_create $block $buffer hold[expr {900000 + $added}]] eq "NULL"} {
    error "hold[expr {900000 + $added}] cannot be created"
  }
  set hold_area [expr {$hold_area + [area $buffer]}]
}
puts "$added buffers named hold900001 to hold[expr {900000 + $added}]: [format %.1f $hold_area] um2"

# Every third cell becomes its SLVT twin, a third of the cells against 28%.
set cells [logic_cells]
set swapped 0
for {set index 0} {$index < [llength $cells]} {incr index 3} {
  set inst [lindex $cells $index]
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} [[$inst getMaster] getName] -> base]} {
    continue
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
set share [expr {100.0 * $swapped / [llength $cells]}]
if {$share <= 30} {
  error "only $swapped of [llength $cells] cells ([format %.1f $share]%) became SLVT"
}
puts "$swapped of [llength $cells] cells ([format %.1f $share]%) are SLVT"
write_db $::env(FAULT_ODB)

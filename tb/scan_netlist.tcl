read_db $::env(SCAN_DB)

# PHYSICAL-ONLY CELLS
# Tap, fill and decap cells have only supply pins and no model in the simulation.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

# Only masters that the block uses are listed.
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical && $name ni $used} {
    lappend used $name
  }
}
puts "removed masters: [lsort $used]"
write_verilog -remove_cells $used $::env(SCAN_NETLIST_OUT)

# SCAN SWAP
# Every DFFHQN becomes the SDFH of the same drive and Vt. OpenROAD's scan_replace crashes on
# this kit, and odb's swapMaster refuses masters with other pins, so each flip-flop is rebuilt
# under its own name on its own nets. The reset synchronizers (DFFASRHQN) stay as they are.
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}
utl::info FLW 20 "Swapped $swapped flip-flops for scan flip-flops."

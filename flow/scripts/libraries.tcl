# Timing groups from output ports in the kit's Liberty are ignored by the reader anyway
suppress_message STA 1212
# Liberty at SS: standard cells first, so that the session works in ps and fF
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*] 0]
  }
}
set macro_masters {fakeram7_64x256 fakeram7_128x64 fakeram7_256x32}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}

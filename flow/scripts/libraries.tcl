# Timing groups from output ports in the kit's Liberty are ignored by the reader anyway
suppress_message STA 1212
# Liberty at one corner (FLOW_CORNER: SS, the default, TT or FF): standard cells first, so that
# the session works in ps and fF. SLVT is read too, so that a database that holds SLVT cells links.
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_corner SS
if {[info exists ::env(FLOW_CORNER)] && $::env(FLOW_CORNER) ne ""} {
  set flow_corner $::env(FLOW_CORNER)
}
if {$flow_corner ni {SS TT FF}} {
  error "FLOW_CORNER is '$flow_corner'; SS, TT or FF expected"
}
# FLOW_CORNERS (e.g. "SS FF") loads several corners into one session, for repair at both ends.
set flow_corners [list $flow_corner]
set corner_args {}
if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
  set flow_corners $::env(FLOW_CORNERS)
  define_corners {*}$flow_corners
}
set macro_masters {fakeram7_64x256 fakeram7_128x64 fakeram7_256x32}
foreach corner $flow_corners {
  if {$corner ni {SS TT FF}} {
    error "corner '$corner' in FLOW_CORNERS; SS, TT or FF expected"
  }
  if {[llength $flow_corners] > 1} {
    set corner_args [list -corner $corner]
  }
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty {*}$corner_args [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*] 0]
    }
  }
  # The macros have one typical view, read at every corner.
  foreach macro $macro_masters {
    read_liberty {*}$corner_args $platform/lib/NLDM/$macro.lib
  }
}

# REPAIR STEPS ON GLOBAL-ROUTE PARASITICS
# Each repair runs inside its own incremental route. The incremental router can stop with GRT-0229
# (an edge usage of 65535, an underflow). The repairs made so far are then kept in
# 6_grt-partial.odb and the step's number in 6_grt-partial.step, and grt_reroute.tcl legalizes
# them, routes the whole design again and goes on from that step.
set repair_steps {}

# Transition to the eco revision's 110 ps (27% under 150 ps) and hold to 5 ps over the base
# uncertainty, so that the eco revision finds little to mend (Bodhran-MOW plan, ECO readiness).
lappend repair_steps "slew and capacitance repair" {
  repair_design -slew_margin 27 -cap_margin 10
}

# Setup margin: the calibrated estimate's mean gap to the extraction plus about one deviation
# (Bodhran-MOW plan, Repair margins).
lappend repair_steps "setup repair" {
  repair_timing -setup -setup_margin 20 -repair_tns 100
}

# The estimate reads hold at the SRAM inputs about 21 ps better than the extraction (run
# calibrate-1), so the SRAM clock pins carry 20 ps more hold uncertainty for this repair alone.
# Hold repair may not break setup: with -allow_setup_violations it pushed axi_wready paths 20 ps
# over (run route-6).
lappend repair_steps "hold repair" {
  set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_*"] -filter "name == clk"]
  set_clock_uncertainty -hold 25 $sram_clock_pins
  repair_timing -hold -hold_margin 5 -max_buffer_percent 10
  unset_clock_uncertainty -hold $sram_clock_pins
}

proc stop_repair {index message} {
  utl::warn FLW 31 "[lindex $::repair_steps [expr {2 * $index}]] stopped: $message"
  write_db $::build/6_grt-partial.odb
  set file [open $::build/6_grt-partial.step w]
  puts $file $index
  close $file
  exit 3
}

proc run_repair_steps {first} {
  set count [expr {[llength $::repair_steps] / 2}]
  for {set index $first} {$index < $count} {incr index} {
    lassign [lrange $::repair_steps [expr {2 * $index}] [expr {2 * $index + 1}]] name script
    global_route -start_incremental
    if {[catch {uplevel #0 $script} message]} {
      stop_repair $index $message
    }
    move_into_free_rows
    # The port registers are FIRM at their pins, and the repair resizes some of them in place.
    # The legalizer may move them for this call, so that the placement check's padding and
    # one-site-gap rules hold around them too (route-12's first global route ended with 49 AXI
    # write-data registers failing the padding check); they are FIRM again afterwards.
    set firm_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        lappend firm_cells $inst
      }
    }
    set failed [catch {detailed_placement} message]
    foreach inst $firm_cells {
      $inst setPlacementStatus FIRM
    }
    if {$failed} {
      stop_repair $index "legalization: $message"
    }
    if {[catch {route_and_report $::reports/grt_congestion_incremental.rpt -end_incremental} message]} {
      stop_repair $index "incremental route: $message"
    }
    estimate_parasitics -global_routing
    elapsed $name
  }
}

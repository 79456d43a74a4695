source flow/scripts/figure_common.tcl
set eco_limit 3.0
# Hold slack is timed with the eco uncertainty, so 5 ps here is 10 ps at the base one. The count
# under 0 ps, the endpoints under 5 ps at the base, is reported beside it.
set hold_slack 5
set slew_limit 110
set modes [list func [setting FLOW_SDC constraints/bodhran_mow.sdc] shift [setting FLOW_SDC_SHIFT constraints/bodhran_mow_shift.sdc]]
set mode_variables {func FLOW_SDC shift FLOW_SDC_SHIFT}
set corners {SS TT FF}

# ONE MODE AND CORNER
# Run by the session below in an openroad of its own, since several corners in one session mix
# their delays: the endpoints with less than the hold slack and the nets over the transition, timed
# with the eco constraints, are written one name a line.
if {[setting FIGURE_ECO_SESSION ""] ne ""} {
  lassign $::env(FIGURE_ECO_SESSION) session_mode session_corner
  set ::env(FLOW_CORNER) $session_corner
  unset -nocomplain ::env(FLOW_CORNERS)
  read_database FIGURE_ODB
  source flow/scripts/libraries.tcl
  load_parasitics eco_size
  set tree [clock_tree_built]
  set ::clock_tree_built $tree
  set ::REVISION eco
  read_sdc [dict get $modes $session_mode]
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
  reload_parasitics
  set session_files $figures_dir/eco_size_${session_mode}_$session_corner

  set endpoints [open $session_files.endpoints w]
  set failing 0
  set paths [find_timing_paths -path_delay min -slack_max $hold_slack -group_path_count 10000000 -endpoint_path_count 1]
  array set seen {}
  foreach path $paths {
    set slack [get_property $path slack]
    set name [get_full_name [get_property $path endpoint]]
    if {$slack >= $hold_slack || [info exists seen($name)]} {
      continue
    }
    set seen($name) 1
    puts $endpoints "$name $slack"
    if {$slack < 0} {
      incr failing
    }
  }
  close $endpoints

  set nets [open $session_files.nets w]
  array set over {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin slew_max] > $slew_limit} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        set over([get_full_name $net]) 1
      }
    }
  }
  foreach port [get_ports *] {
    if {[get_property $port slew_max] > $slew_limit} {
      set over([get_full_name $port]) 1
    }
  }
  foreach name [lsort [array names over]] {
    puts $nets $name
  }
  close $nets
  puts "SESSION $session_mode $session_corner endpoints [array size seen] failing $failing nets [array size over] tree $tree"
  exit 0
}

# EVERY MODE AND CORNER
set report [open $figures_dir/eco_size.rpt w]
section eco_size {
  foreach {mode sdc} $modes {
    need_file "[dict get $mode_variables $mode] (mode $mode)" $sdc
  }
  read_database FIGURE_ODB
}
if {$figure_failures} {
  close $report
  finish
}

# Standard cells without taps, fill and decap cells
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [physical_kind $master] eq ""} {
    incr instances
  }
}

# A routed database is extracted once here, and every session reads the SPEF.
if {[setting FIGURE_SPEF ""] ne ""} {
  set parasitics "read from [need_file FIGURE_SPEF $::env(FIGURE_SPEF)]"
} elseif {[is_routed]} {
  set ::env(FIGURE_SPEF) [extract_spef eco_size]
  set parasitics "extracted from the routed database with rcx_patterns.rules"
} else {
  set parasitics "estimated from placement in each session: the database is not routed"
}
set tree [clock_tree_built]

array set endpoint_union {}
array set net_union {}
set rows {}
foreach {mode sdc} $modes {
  foreach corner $corners {
    set log $figures_dir/eco_size_${mode}_$corner.log
    set ::env(FIGURE_ECO_SESSION) [list $mode $corner]
    puts "Timing $mode at $corner ($log)"
    set failed [catch {exec openroad -no_init -no_splash -exit [info script] > $log 2>@1} message]
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {$failed} {
      set errors [regexp -all -inline -line {^(?:Error|FAIL|\[ERROR).*$} $text]
      figure_fail eco_size_${mode}_$corner "the session failed ([expr {[llength $errors] ? [lindex $errors end] : $message}]); see $log"
      continue
    }
    if {![regexp -line {^SESSION .* endpoints (\d+) failing (\d+) nets (\d+)} $text -> endpoint_count failing net_count]} {
      figure_fail eco_size_${mode}_$corner "the session printed no result; see $log"
      continue
    }
    set channel [open $figures_dir/eco_size_${mode}_$corner.endpoints]
    foreach line [split [string trim [read $channel]] \n] {
      if {$line ne ""} {
        set endpoint_union([lindex $line 0]) 1
      }
    }
    close $channel
    set channel [open $figures_dir/eco_size_${mode}_$corner.nets]
    foreach line [split [string trim [read $channel]] \n] {
      if {$line ne ""} {
        set net_union($line) 1
      }
    }
    close $channel
    set share [expr {100.0 * ($endpoint_count + $net_count) / $instances}]
    lappend rows [list $mode $corner $endpoint_count $failing $net_count $share]
    figure eco_size_${mode}_${corner}_pct [format %.2f $share]
  }
}
unset ::env(FIGURE_ECO_SESSION)

# PREDICTED ECO SIZE
puts $report "Predicted ECO size, [setting FIGURE_ODB {}], eco constraints (REVISION = eco)"
puts $report "Parasitics $parasitics."
if {$tree} {
  puts $report "Clocks propagated through the database's clock tree."
} else {
  puts $report "Clocks ideal: the database has no clock tree."
}
puts $report "Endpoints with less than $hold_slack ps of hold slack, of which those under 0 ps, and nets with a"
puts $report "transition over $slew_limit ps, as a share of $instances instances (standard cells without taps, fill, decap)."
puts $report ""
puts $report [format "%-6s %-6s %10s %10s %10s %9s" mode corner endpoints "under 0" nets "share %"]
foreach row $rows {
  puts $report [format "%-6s %-6s %10d %10d %10d %9.2f" {*}$row]
}
section eco_size_union {
  if {[llength $rows] != [llength $corners] * [dict size $modes]} {
    error "[expr {[llength $corners] * [dict size $modes] - [llength $rows]}] mode and corner sessions gave no result"
  }
  if {$instances == 0} {
    error "the database holds no standard cell"
  }
  set size [expr {[array size endpoint_union] + [array size net_union]}]
  set share [expr {100.0 * $size / $instances}]
  puts $report [format "%-13s %10d %10s %10d %9.2f" "union" [array size endpoint_union] "" [array size net_union] $share]
  puts $report [format "%-13s %43.1f" "limit, under" $eco_limit]
  figure eco_endpoints [array size endpoint_union]
  figure eco_nets [array size net_union]
  figure eco_size_pct [format %.2f $share]
  if {$share >= $eco_limit} {
    figure_fail eco_size [format "%d endpoints and %d nets are %.2f%% of %d instances, not under %.0f%%" \
      [array size endpoint_union] [array size net_union] $share $instances $eco_limit]
  }
}
close $report
finish

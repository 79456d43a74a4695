# CLOCK REPAIR ON THE ROUTED TREE
# Used by repair_route.tcl in its clock round, on the extraction of the routed database. Only local
# changes are made here: a leaf split at the widest gap between its flip-flops, a leaf driver one
# size up, and a clock buffer in front of an early port register. Splitting long tree nets above
# the leaves after routing was tried on route-8t and left out: 16 nets split onto copies of their
# drivers took setup at SS from -15.9 to -119.0 ps (1,352 endpoints) and hold at FF from -6.4 to
# -104.1 ps once routed and extracted.

set clock_gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set clock_buffer_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc unique_inst_name {block base} {
  set index 0
  while {[$block findInst ${base}_$index] ne "NULL" || [$block findNet ${base}_${index}_net] ne "NULL"} {
    incr index
  }
  return ${base}_$index
}

# TRANSITION AT ONE CORNER
# The worst rising or falling transition in ps at a pin at one loaded corner (get_property's
# slew_max is the worst over all corners). The timer's text for one corner is read back, and text
# that is not one number stops the session.
proc pin_slew_at_corner {pin corner} {
  set scene [sta::find_scene $corner]
  if {$scene eq "NULL" || $scene eq ""} {
    error "corner $corner is not loaded"
  }
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set text [string trim [$vertex slew_scenes_string $rf [list $scene] max 0 4]]
      if {![regexp {^([-+0-9.eE]+)$} $text -> value] || ![string is double -strict $value]} {
        error "transition of [get_full_name $pin] at $corner reads '$text'"
      }
      set worst [expr {max($worst, $value)}]
    }
  }
  return $worst
}

# LEAVES OVER THE BAR AT TT
# Sign-off holds register clock pins to 60 ps at TT. A pin at the end of a long leaf wire reads
# nearly as much at TT as at SS, since the wire's share of its transition does not change with the
# corner (route-20: u_ingress.beat[162]/CLK 64.7 ps at SS and 60.6 ps at TT, 56 um from its
# BUFx16f driver, which drives it at 17.9 ps), so a bar at SS alone does not hold TT, and a larger
# driver does not shorten the wire. Every leaf with a register clock pin over limit_ps at TT is
# split at the widest gap between its sinks along the longer side of their box; the group farther
# from the driver goes to a copy of the driver at its middle, on the same input nets, so that
# every flip-flop keeps its depth. Returns {leaves split worst_ps}.
proc split_slow_leaves {block limit_ps} {
  sta::worst_slack_cmd max
  set drivers {}
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set slew [pin_slew_at_corner $pin TT]
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $limit_ps} {
      continue
    }
    set driver [clock_net_driver [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
    if {$driver eq ""} {
      utl::warn FLW 113 [format "clock pin %s at %.1f ps at TT has no driving cell." [get_full_name $pin] $slew]
      continue
    }
    dict set drivers [$driver getName] $driver
  }
  set split 0
  dict for {name driver} $drivers {
    incr split [split_leaf_at_widest_gap $block $driver]
  }
  return [list [dict size $drivers] $split $worst]
}

proc split_leaf_at_widest_gap {block driver} {
  set master [$driver getMaster]
  set output [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]
  set net [[$driver findITerm $output] getNet]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $x $y $iterm]
    }
  }
  if {[llength $points] < 2} {
    utl::warn FLW 114 "leaf [$driver getName] drives [llength $points] clock pin(s) and is not split."
    return 0
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set gap -1
  set cut 1
  for {set i 1} {$i < [llength $points]} {incr i} {
    set step [expr {[lindex $points $i $axis] - [lindex $points [expr {$i - 1}] $axis]}]
    if {$step > $gap} {
      set gap $step
      set cut $i
    }
  }
  set low [lrange $points 0 [expr {$cut - 1}]]
  set high [lrange $points $cut end]
  set driver_position [lindex [$driver getLocation] $axis]
  set far [expr {abs([lindex $high 0 $axis] - $driver_position) > abs([lindex $low end $axis] - $driver_position) \
    ? $high : $low}]
  set sum_x 0
  set sum_y 0
  foreach point $far {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set copy_name [unique_inst_name $block [$driver getName]_far]
  set copy [odb::dbInst_create $block $master $copy_name]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set copy_net [odb::dbNet_create $block ${copy_name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm $output] connect $copy_net
  foreach point $far {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  utl::info FLW 115 [format "leaf %s split at a gap of %.1f um: %d of %d clock pins to %s." [$driver getName] \
    [expr {double($gap) / [$block getDbUnitsPerMicron]}] [llength $far] [llength $points] $copy_name]
  return 1
}

# LEAF DRIVERS
# The driver of every register clock pin over limit_ps at SS takes the next size of its family.
# Returns {raised without_larger_size}.
proc raise_leaf_drivers {block limit_ps} {
  sta::worst_slack_cmd max
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit_ps} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set driver [clock_net_driver [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
    if {$driver ne ""} {
      dict set drivers [$driver getName] $driver
    }
  }
  set raised 0
  set stuck 0
  dict for {name driver} $drivers {
    set master [[$driver getMaster] getName]
    set sizes [expr {[string match ICG* $master] ? $::clock_gate_sizes : $::clock_buffer_sizes}]
    set index [lsearch -exact $sizes $master]
    if {$index < 0 || $index + 1 >= [llength $sizes]} {
      utl::warn FLW 72 "clock driver $name ($master) has no larger size."
      incr stuck
      continue
    }
    replace_cell [sta::find_instance $name] [lindex [get_lib_cells */[lindex $sizes [expr {$index + 1}]]] 0]
    incr raised
  }
  return [list $raised $stuck]
}

# PORT REGISTERS
# Registers that a port reaches through logic alone, scan inputs included, as sign-off counts
# them; the clock, scan enable and scan mode ports are left out, since they reach every register
# or none in the functional mode. A port that reaches another port through logic alone yields the
# top cell, which has no instance.
proc port_register_names {} {
  set registers {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in {clk ring_clk scan_en scan_mode}} {
      continue
    }
    foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL"} {
        dict set registers [$inst getName] 1
      }
    }
  }
  foreach port [all_outputs] {
    foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL"} {
        dict set registers [$inst getName] 1
      }
    }
  }
  return [dict keys $registers]
}

# {register {corner ps}}: each clk_core register's arrival less the mean arrival, midway between
# early and late, as the port budgets take it
proc port_arrival_offsets {} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set offsets {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict set offsets [[sta::sta_to_db_inst [$pin instance]] getName] $corner [expr {($time - [dict get $means $corner]) * 1e12}]
    }
  }
  return $offsets
}

proc worst_arrival_offset {corners} {
  return [tcl::mathfunc::max {*}[lmap {corner offset} $corners {expr {abs($offset)}}]]
}

# A port register more than limit_ps before the mean at a loaded corner gets a clock buffer (BUFx4)
# beside it in front of its clock pin, up to three in a row while it is still early; the last one
# goes again if it left the register farther from the mean. Returns {buffers worst_before
# worst_after registers}.
proc delay_early_port_registers {block limit_ps} {
  set offsets [port_arrival_offsets]
  set before {}
  foreach name [port_register_names] {
    if {[dict exists $offsets $name]} {
      dict set before $name [dict get $offsets $name]
    }
  }
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set delayed 0
  dict for {name corners} $before {
    for {set step 0} {$step < 3} {incr step} {
      set now [dict get $offsets $name]
      if {[tcl::mathfunc::min {*}[dict values $now]] >= -$limit_ps} {
        break
      }
      set inst [$block findInst $name]
      set clock_iterm [$inst findITerm CLK]
      set leaf_net [$clock_iterm getNet]
      set buffer_name [unique_inst_name $block port_clock_delay]
      set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
      $buffer_net setSigType CLOCK
      [$buffer findITerm A] connect $leaf_net
      [$buffer findITerm Y] connect $buffer_net
      $clock_iterm disconnect
      $clock_iterm connect $buffer_net
      set offsets [port_arrival_offsets]
      if {[worst_arrival_offset [dict get $offsets $name]] > [worst_arrival_offset $now]} {
        $clock_iterm disconnect
        $clock_iterm connect $leaf_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
        set offsets [port_arrival_offsets]
        break
      }
      incr delayed
    }
  }
  set worst_before 0.0
  set worst_after 0.0
  dict for {name corners} $before {
    set worst_before [expr {max($worst_before, [worst_arrival_offset $corners])}]
    set worst_after [expr {max($worst_after, [worst_arrival_offset [dict get $offsets $name]])}]
  }
  return [list $delayed $worst_before $worst_after [dict size $before]]
}

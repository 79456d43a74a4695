source flow/scripts/figure_common.tcl

# Each SRAM clock pin is planned 50 to 60 ps ahead of its pin registers: SRAM arrival less the
# registers' mean arrival from -60 to -50 ps, reported.
set offset_min -60.0
set offset_max -50.0

# Bars of the tree at SS, in ps
set insertion_max 450.0
set skew_max {clk_core 60.0 clk_ring 30.0}
set port_offset_max 30.0
set clock_slew_max 80.0
# Every clock net, in both revisions (the specification's transition limits)
set clock_net_slew_max 110.0

set report [open $figures_dir/clocks.rpt w]
section clocks {
  read_database FIGURE_ODB
  set sdc [need_file FLOW_SDC [setting FLOW_SDC constraints/bodhran_mow.sdc]]
}
if {$figure_failures} {
  close $report
  finish
}
set block [ord::get_db_block]

# TIMING AT SS
# The constraints measure the mean clock arrival for the port budgets only when they are told
# that the tree is built, and then propagate the clocks themselves.
set ::env(FLOW_CORNER) SS
unset -nocomplain ::env(FLOW_CORNERS)
section timing {
  source flow/scripts/libraries.tcl
  set parasitics [load_parasitics clocks]
  set ::clock_tree_built 1
  read_sdc $sdc
}
if {$figure_failures} {
  close $report
  finish
}

# CLOCK NET TRANSITION
# The worst transition at SS at any load of a clock net: tree buffers, clock gates, SRAM clock
# drivers and clock pins. The constraints hold clock paths to 110 ps (set_max_transition
# -clock_path), but the timer that the flow and sign-off share takes the design's 150 ps at these
# pins: on route-15's final database it reported sram_clock_gate_11/CLK at 188.4 ps against 150.
# This figure stands in for that limit.
section clock_net_slew {
  set_propagated_clock [all_clocks]
  # Parasitics read before the SDC left these loads near 60 ps on route-15's final database,
  # against 188.4 ps with parasitics read after it; the slews are read after a timing update.
  reload_parasitics
  sta::worst_slack_cmd max
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $clock_net_slew_max} {
        incr over
      }
    }
  }
  puts $report [format "clock net loads: worst transition %.1f ps at %s, %d over %.0f ps" $worst $worst_pin \
    $over $clock_net_slew_max]
  figure clock_net_slew_max_ps [format %.1f $worst]
  if {$over} {
    figure_fail clock_net_slew "$over clock net loads over $clock_net_slew_max ps at SS, the worst\
 [format %.1f $worst] ps at $worst_pin"
  }
}

# SINKS AND TREES
# Sinks are the register and macro clock pins that the constraints' clocks reach; a clock whose
# port reaches them through no buffer has no tree, and its figures would be those of an ideal net.
# Only a failure here stops the script: a clock net over its transition limit above must not hide
# the tree's figures (on route-17 it did).
set failures_before_sinks $figure_failures
set networks [clock_ports]
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [[$inst getMaster] getName]
  }
}
set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set ports [lmap source [get_property $clock sources] {get_full_name $source}]
  set pins [all_registers -clock $clock -clock_pins]
  if {![llength $pins]} {
    figure_fail ${name}_sinks "$name from port $ports has no sinks"
    continue
  }
  set port [lindex $ports 0]
  if {![dict exists $networks $port] || [dict get $networks $port buffers] == 0} {
    figure_fail ${name}_tree "$name is ideal: port $port reaches its [llength $pins] sinks through no buffer, so no clock tree is built"
    continue
  }
  set flops {}
  set macros {}
  foreach pin $pins {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_names} {
      lappend macros $pin
    } else {
      lappend flops $pin
    }
  }
  lappend clocks [list $name $port $flops $macros]
}
if {$figure_failures > $failures_before_sinks} {
  close $report
  finish
}
set_propagated_clock [all_clocks]
reload_parasitics

# Arrival of the rising edge, midway between its early and late derated values
proc arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# Least, largest and mean arrival, skew, and the skew with OCV: the latest late arrival less the
# earliest early one
proc spread {pins} {
  set times [lmap pin $pins {arrival $pin}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set early [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_min_rise}]]
  set late [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
  return [list $low $high $mean [expr {$high - $low}] [expr {$late - $early}]]
}

puts $report "Clock arrivals at SS, [setting FIGURE_ODB {}], propagated clocks, parasitics $parasitics"
puts $report "Arrival of the rising edge, midway between the early and late derated times, in ps"
puts $report ""
puts $report [format "%-10s %-22s %6s %9s %9s %9s %9s %9s" clock sinks count min max mean skew "with OCV"]
foreach entry $clocks {
  lassign $entry name port flops macros
  section ${name}_arrival {
    foreach kind {flip-flops macros} pins [list $flops $macros] label {flops sram} {
      if {![llength $pins]} {
        puts $report [format "%-10s %-22s %6d" $name $kind 0]
        continue
      }
      lassign [spread $pins] low high mean skew ocv_skew
      puts $report [format "%-10s %-22s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $name $kind [llength $pins] $low $high $mean \
        $skew $ocv_skew]
      figure ${name}_${label}_insertion_min_ps [format %.1f $low]
      figure ${name}_${label}_insertion_max_ps [format %.1f $high]
      figure ${name}_${label}_insertion_mean_ps [format %.1f $mean]
      figure ${name}_${label}_skew_ps [format %.1f $skew]
      figure ${name}_${label}_skew_ocv_ps [format %.1f $ocv_skew]
    }
    set network [dict get $networks $port]
    puts $report [format "%-10s tree from port %s: %d buffers and inverters, %d clock gates, largest fanout %d" \
      $name $port [dict get $network buffers] [dict get $network gates] [dict get $network largest_fanout]]
  }
}

# SRAM CLOCK OFFSET
# Each macro's clock arrival less the mean arrival of the flip-flops in the fan-in of its inputs
puts $report ""
puts $report "SRAM clock pins against the flip-flops that drive their inputs, in ps: input pins, flip-flops"
puts $report "in their fan-in, their mean arrival, and the SRAM arrival less that mean ($offset_min to $offset_max"
puts $report "planned)"
puts $report [format "%-42s %8s %7s %10s %9s %8s  %s" macro arrival inputs flip-flops mean offset ""]
foreach entry $clocks {
  lassign $entry name port flops macros
  foreach clock_pin $macros {
    set cell [get_cells -of_objects $clock_pin]
    set cell_name [get_full_name $cell]
    section sram_clock_offset {
      set inputs {}
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {$pin ne $clock_pin} {
          lappend inputs $pin
        }
      }
      set registers {}
      foreach start [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
        if {[get_property $start ref_name] in $macro_names} {
          continue
        }
        set start_clock [get_pins -quiet -of_objects $start -filter "is_register_clock == 1"]
        if {[llength $start_clock] == 1} {
          lappend registers $start_clock
        }
      }
      if {![llength $registers]} {
        error "$cell_name: no flip-flop drives its inputs"
      }
      lassign [spread $registers] low high mean
      set macro_arrival [arrival $clock_pin]
      set offset [expr {$macro_arrival - $mean}]
      set within [expr {$offset >= $offset_min && $offset <= $offset_max}]
      puts $report [format "%-42s %8.1f %7d %10d %9.1f %8.1f  %s" $cell_name $macro_arrival [llength $inputs] \
        [llength $registers] $mean $offset [expr {$within ? "" : "outside the plan"}]]
      lappend offsets $offset
    }
  }
}
if {[info exists offsets]} {
  figure sram_clock_offset_min_ps [format %.1f [tcl::mathfunc::min {*}$offsets]]
  figure sram_clock_offset_max_ps [format %.1f [tcl::mathfunc::max {*}$offsets]]
  set outside 0
  foreach offset $offsets {
    if {$offset < $offset_min || $offset > $offset_max} {
      incr outside
    }
  }
  if {$outside} {
    puts "NOTE sram_clock_offset: $outside of [llength $offsets] SRAM clocks are outside $offset_min to $offset_max ps"
  }
}

# BARS OF THE TREE
puts $report ""
foreach entry $clocks {
  lassign $entry name port flops macros
  section ${name}_bars {
    lassign [spread $flops] low high mean skew
    if {$name eq "clk_core" && $high > $insertion_max} {
      figure_fail clk_core_insertion [format "flip-flop insertion delay up to %.1f ps, over the %.0f ps bar" $high $insertion_max]
    }
    if {[dict exists $skew_max $name] && $skew > [dict get $skew_max $name]} {
      figure_fail ${name}_skew [format "flip-flop skew %.1f ps, over the %.0f ps bar" $skew [dict get $skew_max $name]]
    }
  }
}

# Clock-pin transition at SS over every register and macro clock pin
section clock_slew {
  set worst 0.0
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $clock_slew_max} {
      incr over
    }
  }
  puts $report [format "clock pins: worst transition %.1f ps, %d over %.0f ps" $worst $over $clock_slew_max]
  figure clock_pin_slew_max_ps [format %.1f $worst]
  if {$over} {
    figure_fail clock_slew "$over clock pins over $clock_slew_max ps at SS, the worst [format %.1f $worst] ps"
  }
}

# Port registers against the mean arrival of their clock's registers, as the constraints take it
section port_registers {
  set registers {}
  foreach port [all_inputs] {
    if {[regexp {^(clk|ring_clk|scan_)} [get_full_name $port]]} {
      continue
    }
    foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
      dict set registers [get_full_name $cell] 1
    }
  }
  foreach port [all_outputs] {
    if {![regexp {^scan_} [get_full_name $port]]} {
      foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
        dict set registers [get_full_name $cell] 1
      }
    }
  }
  set worst 0.0
  set worst_name ""
  set counted 0
  foreach clock_name {clk_core clk_ring} {
    lassign [::clock_arrival::measure $clock_name] name pins means
    dict for {pin corners} $pins {
      set cell_name [get_full_name [$pin instance]]
      if {![dict exists $registers $cell_name]} {
        continue
      }
      incr counted
      dict for {corner time} $corners {
        set offset [expr {abs($time - [dict get $means $corner]) * 1e12}]
        if {$offset > $worst} {
          set worst $offset
          set worst_name $cell_name
        }
      }
    }
  }
  puts $report [format "port registers: %d, the farthest %.1f ps from the mean (%s)" $counted $worst $worst_name]
  figure port_register_offset_max_ps [format %.1f $worst]
  if {$worst > $port_offset_max} {
    figure_fail port_registers [format "%s is %.1f ps from the mean arrival, over the %.0f ps bar" $worst_name $worst \
      $port_offset_max]
  }
}

# Cells from clock_trunk to each clk_core flip-flop; one depth is planned
section clock_depth {
  if {[$block findInst clock_trunk] eq "NULL"} {
    error "no clock_trunk instance"
  }
  set depths {}
  foreach entry $clocks {
    lassign $entry name port flops macros
    if {$name ne "clk_core"} {
      continue
    }
    foreach pin $flops {
      set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
      set depth 0
      set net [$iterm getNet]
      while {1} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || [$driver getName] eq "clock_trunk"} {
          break
        }
        incr depth
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
      }
      dict incr depths [expr {$driver eq "" ? "none" : $depth}]
    }
  }
  puts $report "clk_core flip-flops by cells below clock_trunk: $depths"
  figure clock_depths [llength [dict keys $depths]]
  if {[dict size $depths] != 1 || [dict exists $depths none]} {
    figure_fail clock_depth "clk_core flip-flops at more than one depth below clock_trunk: $depths"
  }
}

# Delay buffers that the tree builder puts in to balance one part of the tree against another
section delay_cells {
  set names [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] delaybuf*]
  puts $report "delay buffers in the tree: [llength $names]"
  figure clock_delay_cells [llength $names]
  if {[llength $names]} {
    figure_fail delay_cells "[llength $names] delay buffers in the tree, none planned: [lrange $names 0 4]"
  }
}

close $report
finish

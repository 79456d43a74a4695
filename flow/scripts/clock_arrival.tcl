# CLOCK ARRIVAL
# Latest arrival in ps of a clock's rising edge at a pin over the loaded corners, from the timer's
# paths; empty when no propagated clock reaches the pin. The caller brings the timing up to date
# first (sta::worst_slack_cmd max), once after each change.
proc clock_arrival_ps {pin {clock_name ""}} {
  set arrival ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]} {
        continue
      }
      if {$clock_name ne "" && $path_clock ne $clock_name} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
    $paths finish
  }
  return $arrival
}

# The clock gate or port above a net, through the tree's buffers: the gate's instance name, or the
# root net's name for an ungated tree.
proc clock_gate_of {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Flip-flop clock pins by the gate or root above them: {key {pin ...} ...}
proc clock_groups {} {
  set groups {}
  set cache {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master_name [[$inst getMaster] getName]
    if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* $master_name]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set name [$net getName]
    if {![dict exists $cache $name]} {
      dict set cache $name [clock_gate_of $net]
    }
    dict lappend groups [dict get $cache $name] $pin
  }
  return $groups
}

proc mean_clock_arrival_ps {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival_ps $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count}]
}

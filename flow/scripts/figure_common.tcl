# SETTINGS
# Every setting comes from the environment, so that make can pass it.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {variable path} {
  if {$path eq ""} {
    error "$variable names no file"
  }
  if {![file isfile $path] || ![file readable $path]} {
    error "$variable = $path: no such file, or it cannot be read"
  }
  return $path
}

set figures_dir [setting FIGURES_DIR build/flow/figures]
file mkdir $figures_dir
set figure_failures 0
set_thread_count [setting FIGURE_THREADS 2]

# RESULT LINES
# A figure prints one FIGURE line; a figure that fails or cannot be computed prints a FAIL line
# instead of a value, and the script exits 1 at the end.
proc figure {name value} {
  puts "FIGURE $name $value"
}

proc figure_fail {name message} {
  puts "FAIL $name: $message"
  incr ::figure_failures
}

# An error in a figure's body fails the figure, so that no figure goes missing without a FAIL line.
proc section {name body} {
  if {[catch {uplevel 1 $body} message]} {
    figure_fail $name "cannot be computed: $message"
  }
}

proc finish {} {
  if {$::figure_failures} {
    puts "$::figure_failures figures failed"
    exit 1
  }
  puts "All figures computed and within their bars"
  exit 0
}

# DATABASE
proc read_database {variable} {
  set path [need_file $variable [setting $variable ""]]
  if {[catch {read_db $path} message]} {
    error "$variable = $path cannot be read: $message"
  }
  if {[ord::get_db_block] eq "NULL"} {
    error "$variable = $path holds no design"
  }
  puts "Reading $path"
  return $path
}

proc um2 {master} {
  set dbu [[[$master getLib] getTech] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Kind of a physical-only master, or an empty string
proc physical_kind {master} {
  set name [$master getName]
  set type [$master getType]
  if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    return tap
  }
  if {[string match DECAP* $name]} {
    return decap
  }
  if {$type eq "CORE_SPACER" || [string match FILLER* $name]} {
    return fill
  }
  if {[string match ENDCAP* $type]} {
    return endcap
  }
  return ""
}

# CLOCK NETWORK
proc is_clock_buffer {master} {
  return [regexp {^(BUF|INV|CKINV|CLKBUF|HB)} [$master getName]]
}

# The cells between a port and its clock sinks: tree buffers and inverters, clock gates and the
# sink pins (flip-flop, macro and other input pins where the network ends), by a walk of the
# netlist from the port through buffers, inverters and clock gates.
proc clock_network {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no port $port, or it has no net"
  }
  set buffers 0
  set gates 0
  set sinks {}
  set largest_fanout 0
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set fanout 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        incr fanout
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_clock_buffer $master]} {
          incr buffers
        } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
          incr gates
        } else {
          lappend sinks $iterm
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
      set largest_fanout [expr {max($largest_fanout, $fanout)}]
    }
    set nets $next
  }
  return [dict create buffers $buffers gates $gates sinks $sinks largest_fanout $largest_fanout]
}

# Input ports whose network reaches a clock pin of a standard cell
proc clock_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set network [clock_network [$bterm getName]]
    foreach iterm [dict get $network sinks] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        dict set ports [$bterm getName] $network
        break
      }
    }
  }
  return $ports
}

# The database has a clock tree when every clock port reaches its sinks through buffers.
proc clock_tree_built {} {
  set ports [clock_ports]
  if {![dict size $ports]} {
    return 0
  }
  dict for {port network} $ports {
    if {[dict get $network buffers] == 0} {
      return 0
    }
  }
  return 1
}

# PARASITICS
proc is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Extraction of a routed database into a SPEF in the figures folder
proc extract_spef {label} {
  set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  need_file rules $rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set spef $::figures_dir/$label.spef
  write_spef $spef
  return $spef
}

# A SPEF named by FIGURE_SPEF, else extraction of a routed database, else placement estimates.
# Returns the method for the reports.
proc load_parasitics {label} {
  set spef [setting FIGURE_SPEF ""]
  if {$spef ne ""} {
    need_file FIGURE_SPEF $spef
    read_spef $spef
    set ::parasitics_spef $spef
    return "read from $spef"
  }
  if {[is_routed]} {
    set ::parasitics_spef [extract_spef $label]
    return "extracted from the routed database with rcx_patterns.rules"
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set ::parasitics_spef ""
  return "estimated from placement: the database is not routed"
}

# The SDC's set_load on the outputs is timed wrongly against parasitics read before it, so they
# are read again after the SDC.
proc reload_parasitics {} {
  if {$::parasitics_spef ne ""} {
    read_spef $::parasitics_spef
  } else {
    estimate_parasitics -placement
  }
}

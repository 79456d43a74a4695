# SCAN STITCH
# Sixteen chains ordered by placement: chain 15 holds the ring_clk flip-flops and chains 0 to 14
# the clk flip-flops. The scan pins are on the west edge, so each chain runs east along one band
# of rows and back west along the next. SDFH has only QN, so the data inverts at every stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

# Clock port behind a net, through clock buffers and clock gates.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach pin {CLK A} {
          set input [$driver findITerm $pin]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
}

# Flip-flop whose D follows this net, directly or through one gate (the synchronous reset).
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "D"} {
      return $inst
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || ![$iterm isInputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      set load_inst [$load getInst]
      if {[string match SDFH* [[$load_inst getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
        return $load_inst
      }
    }
  }
  return ""
}

# SCAN ENABLE AND CHAIN MEMBERS
# A synchronizer's second stage follows its first stage on the chain, so that no chain ends on a
# first stage and a first stage feeds only the next flip-flop.
set units(clk) {}
set units(ring_clk) {}
set followers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] connect $scan_enable
    if {[string match *sync.first_stage* [$inst getName]]} {
      set second [next_flop [[$inst findITerm QN] getNet]]
      if {$second eq ""} {
        utl::error FLW 21 "no second stage found after [$inst getName]"
      }
      dict set followers [$inst getName] $second
    }
  }
}
set second_stages [dict values $followers]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $second_stages} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk ring_clk}} {
    utl::error FLW 22 "[$inst getName] is clocked from '$port'"
  }
  set members [list $inst]
  if {[dict exists $followers [$inst getName]]} {
    lappend members [dict get $followers [$inst getName]]
  }
  lassign [$inst getLocation] x y
  lappend units($port) [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $members]
}

# ORDER
# Equal shares of the domain's flip-flops by height; in each share the lower half runs east and
# the upper half west.
proc chains_of {units count} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set chains {}
  set share {}
  set taken 0
  set sorted [lsort -real -index 1 $units]
  foreach unit $sorted {
    lappend share $unit
    incr taken [llength [lindex $unit 2]]
    if {$taken >= double([llength $chains] + 1) * $total / $count} {
      lappend chains $share
      set share {}
    }
  }
  if {[llength $share]} {
    lappend chains $share
  }
  set ordered {}
  foreach share $chains {
    set half [expr {[llength $share] / 2}]
    set lower [lsort -real -index 0 [lrange $share 0 [expr {$half - 1}]]]
    set upper [lsort -real -decreasing -index 0 [lrange $share $half end]]
    set flops {}
    foreach unit [concat $lower $upper] {
      lappend flops {*}[lindex $unit 2]
    }
    lappend ordered $flops
  }
  return $ordered
}

set chains [chains_of $units(clk) 15]
if {[llength $units(ring_clk)]} {
  lappend chains {*}[chains_of $units(ring_clk) 1]
}
if {[llength $chains] != 16} {
  utl::error FLW 23 "built [llength $chains] chains instead of 16"
}

# CONNECT
# Port names of bus bits are stored with escaped brackets.
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [string map {\\ ""} [$bterm getName]] $bterm
}
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
for {set chain 0} {$chain < 16} {incr chain} {
  set previous [[dict get $ports "scan_in\[$chain\]"] getNet]
  foreach flop [lindex $chains $chain] {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $previous
    }
  }

  # scan_out is held low outside shift by scan_en
  set port [dict get $ports "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  set out_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  $port connect $out_net
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $scan_enable
  [$gate findITerm B] connect $previous
  [$gate findITerm Y] connect $out_net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  utl::info FLW 24 "Chain $chain: [llength [lindex $chains $chain]] flip-flops, clocked by [expr {$chain == 15 ? "ring_clk" : "clk"}]."
}

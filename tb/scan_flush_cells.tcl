set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(SCAN_CELLS_OUT)

# LIBERTY
# The function is the same at every corner. The clock gates have only a state table, which
# read_liberty cannot model, so they are skipped there and written below.
set seq_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set matches [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*]
    if {[llength $matches] == 0} {
      error "no $group $vt Liberty in $platform/lib/NLDM"
    }
    set lib [lindex [lsort $matches] 0]
    yosys read_liberty -ignore_miss_func $lib
    if {$group eq "SEQ"} {
      lappend seq_libs $lib
    }
  }
}
yosys write_verilog -noattr $out

# CLOCK GATES
# Latch open while CLK is low, enable from ENA or SE.
set gates {}
foreach lib $seq_libs {
  set text [exec zcat -f $lib]
  foreach {match name} [regexp -all -inline {cell\s*\(\s*"?(ICG[A-Za-z0-9_]*)"?\s*\)} $text] {
    lappend gates $name
  }
}
if {[llength $gates] == 0} {
  error "no clock gate found in the SEQ Liberty files"
}
set file [open $out a]
foreach name [lsort -unique $gates] {
  puts $file "module $name (CLK, ENA, SE, GCLK);"
  puts $file "  input CLK;"
  puts $file "  input ENA;"
  puts $file "  input SE;"
  puts $file "  output GCLK;"
  puts $file "  reg enable_latched;"
  puts $file "  always @(CLK or ENA or SE)"
  puts $file "    if (!CLK) enable_latched = ENA | SE;"
  puts $file "  assign GCLK = CLK & enable_latched;"
  puts $file "endmodule"
}
close $file

# PHYSICAL-ONLY CELLS
# Tap, fill and decap cells have supply pins only and no Liberty view; a netlist that keeps them
# gets empty models.
set physical {}
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
  set macro ""
  set signal 0
  set supplies {}
  set pin ""
  foreach line [split [exec cat $lef] "\n"] {
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
      set macro $name
      set signal 0
      set supplies {}
    } elseif {$macro ne "" && [regexp {^\s+PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s+USE\s+(\S+)\s*;} $line -> use]} {
      if {$use in {POWER GROUND}} {
        lappend supplies $pin
      } else {
        set signal 1
      }
      set pin ""
    } elseif {$macro ne "" && [regexp "^END\\s+$macro\\s*\$" $line]} {
      if {!$signal && [llength $supplies]} {
        dict set physical $macro $supplies
      }
      set macro ""
    }
  }
}
if {[dict size $physical] == 0} {
  error "no physical-only cell found in the standard-cell LEF files"
}
set file [open $out a]
dict for {name supplies} $physical {
  puts $file "module $name ([join $supplies {, }]);"
  foreach supply $supplies {
    puts $file "  input $supply;"
  }
  puts $file "endmodule"
}
close $file

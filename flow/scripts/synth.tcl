yosys -import

set build $::env(FLOW_BUILD)
set reports $build/reports
set platform $::env(FLOW_HOME)/platforms/asap7
set top bodhran_mow
set period_ps 943
file mkdir $reports $build/lib

# LIBRARIES
# Standard cells at SS, LVT first (flip-flops come from it), then RVT. ABC reads
# no compressed Liberty, so the kit's files are unpacked into the build folder.
set cell_libs {}
foreach vt {LVT RVT} {
  foreach pattern [list AO_${vt}_SS INVBUF_${vt}_SS OA_${vt}_SS SIMPLE_${vt}_SS SEQ_${vt}_SS] {
    set source [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${pattern}_nldm_*] 0]
    set target $build/lib/[file rootname [file tail $source]]
    if {[file extension $source] eq ".gz"} {
      if {![file exists $target]} {
        exec gzip -dc $source > $target
      }
    } else {
      set target $source
    }
    lappend cell_libs $target
  }
}
set flop_lib [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0]
set macro_libs {}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram7_256x32} {
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}

# Cells kept out of mapping: the platform's weak and scan cells, and DFFHQx4,
# which has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
set stat_args $liberty_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}

# READ
# Macros and the clock gate cell are black boxes from their Liberty.
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -ignore_miss_func $lib
}
read_slang -f $::env(FLOW_RTL_LIST) --top $top --ignore-assertions --keep-hierarchy
hierarchy -check -top $top

# UNITS
# A quick mapping that keeps the hierarchy, only to count cells and area per unit.
synth -top $top -run :fine
design -save coarse
memory_map
opt -fast
techmap
dfflibmap -liberty $flop_lib {*}$dont_use_args
abc {*}$liberty_args {*}$dont_use_args
opt_clean -purge
tee -q -o $reports/synth_units.rpt stat {*}$stat_args -top $top
design -load coarse

# FLAT MAPPING
# No full-adder map and no ABC pass inside synth: at this size the kit's FAx1 and HAxp5 chains
# set the clock, so the one ABC run below maps adders from gates, for delay.
flatten
synth -top $top -run fine: -noabc
opt -purge

# Registers are named after their output wires, so that netlists and reports
# show the RTL's names.
splitnets
# A register that drives a port keeps the port's name on the wire: moving that name to the cell
# would rename the port.
select -set port_registers {t:$_*DFF*} {o:*} %ci1 %i
yosys rename -wire -move-to-cell {t:$_*DFF*} @port_registers %d
yosys rename -wire @port_registers

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx4_ASAP7_75t_R"
puts $constraints "set_load 5"
close $constraints
# ABC sees no wires: mapping to 80% of the period keeps it from turning wide adds and compares
# into ripple chains on paths that the placed wires then push over the period.
set abc_target_ps [expr {round(0.8 * $period_ps)}]
abc -D $abc_target_ps -constr $build/abc.constr {*}$liberty_args {*}$dont_use_args

# Bus ports stay buses, as in the RTL, so that the gate-level bench binds both netlists.
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -q -o $reports/synth_check.rpt check
tee -q -o $reports/synth_stat.rpt stat {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(FLOW_THREADS)
source $::env(FLOW_FLOORPLAN)

# DESIGN
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
source flow/scripts/libraries.tcl
read_verilog $build/1_synth.v
link_design bodhran_mow
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE FROM THE SYNTHESIS AREA
# Standard-cell area after every flip-flop but the reset synchronizers' becomes a scan
# flip-flop, over the core area outside the macros, at 52%; core 5:1.
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
set scan_extra 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  # synthesis buffers go before placement, so they do not count
  if {[string match BUF* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
    set scan_extra [expr {$scan_extra + $scan_area - $area}]
    incr scan_flops
  }
}
set scan_cell_area [expr {$cell_area + $scan_extra}]
set derived_core_area [expr {$scan_cell_area / 0.52 + $macro_area}]
# The die is 5:1 with the core margin on every side: (5h - 2m)(h - 2m) = core area.
set margin_sum [expr {2.0 * $core_margin}]
set quadratic_b [expr {-6.0 * $margin_sum}]
set quadratic_c [expr {$margin_sum * $margin_sum - $derived_core_area}]
set derived_die_height [expr {(-$quadratic_b + sqrt($quadratic_b * $quadratic_b - 20.0 * $quadratic_c)) / 10.0}]
set derived_width [expr {5.0 * $derived_die_height - $margin_sum}]
set derived_height [expr {$derived_die_height - $margin_sum}]

set outline_report [open $reports/outline.rpt w]
puts $outline_report "standard-cell area after synthesis   [format %10.1f $cell_area] um2 (buffers aside)"
puts $outline_report "scan flip-flops                      [format %10d $scan_flops]"
puts $outline_report "area added by the scan swap          [format %10.1f $scan_extra] um2"
puts $outline_report "standard-cell area with scan         [format %10.1f $scan_cell_area] um2"
puts $outline_report "macro area                           [format %10.1f $macro_area] um2"
puts $outline_report "core area at 52% outside the macros  [format %10.1f $derived_core_area] um2"
puts $outline_report "core for a 5:1 die                    [format %.1f $derived_width] x [format %.1f $derived_height] um"
puts $outline_report "frozen core                          $core_width x $core_height um"
puts $outline_report "utilization of the frozen core       [format %.1f [expr {100.0 * $scan_cell_area / ($core_width * $core_height - $macro_area)}]]%"
close $outline_report

# DIE, ROWS AND TRACKS
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set centre [expr {($core_llx + $core_urx) / 2.0}]

# MACROS
# Macros are found by master, and ordered by the unit index in their instance names.
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {![regexp $pattern [$inst getName] -> index]} {
      utl::error FLW 1 "[$inst getName] has no unit index"
    }
    lappend found [list $index [$inst getName] $inst]
  }
  return [lsort -dictionary -index 0 [lsort -index 1 $found]]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# place_macro snaps a macro's pins to the routing tracks, which can lift it past the core's top
# edge; such a macro goes down by one M4 track pitch.
proc keep_inside {inst} {
  set block [ord::get_db_block]
  set core_top [[$block getCoreArea] yMax]
  set box [$inst getBBox]
  if {[$box yMax] > $core_top} {
    set pitch [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] [expr {[$box yMin] - $pitch}]
    $inst setPlacementStatus $status
  }
}

# Fakeram pins are all on the west edge in R0, so MY turns them east.
proc place_pair {west east x y channel} {
  lassign [size_of $west] width
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$x + $width + $channel}] $y] -orientation R0
  keep_inside $west
  keep_inside $east
}

# Vertex SRAMs: one row along the north edge, slots 0 to 3 west and 4 to 7 east of the
# centre column, in face-to-face pairs that share one channel for both slots' pin registers.
set vertex [macros_of fakeram7_64x256 {vslot\D*(\d+)}]
if {[llength $vertex] != 8} {
  utl::error FLW 2 "expected 8 vertex SRAMs, found [llength $vertex]"
}
lassign [size_of [lindex $vertex 0 2]] vertex_width vertex_height
set pair_width [expr {2 * $vertex_width + $vertex_channel}]
set vertex_y [expr {$core_ury - $vertex_height}]
set pair_x [list $core_llx [expr {$core_llx + $pair_width}] \
  [expr {$core_urx - 2 * $pair_width}] [expr {$core_urx - $pair_width}]]
for {set pair 0} {$pair < 4} {incr pair} {
  place_pair [lindex $vertex [expr {2 * $pair}] 2] [lindex $vertex [expr {2 * $pair + 1}] 2] \
    [lindex $pair_x $pair] $vertex_y $vertex_channel
}
set column_llx [expr {$core_llx + 2 * $pair_width}]
set column_urx [expr {$core_urx - 2 * $pair_width}]

# Tail SRAM: at the top of the centre column against the east vertex row, pins west. It is as
# tall as the south strip, so anywhere in the strip it would wall off the buses running east and west.
set tail [lindex [macros_of fakeram7_256x32 {()}] 0 2]
lassign [size_of $tail] tail_width tail_height
place_macro -macro_name [$tail getName] -location [list [expr {$column_urx - $tail_width}] \
  [expr {$core_ury - $tail_height}]] -orientation R0
keep_inside $tail

# AXI pins: on the south edge at the centre.
set axi_llx [expr {$centre - $axi_west}]
set axi_urx [expr {$centre + $axi_east}]

# Triangle banks: in the centre column on top of the south strip, each bank's two SRAMs face to
# face, bank 0 at the west side of the column and bank 1 beside the tail SRAM. In the strip they
# would block half its height for the buses; here only the column's vertical traffic passes,
# between the banks and over them.
set triangle [macros_of fakeram7_128x64 {tbank\D*(\d+)}]
lassign [size_of [lindex $triangle 0 2]] bank_macro_width bank_macro_height
set bank_width [expr {2 * $bank_macro_width + $bank_channel}]
set bank_y $vertex_y
set bank_x [list $column_llx [expr {$column_urx - $tail_width - $macro_halo_x - $bank_width}]]
if {[lindex $bank_x 1] < $column_llx + $bank_width} {
  utl::error FLW 3 "the centre column is too narrow for the triangle banks and the tail SRAM"
}
for {set bank 0} {$bank < 2} {incr bank} {
  place_pair [lindex $triangle [expr {2 * $bank}] 2] [lindex $triangle [expr {2 * $bank + 1}] 2] \
    [lindex $bank_x $bank] $bank_y $bank_channel
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS, HALOS AND TAPS
# Rows end short of each macro, which keeps cells off its edges: 1 um at the sides (the pin edge
# faces its channel, the other side another macro or the centre column) and 2 um above and below.
# Taps every 25 um keep every cell within 30 um of one, in the short rows of the channels too.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# REGIONS AND DENSITY TARGETS
# The shared logic is T-shaped: the centre column under the ingress pins and the strip south of
# the vertex row. Channels between pin edges and the rows by the port pins hold the registers that
# later take hold buffers, so their density is capped below the placement target.
set strip_ury $vertex_y
set regions {}
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {[lindex $pair_x $pair] + $vertex_width}]
  lappend regions [list vertex_channel_$pair $x $vertex_y [expr {$x + $vertex_channel}] $core_ury $channel_density]
}
for {set bank 0} {$bank < 2} {incr bank} {
  set x [expr {[lindex $bank_x $bank] + $bank_macro_width}]
  lappend regions [list bank_channel_$bank $x $bank_y [expr {$x + $bank_channel}] \
    [expr {$bank_y + $bank_macro_height}] $channel_density]
}
lappend regions [list ingress_pins $column_llx [expr {$core_ury - $port_depth}] $column_urx $core_ury $port_density]
lappend regions [list axi_pins $axi_llx $core_lly $axi_urx [expr {$core_lly + $port_depth}] $port_density]
lappend regions [list centre_column $column_llx $strip_ury $column_urx [expr {$core_ury - $port_depth}] 100]
lappend regions [list south_strip $core_llx $core_lly $core_urx $strip_ury 100]

set region_list [open $build/2_floorplan.regions w]
foreach region $regions {
  puts $region_list $region
}
close $region_list

set region_report [open $reports/regions.rpt w]
puts $region_report "Capped regions are partial placement blockages; the others take the placement target of $place_density%."
puts $region_report [format "%-18s %27s %9s %9s" region "box (um)" "free um2" "target %"]
foreach region $regions {
  lassign $region name llx lly urx ury density
  set free [expr {($urx - $llx) * ($ury - $lly)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set overlap_x [expr {min($urx, [$box xMax] / double($dbu)) - max($llx, [$box xMin] / double($dbu))}]
    set overlap_y [expr {min($ury, [$box yMax] / double($dbu)) - max($lly, [$box yMin] / double($dbu))}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set free [expr {$free - $overlap_x * $overlap_y}]
    }
  }
  set target [expr {$density < 100 ? $density : $place_density}]
  puts $region_report [format "%-18s %6.1f %6.1f %6.1f %6.1f %9.1f %9.0f" $name $llx $lly $urx $ury $free $target]
  if {$density < 100} {
    create_blockage -region [list $llx $lly $urx $ury] -max_density $density
  }
}
close $region_report

# PINS
# Ingress and credits on the north edge over the centre column beside the tail SRAM, AXI on the
# south edge at the centre, clocks, resets, ring and scan on the west edge below the vertex row.
set north_pins [get_ports {ing_* crd_*}]
set south_pins [get_ports axi_*]
set west_pins [get_ports {clk rst_n ring_* scan_*}]
# The north and south pins spread evenly over the width of their port row, in name order with bus
# bits by index, each on the nearest M5 track and fixed there, so that place_pins leaves them.
# Packed at every second track by place_pins, route-8's 266 north pins took 26 um of the 91 um row,
# their input registers and hold buffers crowded into that part of it, and the detailed route of
# every repair after routing stalled there (runs/route-8t.rst, runs/eco-2.rst).
proc spread_pins {names edge llx urx} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer M5]
  set grid [$block findTrackGrid $layer]
  set track_origin [lindex [$grid getGridX] 0]
  set track_pitch [expr {[lindex [$grid getGridX] 1] - $track_origin}]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set length [expr {3.5 * $width}]
  set die [$block getDieArea]
  set y [expr {$edge eq "top" ? [$die yMax] / double($dbu) - $length / 2 : [$die yMin] / double($dbu) + $length / 2}]
  set names [lsort -dictionary $names]
  set count [llength $names]
  set step [expr {($urx - $llx) / $count}]
  if {$step * $dbu < 2 * $track_pitch} {
    utl::error FLW 5 "$count pins on the $edge edge need [expr {2 * $count * $track_pitch / double($dbu)}] um; $llx to $urx given"
  }
  set index 0
  foreach name $names {
    set x [expr {round(($llx + ($index + 0.5) * $step) * $dbu)}]
    set x [expr {$track_origin + round(($x - $track_origin) / double($track_pitch)) * $track_pitch}]
    place_pin -pin_name $name -layer M5 -location [list [expr {$x / double($dbu)}] $y] -pin_size [list $width $length]
    incr index
  }
  utl::info FLW 6 [format "%d pins on the %s edge from %.2f to %.2f um, %.3f um apart." $count $edge $llx $urx $step]
}
spread_pins [lmap port $north_pins {get_full_name $port}] top [expr {$column_llx + $pin_inset}] \
  [expr {$column_urx - $tail_width - $pin_inset}]
spread_pins [lmap port $south_pins {get_full_name $port}] bottom $axi_llx $axi_urx
set_io_pin_constraint -pin_names $west_pins \
  -region left:[expr {$core_lly + $pin_inset}]-[expr {$vertex_y - $pin_inset}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# REPORTS
report_design_area
write_db $build/2_floorplan.odb

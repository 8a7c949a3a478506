source flow/setup.tcl
source flow/scan.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $out/1_synth.v
link_design $level

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $out/reports/2_floorplan.txt w]

proc area_um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# synthesized area
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
  } else {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
  }
  if {[string match DFFHQNx1* [$master getName]]} {
    incr flop_count
  }
}
set scan_area [expr {$flop_count * ([area_um2 [$db findMaster SDFHx1_ASAP7_75t_L]] - [area_um2 [$db findMaster DFFHQNx1_ASAP7_75t_L]])}]

# outline by the tile rule
# The tile is strip + 2 a + channel wide and 4 b + 3 channels tall, at 1.5 times its width,
# so b follows from a, and a is found where the core holds the measured slice at the
# target utilization. The measured area is that of cells, taps and macros after
# placement and repair on the outline before the freeze (run slice 6).
set strip 50.0
set channel 12.0
set utilization 0.52
set measured_area 7200.6
set margin 1.08
set row 0.27

proc slice_height {width} {
  expr {0.375 * $::strip + 0.75 * $width - 0.375 * $::channel}
}

proc core_shortfall {width} {
  set core_width [expr {$width - 2 * $::margin}]
  set core_height [expr {[slice_height $width] - 2 * $::margin}]
  expr {$core_width * $core_height - $::measured_area / $::utilization}
}

set low 20.0
set high 400.0
while {$high - $low > 0.001} {
  set middle [expr {($low + $high) / 2}]
  if {[core_shortfall $middle] < 0} {
    set low $middle
  } else {
    set high $middle
  }
}

# The width is a multiple of 0.432 um (sites and M5 tracks) and the height of 2.16 um
# (rows and M4 tracks), so that copies at any multiple of these keep their pins on track.
set width [expr {0.432 * ceil($high / 0.432)}]
set height [expr {2.16 * ceil([slice_height $high] / 2.16 - 1e-6)}]
puts $report "synthesized cells [format %.1f $cell_area] um2, scan swap [format %.1f $scan_area] um2 ($flop_count flops), macros [format %.1f $macro_area] um2"
initialize_floorplan \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
puts $report "outline [format %.3f $width] x [format %.3f $height] um, core margin $margin um"
puts $report "tile [format %.3f [expr {$strip + 2 * $width + $channel}]] x [format %.3f [expr {4 * $height + 3 * $channel}]] um"

set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]
set core_middle [expr {($core_y1 + $core_y2) / 2}]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

proc size_um {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc snap {value origin step} {
  expr {$origin + $step * floor(($value - $origin) / $step + 1e-6)}
}

# R0 when the macro's signal pins lie on its west half, else MY, so that they face west
proc west_facing {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set west 0
  set east 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box xMin] + [$box xMax] < [$master getWidth]} {
      incr west
    } else {
      incr east
    }
  }
  expr {$west >= $east ? "R0" : "MY"}
}

proc facing_east {orientation} {
  expr {$orientation eq "R0" ? "MY" : "R0"}
}

# macros
# Every macro blocks M1 to M4, and M2 and M4 are the slice's only horizontal
# layers, so no vertical line through the slice meets more than about 34 um of
# macro. The register files stand side by side along the south edge, each in
# an x range of its own, and their pin strips open north into the core. Placed
# at the north and south edges in turn, they left pockets between them whose
# logic reached the middle straight across a register file, and global route
# did not converge (run slice 20). In the bond array's row across the middle,
# the scheduler spread round them, and a trial global route read -179.2 ps of
# setup against -67.2 ps along the south edge (run slice 21). Each pin side
# keeps room for about five hold buffers a pin, beyond the 1 um halo of the
# macro in front of it.
set pin_room 5.0
set halo 1.0
set west_room 8.0
set queue_gap 4.32
set site 0.054

set bond [lindex [macros_of pmc_bond_array] 0]
lassign [size_um $bond] bond_width bond_height
set bond_orientation [west_facing $bond]
set bond_x [snap [expr {$core_x2 - $bond_width}] $core_x1 $site]
set bond_y [snap [expr {$core_middle - $bond_height / 2}] $core_y1 $row]
place_macro -macro_name $bond -location [list $bond_x $bond_y] -orientation $bond_orientation

# reorder buffer and write data, west of the bond array along the south edge
set buffers [macros_of fakeregfile_128x64]
set east_edge [expr {$bond_x - $pin_room - $halo}]
set index [llength $buffers]
foreach name [lreverse $buffers] {
  incr index -1
  lassign [size_um $name] macro_width macro_height
  set x [snap [expr {$east_edge - $macro_width}] $core_x1 $site]
  place_macro -macro_name $name -location [list $x $core_y1] -orientation [west_facing $name]
  set east_edge [expr {$x - $pin_room - $halo}]
}
set buffers_west [expr {$east_edge + $pin_room + $halo}]

# request queues, two columns of two at the west, facing east into the core
set queues [macros_of fakeregfile_32x46]
set x [snap [expr {$core_x1 + $west_room}] $core_x1 $site]
set column_count [expr {([llength $queues] + 1) / 2}]
for {set column 0} {$column < $column_count} {incr column} {
  set upper [lindex $queues [expr {2 * $column}]]
  set lower [lindex $queues [expr {2 * $column + 1}]]
  lassign [size_um $upper] macro_width macro_height
  set orientation [facing_east [west_facing $upper]]
  place_macro -macro_name $upper -location [list $x [snap [expr {$core_middle + $queue_gap / 2}] $core_y1 $row]] -orientation $orientation
  if {$lower ne ""} {
    place_macro -macro_name $lower -location [list $x [snap [expr {$core_middle - $queue_gap / 2 - $macro_height}] $core_y1 $row]] -orientation $orientation
  }
  set x [snap [expr {$x + $macro_width + $pin_room + $halo}] $core_x1 $site]
}
set middle_width [expr {$buffers_west - $pin_room - $x}]
puts $report "free width between queue and buffer columns [format %.2f $middle_width] um"
if {$middle_width < 0} {
  error "queue and buffer macros overlap: [format %.2f $middle_width] um"
}

# macro legality
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  puts $report "[$inst getName] [[$inst getMaster] getName] $orientation at [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]"
  if {$orientation ni {R0 MY}} {
    error "macro [$inst getName] in $orientation"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] outside the core"
  }
  foreach other $boxes {
    lassign $other other_name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      error "macros [$inst getName] and $other_name overlap"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $inst setPlacementStatus FIRM
}

# The strip before each macro's pins is kept free of logic by a soft blockage,
# which global placement respects and hold repair may fill.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set depth [expr {round($pin_room * $dbu)}]
  if {[west_facing [$inst getName]] eq [$inst getOrient]} {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
  }
  $blockage setSoft
}

# Wires that turn round a register file's core-facing corners crowd there (a
# 10 um square held 337 of run slice 10's 396 routing markers), so a band along
# the core-facing end of each register file and its pin strip is kept free of
# logic.
set band [expr {round(5.4 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - round(($pin_room + $halo) * $dbu)}]
  set x2 [expr {[$box xMax] + round($halo * $dbu)}]
  set blockage [odb::dbBlockage_create $block $x1 [$box yMax] $x2 [expr {[$box yMax] + $band}]]
  $blockage setSoft
}

# longest run of macro on one vertical line
set edges {}
foreach item $boxes {
  lappend edges [lindex $item 1] [lindex $item 3]
}
set longest 0
foreach x [lsort -integer -unique $edges] {
  set total 0
  foreach item $boxes {
    lassign $item name x1 y1 x2 y2
    if {$x1 <= $x && $x < $x2} {
      incr total [expr {$y2 - $y1}]
    }
  }
  set longest [expr {max($longest, $total)}]
}
puts $report "longest macro run on a vertical line [format %.2f [expr {double($longest) / $dbu}]] um"

# pins
# Every pin is on M4 at the west edge, inputs north of clk and outputs south of
# it, each group spread evenly over its half on whole M4 tracks.
set track_offset 0.012
set track 0.048
set clk_y [expr {$track_offset + $track * round(($height / 2 - $track_offset) / $track)}]
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name eq "clk"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend inputs $name
  } else {
    lappend outputs $name
  }
}
set inputs [lsort -dictionary $inputs]
set outputs [lsort -dictionary $outputs]
set north_pitch [expr {$track * floor(($core_y2 - $clk_y) / ([llength $inputs] + 1) / $track)}]
set south_pitch [expr {$track * floor(($clk_y - $core_y1) / ([llength $outputs] + 1) / $track)}]
puts $report "pin pitch [format %.3f $north_pitch] um north of clk, [format %.3f $south_pitch] um south"

set pin_size {0.192 0.024}
place_pin -pin_name clk -layer M4 -location [list 0 $clk_y] -pin_size $pin_size -force_to_die_boundary -placed_status
set index [llength $inputs]
foreach name $inputs {
  place_pin -pin_name $name -layer M4 -location [list 0 [expr {$clk_y + $index * $north_pitch}]] -pin_size $pin_size -force_to_die_boundary -placed_status
  incr index -1
}
set index 1
foreach name $outputs {
  place_pin -pin_name $name -layer M4 -location [list 0 [expr {$clk_y - $index * $south_pitch}]] -pin_size $pin_size -force_to_die_boundary -placed_status
  incr index
}

foreach bterm [$block getBTerms] {
  set placed 0
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box xMin] == 0 && [$pin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    error "pin [$bterm getName] is not on the west edge"
  }
}

# scan flops
puts $report "scan flops [scan_swap scan_en]"

close $report
write_db $out/2_floorplan.odb

source flow/setup.tcl

read_db $out/2_taps.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails on M1 and M2, straps on M5, which are the slice's power pins
define_pdn_grid -name core -voltage_domains Core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5 -extend_to_boundary

# Two more strap pairs in each pitch over the 32x46 macros, full height so that
# they are pins and the top feeds them. At the core pitch a macro's current reaches
# its two straps per net along 0.12 um of M5 from feed points 16 um apart.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [[$block getCoreArea] xMin]
set strap_pitch 2.976
set extra_pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
    continue
  }
  set left [expr {double([[$inst getBBox] xMin] - $core_left) / $dbu}]
  set right [expr {double([[$inst getBBox] xMax] - $core_left) / $dbu}]
  set pair [expr {int(floor(($left - 1.5) / $strap_pitch))}]
  for {} {1.5 + $pair * $strap_pitch < $right} {incr pair} {
    foreach shift {0.992 1.984} {
      set offset [expr {1.5 + $pair * $strap_pitch + $shift}]
      if {$offset - 0.108 >= $left && $offset + 0.396 <= $right} {
        lappend extra_pairs [format %.3f $offset]
      }
    }
  }
}
foreach offset [lsort -real -unique $extra_pairs] {
  add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch $strap_pitch -offset $offset -number_of_straps 1 -extend_to_boundary
}

# One more core-width pair in the middle of each pitch over the 128x64 macros,
# which the straps alone left at about 1% drop where the queue columns meet them.
set wide_pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set left [expr {double([[$inst getBBox] xMin] - $core_left) / $dbu}]
  set right [expr {double([[$inst getBBox] xMax] - $core_left) / $dbu}]
  set pair [expr {int(floor(($left - 1.5) / $strap_pitch))}]
  for {} {1.5 + $pair * $strap_pitch < $right} {incr pair} {
    set offset [expr {1.5 + $pair * $strap_pitch + 1.488}]
    if {$offset >= $left && $offset + 0.312 <= $right} {
      lappend wide_pairs [format %.3f $offset]
    }
  }
}
foreach offset [lsort -real -unique $wide_pairs] {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $offset -number_of_straps 1 -extend_to_boundary
}

add_pdn_connect -grid core -layers {M1 M2}
# The stacks' M3 and M4 pads sit on their tracks. Off the grid, each M4 pad
# closed two tracks, and a strap pair let 24 of every 45 M4 tracks through
# (run slice 14), where the slice's last routing markers and shorts stood.
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4}

# The macros' supply pins run east to west on M4 under the straps.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -voltage_domains Core -macro -cells [lsort -unique $macro_masters] -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round(0.024 * $dbu)}]
set enclosure [expr {round(0.011 * $dbu)}]

proc place_box {inst box} {
  set bbox [$inst getBBox]
  switch [$inst getOrient] {
    R0 {
      set x0 [expr {[$bbox xMin] + [$box xMin]}]
      set x1 [expr {[$bbox xMin] + [$box xMax]}]
      set y0 [expr {[$bbox yMin] + [$box yMin]}]
      set y1 [expr {[$bbox yMin] + [$box yMax]}]
    }
    MY {
      set x0 [expr {[$bbox xMax] - [$box xMax]}]
      set x1 [expr {[$bbox xMax] - [$box xMin]}]
      set y0 [expr {[$bbox yMin] + [$box yMin]}]
      set y1 [expr {[$bbox yMin] + [$box yMax]}]
    }
    MX {
      set x0 [expr {[$bbox xMin] + [$box xMin]}]
      set x1 [expr {[$bbox xMin] + [$box xMax]}]
      set y0 [expr {[$bbox yMax] - [$box yMax]}]
      set y1 [expr {[$bbox yMax] - [$box yMin]}]
    }
    R180 {
      set x0 [expr {[$bbox xMax] - [$box xMax]}]
      set x1 [expr {[$bbox xMax] - [$box xMin]}]
      set y0 [expr {[$bbox yMax] - [$box yMax]}]
      set y1 [expr {[$bbox yMax] - [$box yMin]}]
    }
    default {
      error "[$inst getName]: orientation [$inst getOrient] not handled"
    }
  }
  return [list $x0 $y0 $x1 $y1]
}

# macro supply pins on M4, by net
set pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M4"} continue
        dict lappend pins [$net getName] [place_box $inst $box]
      }
    }
  }
}

# The register files' supply pins are M4 bars 0.096 um tall. A grid via onto
# one keeps its M4 inside the bar, since the deck reads a black box's pins as
# metal and an overhang makes a bend (M4.AUX.3: 10,032 corners at the 0.120 um
# enclosures of run slice 23's grid, 12 of them in the windows that sign-off
# drew). Its M4 must also be an odd multiple of M4's minimum width of 0.024 um
# (M4.W.3), because the tile's copy of the slice has empty register files and
# the enclosure is the only M4 there (264 markers at the tile on run slice 11's
# 0.096 um enclosures). The only such height inside the bar that encloses a
# cut row by 0.011 um is 0.072 um, so each of these vias keeps one row of cuts.
set replacements [dict create]
set replaced 0
foreach net [$block getNets] {
  if {![$net isSpecial] || ![dict exists $pins [$net getName]]} continue
  set net_pins [dict get $pins [$net getName]]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} continue
      lassign [$box getViaXY] x y

      set m4 {}
      set cuts {}
      set m5 {}
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        switch -- [$layer getName] {
          M4 {set m4 $rect}
          M5 {set m5 $rect}
          V4 {lappend cuts $rect}
        }
      }
      if {$m4 eq {} || $m5 eq {} || $cuts eq {}} continue
      lassign $m4 m4_x0 m4_y0 m4_x1 m4_y1

      set pin {}
      foreach candidate $net_pins {
        lassign $candidate px0 py0 px1 py1
        if {$x + $m4_x0 >= $px0 && $x + $m4_x1 <= $px1 && $y + $m4_y1 > $py0 && $y + $m4_y0 < $py1} {
          set pin $candidate
          break
        }
      }
      if {$pin eq {}} continue
      lassign $pin px0 py0 px1 py1
      set m4_height [expr {$m4_y1 - $m4_y0}]
      set inside [expr {$y + $m4_y0 >= $py0 && $y + $m4_y1 <= $py1}]
      if {$inside && ($m4_height / $grid) % 2 == 1 && $m4_height % $grid == 0} continue

      # one row of cuts, one per column of the old via
      set columns [dict create]
      set cut_height 0
      foreach cut $cuts {
        lassign $cut cx0 cy0 cx1 cy1
        dict set columns "$cx0 $cx1" 1
        set cut_height [expr {max($cut_height, $cy1 - $cy0)}]
      }
      set cut_y0 [lindex [lsort -integer [lmap cut $cuts {lindex $cut 1}]] 0]
      set m5_margin [expr {max(0, $cut_y0 - [lindex $m5 1])}]
      set half_cut [expr {$cut_height / 2}]
      set layers 3
      while {$layers * $grid < $cut_height + 2 * $enclosure} {
        incr layers 2
      }
      set new_height [expr {$layers * $grid}]
      if {$new_height > $py1 - $py0} {
        puts "via [$via getName] at $x $y: no odd M4 height fits the pin, left as it is"
        continue
      }

      set key "[$via getName] $new_height"
      if {![dict exists $replacements $key]} {
        set name [regsub {_m4odd$} [$via getName] {}]_pin[expr {round(1000.0 * $new_height / $dbu)}]
        set copy [odb::dbVia_create $block $name]
        set tech [$block getTech]
        odb::dbBox_create $copy [$tech findLayer M4] $m4_x0 [expr {-$new_height / 2}] $m4_x1 [expr {$new_height / 2}]
        foreach column [dict keys $columns] {
          lassign $column cx0 cx1
          odb::dbBox_create $copy [$tech findLayer V4] $cx0 [expr {-$half_cut}] $cx1 $half_cut
        }
        odb::dbBox_create $copy [$tech findLayer M5] [lindex $m5 0] [expr {-$half_cut - $m5_margin}] [lindex $m5 2] [expr {$half_cut + $m5_margin}]
        dict set replacements $key $copy
      }

      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $wire [dict get $replacements $key] $x [expr {($py0 + $py1) / 2}] $shape
      incr replaced
    }
  }
}
foreach key [dict keys $replacements] {
  puts "[lindex $key 0] -> [[dict get $replacements $key] getName]"
}
puts "grid vias moved inside the macro supply pins: $replaced"


source flow/supply_check.tcl

write_db $out/2_pdn.odb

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

# The register files' supply pins are M4 bars 0.096 um tall, and the macro
# grid's vias onto them get an M4 enclosure of the same height: an even multiple
# of M4's minimum width of 0.024 um, which the deck's M4.W.3 forbids. Neither
# macro has a layout, so those enclosures are the only M4 there in the GDS (the
# tile's deck found 264 of them on run tile 22's windows over run slice 11).
# Each via whose M4 height is an even multiple of 0.024 um is replaced by a copy
# whose M4 is one minimum width taller, centred as before, which still encloses
# its cuts and covers the pin.
set odd_block [ord::get_db_block]
set odd_vias [dict create]
set odd_swapped 0
foreach net [$odd_block getNets] {
  if {![$net isSpecial]} continue
  foreach sw [$net getSWires] {
    foreach box [$sw getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} continue
      if {![dict exists $odd_vias [$via getName]]} {
        set copy NULL
        foreach b [$via getBoxes] {
          if {[[$b getTechLayer] getName] ne "M4"} continue
          set height [expr {[$b yMax] - [$b yMin]}]
          if {$height % 24 == 0 && ($height / 24) % 2 == 0} {
            set copy [odb::dbVia_create $odd_block [$via getName]_m4odd]
            foreach c [$via getBoxes] {
              set y0 [$c yMin]
              set y1 [$c yMax]
              if {[[$c getTechLayer] getName] eq "M4"} {
                set y0 [expr {$y0 - 12}]
                set y1 [expr {$y1 + 12}]
              }
              odb::dbBox_create $copy [$c getTechLayer] [$c xMin] $y0 [$c xMax] $y1
            }
          }
        }
        dict set odd_vias [$via getName] $copy
      }
      set copy [dict get $odd_vias [$via getName]]
      if {$copy eq "NULL"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $sw $copy $x $y $shape
      incr odd_swapped
    }
  }
}
puts "vias with an odd M4 height: $odd_swapped"

source flow/supply_check.tcl

write_db $out/2_pdn.odb

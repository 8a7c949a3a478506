# Writes the feed points of the static drop analysis from the tile's power grid:
# signoff/pmc_tile.sources.toml and signoff/pmc_slice.sources.toml.
# Run with ODB set to the tile's database after its grid is built.

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The die's power bonds land on the M9 straps of their rail every 48 um,
# starting 24 um from the south edge.
set bond_pitch 48.0

proc strap_boxes {net_name layer_name} {
  set boxes {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc um {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set die [$block getDieArea]
set tile [open signoff/pmc_tile.sources.toml w]
puts $tile "# Written by scripts/feed_points.tcl from the tile's power grid; do not edit."
puts $tile "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach box [strap_boxes $net M9] {
    lassign $box x1 y1 x2 y2
    if {$y2 - $y1 < $x2 - $x1} {
      continue
    }
    set x [expr {($x1 + $x2) / 2}]
    for {set y [expr {$y1 + $bond_pitch * $dbu / 2}]} {$y < $y2} {set y [expr {$y + $bond_pitch * $dbu}]} {
      lappend points "\[\"M9\", [um $x], [um $y]\]"
    }
  }
  if {[llength $points] == 0} {
    error "no M9 strap of $net"
  }
  puts $tile "sources.$net = \[[join $points {, }]\]"
  puts "$net: [llength $points] tile feed points"
}
close $tile

# The slice is fed where the via stacks from the top's M8 straps land on its
# own M5 straps, as seen by the first slice.
set slice [$block findInst u_slice0]
set origin [$slice getBBox]
set orientation [$slice getOrient]
set height [[$slice getMaster] getHeight]
set lef_pins {}
set out [open signoff/pmc_slice.sources.toml w]
puts $out "# Written by scripts/feed_points.tcl from the tile's power grid over u_slice0; do not edit."
puts $out "\[power\]"
foreach net {VDD VSS} {
  set straps {}
  foreach mterm [[$slice getMaster] getMTerms] {
    if {[$mterm getName] ne $net} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M5"} {
          lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set points {}
  foreach box [strap_boxes $net M8] {
    lassign $box x1 y1 x2 y2
    set y [expr {($y1 + $y2) / 2}]
    if {$y <= [$origin yMin] || $y >= [$origin yMax] || $x2 <= [$origin xMin] || $x1 >= [$origin xMax]} {
      continue
    }
    set local_y [expr {$y - [$origin yMin]}]
    if {$orientation eq "MX"} {
      set local_y [expr {$height - $local_y}]
    }
    foreach strap $straps {
      lassign $strap x strap_y1 strap_y2
      if {$local_y > $strap_y1 && $local_y < $strap_y2} {
        lappend points "\[\"M5\", [um $x], [um $local_y]\]"
      }
    }
  }
  if {[llength $points] == 0} {
    error "no M8 strap of $net crosses u_slice0"
  }
  puts $out "sources.$net = \[[join $points {, }]\]"
  puts "$net: [llength $points] slice feed points"
}
close $out

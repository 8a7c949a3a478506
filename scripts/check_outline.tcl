set slice_database build/pmc_slice/6_final.odb
if {[info exists ::env(SLICE_ODB)]} {
  set slice_database $::env(SLICE_ODB)
}
set tile_database build/pmc_tile/6_final.odb
if {[info exists ::env(TILE_ODB)]} {
  set tile_database $::env(TILE_ODB)
}
set failures {}
set figures {}

proc open_block {database} {
  if {![file readable $database]} {
    error "$database is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  return [[$db getChip] getBlock]
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# slice outline and utilization
# The outline was frozen from the slice measured before the freeze, 7,200.6 um2 of
# cells, taps and macros at 52%. Its core must hold that area at no more than 52%, and
# may exceed it by at most one row and one width step of rounding. The final
# utilization is reported and not bounded, since repair and hold buffers raise it.
set measured_area 7200.6
set utilization_target 52.0
if {[catch {
  set block [open_block $slice_database]
  set dbu [$block getDbUnitsPerMicron]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set core_width [um [$core dx]]
  set core_height [um [$core dy]]
  set core_area [expr {$core_width * $core_height}]
  set needed [expr {100.0 * $measured_area / $utilization_target}]
  set rounding [expr {2.16 * $core_width + 0.432 * $core_height}]
  set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
  set text [format "slice core %.1f um2 for %.1f um2 at %g%% (%.1f um2 with rounding), final utilization %.1f%%" \
    $core_area $measured_area $utilization_target [expr {$needed + $rounding}] $utilization]
  puts $text
  lappend figures [format "slice core %.1f um2" $core_area] [format "utilization %.1f%%" $utilization]
  if {$core_area < $needed || $core_area > $needed + $rounding} {
    lappend failures $text
  }
} message]} {
  lappend failures "slice: could not run: $message"
}

# tile aspect and channels
# A slice is a whole number of rows (2.16 um) tall and of 0.432 um steps wide, so four
# rows and two columns of slices can leave the height up to 5.6 um, about 1.2%, off
# 1.5 times the width.
set aspect_target 1.5
set aspect_tolerance 0.0125
set channel_limit 12.0
if {[catch {
  set block [open_block $tile_database]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set aspect [expr {double([$die dy]) / [$die dx]}]
  set text [format "tile %.3f x %.3f um, %.4f times as tall as wide (target %g within %g%%)" \
    [um [$die dx]] [um [$die dy]] $aspect $aspect_target [expr {100 * $aspect_tolerance}]]
  puts $text
  lappend figures [format "aspect %.4f" $aspect]
  if {abs($aspect / $aspect_target - 1) > $aspect_tolerance} {
    lappend failures $text
  }

  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pmc_slice"} {
      if {![$inst isPlaced]} {
        error "[$inst getName] is not placed"
      }
      lappend slices $inst
    }
  }
  if {[llength $slices] < 2} {
    error "the tile holds [llength $slices] pmc_slice instances"
  }

  # The channel of a slice is the gap to its nearest neighbour east and north among the
  # slices that face it along that edge.
  set widest(x) [list 0 ""]
  set widest(y) [list 0 ""]
  foreach inst $slices {
    set box [$inst getBBox]
    set east ""
    set north ""
    foreach other $slices {
      if {$other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      set faces_x [expr {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]}]
      set faces_y [expr {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]}]
      if {$faces_x && [$other_box xMin] >= [$box xMax]} {
        set gap [expr {[$other_box xMin] - [$box xMax]}]
        if {$east eq "" || $gap < [lindex $east 0]} {
          set east [list $gap [$other getName]]
        }
      }
      if {$faces_y && [$other_box yMin] >= [$box yMax]} {
        set gap [expr {[$other_box yMin] - [$box yMax]}]
        if {$north eq "" || $gap < [lindex $north 0]} {
          set north [list $gap [$other getName]]
        }
      }
      if {($faces_x && $faces_y)} {
        error "[$inst getName] and [$other getName] overlap"
      }
    }
    foreach axis {x y} neighbour [list $east $north] {
      if {$neighbour ne "" && [lindex $neighbour 0] >= [lindex $widest($axis) 0]} {
        set widest($axis) [list [lindex $neighbour 0] "[$inst getName] to [lindex $neighbour 1]"]
      }
    }
  }
  foreach axis {x y} {
    lassign $widest($axis) gap pair
    set text [format "widest channel in %s %.3f um, %s (limit %g um)" $axis [um $gap] $pair $channel_limit]
    puts $text
    lappend figures [format "channel %s %.3f um" $axis [um $gap]]
    if {[um $gap] > $channel_limit + 1e-6} {
      lappend failures $text
    }
  }
} message]} {
  lappend failures "tile: could not run: $message"
}

if {[llength $failures]} {
  puts "FAIL outline: [join $failures {; }]"
  exit 1
}
puts "PASS outline: [join $figures {, }]"

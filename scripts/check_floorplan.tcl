set database build/pmc_slice/3_place.odb
if {[info exists ::env(ODB)]} {
  set database $::env(ODB)
}
set failures 0
set passes 0

# Each check runs caught, so that one which cannot run counts as failed.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    puts "FAIL $name: could not run: $message"
    incr ::failures
  }
}

proc verdict {name ok text} {
  if {$ok} {
    puts "ok   $name: $text"
    incr ::passes
  } else {
    puts "FAIL $name: $text"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

if {![file readable $database]} {
  puts "FAIL database: $database is missing"
  puts "floorplan: 0 passed, 1 failed"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# a value that the flow's floorplan script sets
set floorplan_script flow/floorplan_slice.tcl
proc flow_setting {name} {
  set file [open $::floorplan_script]
  set text [read $file]
  close $file
  if {![regexp -line "^set $name (\\S+)\$" $text -> value]} {
    error "$::floorplan_script sets no $name"
  }
  return $value
}

# utilization of cells, taps and macros over the core
set target_utilization 52
check settings/utilization {
  set flow_utilization [expr {100.0 * [flow_setting utilization]}]
  verdict settings/utilization [expr {abs($flow_utilization - $target_utilization) < 0.01}] \
    "the flow sizes the outline for $flow_utilization% (plan: $target_utilization%)"
}

# The outline is frozen from the slice measured after its tree and repair, so the core
# must hold that area at the target and exceed it by no more than one row and one width
# step of rounding. The placed figure, before the tree and hold buffers, is then below
# the target and may stand up to 8 points over it.
check outline {
  set measured [flow_setting measured_area]
  set width [expr {double([$core dx]) / $dbu}]
  set height [expr {double([$core dy]) / $dbu}]
  set needed [expr {100.0 * $measured / $target_utilization}]
  set rounding [expr {2.16 * $width + 0.432 * $height}]
  set area [expr {$width * $height}]
  verdict outline [expr {$area >= $needed && $area <= $needed + $rounding}] \
    [format "core %.0f um2 for %.1f um2 measured at %g%% (%.0f to %.0f um2)" $area $measured $target_utilization $needed [expr {$needed + $rounding}]]
}

set utilization_above 8
check utilization {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set area [expr {double([$core dx]) * [$core dy]}]
  set percent [expr {100.0 * $used / $area}]
  set high [expr {$target_utilization + $utilization_above}]
  verdict utilization [expr {$percent <= $high}] \
    [format "%.1f%% of %.0f um2 (target %g%%, at most %g%%)" $percent [expr {$area / $dbu / $dbu}] $target_utilization $high]
}

# signal pins of a master, by the edge that they lie on
proc pin_edge {master} {
  set count [dict create W 0 E 0 S 0 N 0]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] <= 0} {
          dict incr count W
        } elseif {[$box xMax] >= [$master getWidth]} {
          dict incr count E
        } elseif {[$box yMin] <= 0} {
          dict incr count S
        } elseif {[$box yMax] >= [$master getHeight]} {
          dict incr count N
        }
      }
    }
  }
  set edge [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
  return [list $edge $inputs]
}

# the edge as placed
proc placed_edge {edge orient} {
  set flip_x [expr {$orient in {MY R180}}]
  set flip_y [expr {$orient in {MX R180}}]
  if {$flip_x && $edge in {W E}} {
    return [dict get {W E E W} $edge]
  }
  if {$flip_y && $edge in {S N}} {
    return [dict get {S N N S} $edge]
  }
  return $edge
}

# area of the part of a rectangle that a list of boxes covers, boxes taken as disjoint
proc covered {x0 y0 x1 y1 boxes} {
  set total 0.0
  foreach box $boxes {
    lassign $box a b c d
    set w [expr {min($x1, $c) - max($x0, $a)}]
    set h [expr {min($y1, $d) - max($y0, $b)}]
    if {$w > 0 && $h > 0} {
      set total [expr {$total + double($w) * $h}]
    }
  }
  return $total
}

# macro orientation and pin sides
# Pins face the core when at least a quarter of the core's width or height lies in front of them,
# and not only a strip along its edge.
set facing_share 0.25
check orientation {
  if {![llength $macros]} {
    error "the database holds no macro"
  }
  foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    lassign [pin_edge [$inst getMaster]] edge inputs
    set side [placed_edge $edge $orient]
    switch $side {
      W { set room [expr {double([$box xMin] - [$core xMin]) / [$core dx]}] }
      E { set room [expr {double([$core xMax] - [$box xMax]) / [$core dx]}] }
      S { set room [expr {double([$box yMin] - [$core yMin]) / [$core dy]}] }
      N { set room [expr {double([$core yMax] - [$box yMax]) / [$core dy]}] }
    }
    set facing [expr {$room >= $facing_share}]
    verdict orientation/$name [expr {$orient in {R0 MY} && $facing}] \
      [format "%s, pins on the %s side, %.0f%% of the core in front of them" $orient [dict get {W west E east S south N north} $side] [expr {100 * $room}]]
  }
}

# room for hold buffers in front of each macro's pins
set hold_buffers_per_input 5
check keepouts {
  set buffer ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {$buffer eq "" && [string match BUFx2_ASAP7_75t_* [$master getName]]} {
        set buffer $master
      }
    }
  }
  if {$buffer eq ""} {
    error "no BUFx2 master in the database"
  }
  set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
  set keepout_depth [flow_setting pin_room]
  set depth [expr {round($keepout_depth * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set b [$row getBBox]
    lappend rows [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [pin_edge [$inst getMaster]] edge inputs
    set side [placed_edge $edge [$inst getOrient]]
    switch $side {
      W { set strip [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]] }
      E { set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]] }
      S { set strip [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]] }
      N { set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]] }
    }
    lassign $strip x0 y0 x1 y1
    set inside [expr {$x0 >= [$core xMin] && $x1 <= [$core xMax] && $y0 >= [$core yMin] && $y1 <= [$core yMax]}]
    set blocked {}
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} continue
      set b [$blockage getBBox]
      lappend blocked [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
    set free [expr {[covered $x0 $y0 $x1 $y1 $rows] - [covered $x0 $y0 $x1 $y1 $blocked] - [covered $x0 $y0 $x1 $y1 $cells]}]
    set needed [expr {$hold_buffers_per_input * $inputs * $buffer_area}]
    verdict keepout/$name [expr {$inside && $free >= $needed}] \
      [format "%.1f um2 of free rows in the %g um strip before its pins, %.1f um2 needed for %d buffers%s" \
        [expr {$free / $dbu / $dbu}] $keepout_depth [expr {$needed / $dbu / $dbu}] [expr {$hold_buffers_per_input * $inputs}] \
        [expr {$inside ? "" : ", strip outside the core"}]]
  }
}

# pins on the west edge, clk near its middle
set clock_port clk
set clock_offset_percent 5
check pins {
  set off {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      lappend off "[$bterm getName] (unplaced)"
      continue
    }
    foreach bpin $pins {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] != [$die xMin]} {
          lappend off [$bterm getName]
        }
      }
    }
  }
  verdict pins/west [expr {$count > 0 && ![llength $off]}] \
    "[expr {$count - [llength [lsort -unique $off]]}] of $count signal pins on the west edge[expr {[llength $off] ? "; not: [lrange [lsort -unique $off] 0 4]" : ""}]"

  set clock [$block findBTerm $clock_port]
  if {$clock eq "NULL"} {
    error "no port $clock_port"
  }
  set box [lindex [[lindex [$clock getBPins] 0] getBoxes] 0]
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set offset [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $middle)}]
  set allowed [expr {$clock_offset_percent / 100.0 * [$die dy]}]
  verdict pins/$clock_port [expr {$offset <= $allowed}] \
    [format "%.2f um from the middle of the west edge (at most %.2f)" [um $offset] [um $allowed]]
}

# no vertical line meets more macro than the M4 plan allows
set column_limit 34.0
check columns {
  set edges {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend edges [$box xMin] [$box xMax]
  }
  set worst 0
  set where 0
  set edges [lsort -integer -unique $edges]
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set x [expr {($left + $right) / 2.0}]
    set spans {}
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$box xMin] < $x && [$box xMax] > $x} {
        lappend spans [list [$box yMin] [$box yMax]]
      }
    }
    set met 0
    set reach -1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      set y0 [expr {max($y0, $reach)}]
      if {$y1 > $y0} {
        set met [expr {$met + $y1 - $y0}]
        set reach $y1
      }
    }
    if {$met > $worst} {
      set worst $met
      set where $x
    }
  }
  verdict columns [expr {[um $worst] <= $column_limit}] \
    [format "at most %.2f um of macro on one vertical line (x = %.2f um), limit %g" [um $worst] [um $where] $column_limit]
}

# routing layers
set top_layer M5
check layers {
  set top [$tech findLayer $top_layer]
  if {$top eq "NULL"} {
    error "no layer $top_layer"
  }
  set top_level [$top getRoutingLevel]
  set high {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend high "pin [$bterm getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set layer [$box getTechLayer]
        } elseif {[$box getTechVia] ne "NULL"} {
          set layer [[$box getTechVia] getTopLayer]
        } else {
          set layer [[$box getBlockVia] getTopLayer]
        }
        if {[$layer getRoutingLevel] > $top_level} {
          lappend high "supply [$net getName] on [$layer getName]"
        }
      }
    }
  }
  verdict layers/database [expr {![llength $high]}] \
    "[expr {[llength $high] ? "above $top_layer: [lrange [lsort -unique $high] 0 4]" : "pins and supply wires on $top_layer or below"}]"
  set level [$block getMaxRoutingLayer]
  set flow_top_layer [expr {$level > 0 ? [[$tech findRoutingLayer $level] getName] : "no layer"}]
  verdict layers/settings [expr {$level > 0 && $level <= $top_level}] "the flow routes signals up to $flow_top_layer (plan: $top_layer)"
}

# scan chains
proc is_buffer {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}]
}

proc is_scan_flop {master} {
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the scan inputs and output ports that a net reaches through buffers and inverters
proc scan_loads {net} {
  set found {}
  set waiting [list $net]
  set seen {}
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match "${::scan_out}*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_scan_flop $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $master]} {
        lappend waiting [output_net $inst]
      }
    }
  }
  return $found
}

# the port or gate output that a flop's clock comes from, through buffers and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "unconnected"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_buffer $master]} {
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return "[$cell getName]/[[$driver getMTerm] getName]"
    }
  }
  return "too deep"
}

set scan_in scan_in
set scan_out scan_out
check chains {
  set flops {}
  set plain 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_scan_flop $master]} {
      dict set flops [$inst getName] 0
    } elseif {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"} {
      incr plain
    }
  }
  verdict chains/full [expr {$plain == 0 && [dict size $flops] > 0}] "[dict size $flops] scan flops, $plain flops without scan"

  set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match "${scan_in}*" [$bterm getName]] ? [$bterm getName] : [continue]}
  }]]
  if {![llength $inputs]} {
    error "no port ${scan_in}*"
  }
  foreach port $inputs {
    set net [[$block findBTerm $port] getNet]
    set length 0
    set domains {}
    set trouble ""
    set previous ""
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        set trouble "[llength $loads] scan loads after [expr {$previous eq "" ? $port : $previous}]"
        break
      }
      lassign [lindex $loads 0] kind next
      if {$kind eq "port"} {
        set end $next
        if {[string match *first_stage* $previous]} {
          set trouble "ends on the synchronizer stage $previous"
        }
        break
      }
      set name [$next getName]
      if {[dict get $flops $name]} {
        set trouble "$name is reached twice"
        break
      }
      dict set flops $name 1
      dict set domains [clock_root $next] 1
      incr length
      set previous $name
      set net [output_net $next]
    }
    if {$trouble eq ""} {
      set expected [string map [list $scan_in $scan_out] $port]
      if {$end ne $expected} {
        set trouble "ends at $end, not $expected"
      } elseif {[dict size $domains] != 1} {
        set trouble "mixes clocks [dict keys $domains]"
      }
    }
    verdict chains/$port [expr {$trouble eq "" && $length > 0}] \
      [expr {$trouble eq "" ? "$length flops on [dict keys $domains]" : $trouble}]
  }
  set loose [lmap {name on} $flops { expr {$on ? [continue] : $name} }]
  verdict chains/stitched [expr {![llength $loose]}] \
    "[expr {[dict size $flops] - [llength $loose]}] of [dict size $flops] scan flops on a chain[expr {[llength $loose] ? "; not: [lrange $loose 0 4]" : ""}]"
}

puts "floorplan: $passes passed, $failures failed"
if {$failures} {
  exit 1
}

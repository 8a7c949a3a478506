# Scan is inserted by the flow. Every DFFHQNx1 becomes the SDFHx1 of its Vt at the
# floorplan, and the chains are stitched by placement once the flops have moved.
# SDFHx1 has only QN, so each chain inverts the data at every stage.

proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
      continue
    }
    set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr count
  }
  return $count
}

# clock port behind a pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set net NULL
    foreach pin {CLK A} {
      set term [$driver findITerm $pin]
      if {$term ne "NULL"} {
        set net [$term getNet]
        break
      }
    }
  }
  return ""
}

proc scan_flops {clock} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] &&
        [clock_port [$inst findITerm CLK]] eq $clock} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops as a snake of stripes. Each of the count chains takes a band of
# equal size from north to south, and starts and ends at the west edge, where
# the scan pins are. With rows, the band has an even number of east-west
# stripes. With columns, the chain runs east through the band's north half and
# back west through its south half, in north-south stripes. In the slice a hop
# of an east-west stripe crosses a register file where M2 and M4 have no track,
# and such hops were 315 of the 462 overflows of a 30-iteration global route
# (run slice 20), while a north-south hop crosses it on M5.
proc snake_stripes {items along across stripe_um reverse} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {$reverse} {
    set items [lsort -integer -decreasing -index $along $items]
  } else {
    set items [lsort -integer -index $along $items]
  }
  set extent [expr {abs(double([lindex $items 0 $along] - [lindex $items end $along])) / $dbu}]
  set stripes [expr {2 * max(1, round($extent / (2 * $stripe_um)))}]
  set size [llength $items]
  set parts {}
  if {$along == 2} {
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
      lappend parts [lrange $items [expr {$stripe * $size / $stripes}] [expr {($stripe + 1) * $size / $stripes - 1}]]
    }
  } else {
    # north-south stripes are cut by position, so that none spans a macro's width
    set first [lindex $items 0 $along]
    set part {}
    set index 0
    foreach item $items {
      set at [expr {int(abs([lindex $item $along] - $first) / ($stripe_um * $dbu))}]
      if {$at != $index && [llength $part] > 0} {
        lappend parts $part
        set part {}
      }
      set index $at
      lappend part $item
    }
    lappend parts $part
  }
  set order {}
  set stripe 0
  foreach part $parts {
    if {$stripe % 2 == 0} {
      set part [lsort -integer -index $across $part]
    } else {
      set part [lsort -integer -decreasing -index $across $part]
    }
    foreach item $part {
      lappend order [lindex $item 0]
    }
    incr stripe
  }
  return $order
}

proc snake_chains {flops count stripe_um {direction rows}} {
  set by_y {}
  foreach flop $flops {
    lassign [inst_center $flop] x y
    lappend by_y [list $flop $x $y]
  }
  set by_y [lsort -integer -decreasing -index 2 $by_y]

  set chains {}
  set total [llength $by_y]
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $by_y [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    if {$direction eq "rows"} {
      lappend chains [snake_stripes $band 2 1 $stripe_um 1]
    } else {
      set half [expr {[llength $band] / 2}]
      lappend chains [concat \
        [snake_stripes [lrange $band 0 [expr {$half - 1}]] 1 2 $stripe_um 0] \
        [snake_stripes [lrange $band $half end] 1 2 $stripe_um 1]]
    }
  }
  return $chains
}

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a scan port unsynchronized: move the last other flop to the end.
proc keep_end_off_synchronizer {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *first_stage_reg [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan chain of synchronizer first stages only"
  }
  set last [lindex $chain $index]
  concat [lreplace $chain $index $index] [list $last]
}

# Connect a chain from a net (a scan input, or a block's scan output) to a scan
# output port, which is taken off its tie cell or block and driven from the
# last flop through a buffer.
proc stitch_chain {chain in_net out_port buffer_master} {
  set block [ord::get_db_block]
  set previous $in_net
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  set bterm [$block findBTerm $out_port]
  set tie_net [$bterm getNet]
  $bterm disconnect

  # A block's scan output keeps the port's name once the port is taken off it,
  # and the netlist writer would then join the two: give it a name of its own.
  if {[$tie_net getName] eq $out_port} {
    $tie_net rename "[string map {[ _ ] {}} $out_port]_from_block"
  }
  set terms [$tie_net getITerms]
  if {[llength $terms] == 1 && [llength [$tie_net getBTerms]] == 0 &&
      [string match TIE* [[[[lindex $terms 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $terms 0] getInst]
    odb::dbNet_destroy $tie_net
  }

  set base [string map {[ _ ] {}} $out_port]
  set out_net [odb::dbNet_create $block ${base}_chain]
  $bterm connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master ${base}_buffer]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [inst_center [lindex $chain end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Closing round of the slice's repair stage, from the second round's routed
# database 5_eco2.odb and its extraction. It mends what the two rounds of
# flow/eco.tcl leave (run slice 22): ports that meet logic with no buffer, a net
# whose slew the sign-off timer reads over the limit where the flow's timer reads
# it just under, and the setup that the second round's routing lost. It writes
# 5_eco3_grt.odb for flow/eco_route.tcl.
#
# Spreading the cells around the second round's crowded markers by a site on
# either side and routing again every net that those markers named made the
# routing far worse (run slice 23: 2,626 nets routed again, 3,630 markers after
# the router's seventh round, where the second round had 597), since the
# markers come from the wiring that crosses the scheduler's corner of the core
# on every layer, not from its cells.
source flow/setup.tcl
set from 5_eco2
set to 5_eco3

read_db $out/$from.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# the extracted parasitics come before the SDC, as in flow/eco.tcl
read_spef $out/$from.spef
set ::clock_tree_built 1
read_sdc $::env(PLACE_SDC)
source flow/scan_timing.tcl
set_propagated_clock [all_clocks]
restrict_cells lvt
set block [ord::get_db_block]

set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.15

set report [open $out/reports/$to.txt w]
proc figures {label} {
  puts $::report "$label: wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  flush $::report
}
puts $report "mode func with scan_en free, corners $corners, extracted parasitics, propagated clocks, from $from"
figures "routed"

proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set original [snapshot]

# Fill and decap come out for the repair and go back in at the end.
set fill_count 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill_count
  }
}
puts $report "fill: $fill_count cells taken out"
global_route -start_incremental

set before [snapshot]

# port buffers
# A port that switches and whose net reaches a cell other than a buffer, an
# inverter or a hold buffer gets a buffer, placed at the port, with the port kept
# on its own net. scan_en is held by case analysis in every mode and keeps its
# slew buffers. The resizer inserts no buffer in front of a single load on a
# port's net (RSZ-3017), so it is done in the database.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "scan_en"} {
    continue
  }
  set direction [$bterm getIoType]
  set others {}
  set bare 0
  foreach iterm [$net getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    set buffered [regexp {^(BUF|INV|HB)} $cell]
    if {$direction eq "INPUT" && !$buffered} {
      set bare 1
    }
    if {$direction eq "OUTPUT" && [$iterm isOutputSignal] && !$buffered} {
      set bare 1
    }
    lappend others $iterm
  }
  if {!$bare || ($direction ne "INPUT" && $direction ne "OUTPUT")} {
    continue
  }
  set name port_buffer_[incr port_buffers]
  set inner [odb::dbNet_create $block ${name}_net]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $inner
  }
  if {$direction eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  puts $report "port buffer $name on [$bterm getName] ([string tolower $direction])"
}
global_connect

# repair
# Port buffers start unestimated. Once the repair has set the estimator up,
# every cell that moved or is new gets its nets estimated from placement (doing
# it before the first repair stopped the estimator with signal 11). The lock
# around legalization keeps every cell that was there before.
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before $name] && [lindex [dict get $::before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
proc estimate_moved {} {
  set nets [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $::original $name] && [dict get $::original $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      dict set nets [$net getName] 1
    }
  }
  foreach name [dict keys $nets] {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
      error "no timing net for $name"
    }
    est::estimate_parasitic_net $net
  }
  sta::delays_invalid
  return [dict size $nets]
}
legalize
figures "port buffers"

# The sign-off timer read net6420's 103 loads at up to 325.8 ps at FF, where
# this timer reads 230.7 ps at FF and 316.8 at SS, so the slew repair keeps a
# margin of a tenth of the limit.
# The second pass starts from new global routes of the changed nets, and a
# slew repair that stops on a net there is reported, as in flow/eco.tcl.
proc repair {label} {
  set_dont_use [get_lib_cells HB*_ASAP7_75t_L]
  if {[catch {repair_design -slew_margin 10 -cap_margin 5} message]} {
    if {$label eq "pass 1"} {
      error $message
    }
    puts $::report "$label: slew repair stopped: $message"
  }
  figures "$label: slew repaired"
  restrict_cells slvt
  repair_timing -setup -setup_margin 12 -skip_gate_cloning -skip_pin_swap -skip_buffering -skip_buffer_removal -repair_tns 100 -max_passes 40
  restrict_cells lvt
  unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
  repair_timing -hold -hold_margin 6
  figures "$label: repaired"
  legalize
  puts $::report "$label: [estimate_moved] nets of moved or new cells estimated from placement"
  figures "$label: legalized"
}
repair "pass 1"
global_route -end_incremental -allow_congestion
global_route -start_incremental
est::set_parasitics_src placement
repair "pass 2"

# nets whose pins changed or moved are routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $original $name] && [dict get $original $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "$changed cells added, resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion

# fill as in the routing stage
set fill {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend fill DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill
check_placement
global_connect

write_db $out/${to}_grt.odb
close $report

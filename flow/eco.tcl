source flow/setup.tcl

read_db $out/5_route.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# The extracted parasitics come before the SDC: its port budgets take as reference
# the register clocked nearest the mean arrival, chosen when the SDC is read, and
# with estimated wires that was another register than sign-off's (run tile 22:
# acc3_req_wdata[2] held by +8.3 ps at SS here and missed by 26.4 ps at sign-off).
read_spef $out/5_route.spef

set ::clock_tree_built 1
read_sdc $::env(PLACE_SDC)
source flow/scan_timing.tcl
set_propagated_clock [all_clocks]
restrict_cells lvt
set block [ord::get_db_block]

if {$level eq "pmc_slice"} {
  set top_layer M5
} else {
  set top_layer M7
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.15

set report [open $out/reports/5_eco.txt w]
proc figures {label} {
  puts $::report "$label: wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  flush $::report
}
puts $report "mode func with scan_en free, corners $corners, extracted parasitics, propagated clocks"
figures "routed"

# cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repair
# Slew, capacitance and fanout first, with buffers where sizing is not enough
# (run tile 22: one BUFx3 drove 220 um with 723 ps of slew at SS). The resizer
# estimates each net that it changes from placement. Setup repair
# sizes and swaps Vt only: buffering and buffer removal rebuild trees from the
# global route, which fails on routed nets (RSZ-0074). Its 12 ps margin covers
# the 6 ps that run slice 14 lost once the changed nets were routed.
remove_fillers
global_route -start_incremental
est::set_parasitics_src placement
repair_design -slew_margin 5 -cap_margin 5
figures "slew repaired"
restrict_cells slvt
repair_timing -setup -setup_margin 12 -skip_gate_cloning -skip_pin_swap -skip_buffering -skip_buffer_removal -repair_tns 100 -max_passes 40
restrict_cells lvt
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 6
figures "repaired, before routing"

# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# nets whose pins changed or moved are routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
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

# fill and routing as in the routing stage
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

# The database goes to the routing step, flow/eco_route.tcl, which runs in a
# session of its own so that a restart after DRT-1231 begins from this database
# and not from the router's state of the failed attempt (run slice 17: a retry in
# the same session began with the first attempt's 4,504 markers and stuck at
# about 4,600 after ten rounds).
write_db $out/5_eco_grt.odb
close $report

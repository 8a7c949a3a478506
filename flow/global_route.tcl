source flow/setup.tcl

read_db $out/4_hold.odb
set_flow_rc

set ::clock_tree_built 1
read_sdc $::env(PLACE_SDC)
source flow/scan_timing.tcl
set_propagated_clock [all_clocks]
restrict_cells lvt

# The tile has no repair stage on its routed database yet, so it repairs hold
# here at the fast corner too and with more margin: its trial route missed hold
# by 36 ps at FF after a repair at SS alone (run tile 16).
if {$level eq "pmc_slice"} {
  set top_layer M5
  set hold_margin 6
} else {
  set top_layer M7
  set hold_margin 15
}
# Clock nets keep to M4 and above, whose resistance is half that of M2 and M3.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# A 15% reserve in place of the platform's 25% lets the east-west data pass
# between the write data and reorder macros, which otherwise overflowed over them.
# The tile keeps 5% on M6 and M7, where the east column's links cross the west
# column straight: with 15% a five-iteration global route left 607 overflows on
# M6 over the west column's row 2 at 10% of M6's tracks in use (run tile 17).
if {$level eq "pmc_slice"} {
  set_global_routing_layer_adjustment M2-$top_layer 0.15
} else {
  set_global_routing_layer_adjustment M2-M5 0.15
  set_global_routing_layer_adjustment M6-M7 0.05
}

# The tile's remaining overflow lies on M6 in the gcells under the M8 straps,
# whose via stacks onto the slice straps leave 0 to 3 of about 9 tracks; a
# hundred extra iterations would take over an hour there at about one a minute
# and had not cleared it after 25 (run tile 17), so the tile stops after ten
# and leaves the rest to detailed routing.
if {$level eq "pmc_slice"} {
  set congestion_iterations 100
} else {
  set congestion_iterations 10
}
proc stamp {what} {
  puts "[clock format [clock seconds] -format %H:%M:%S] $what"
}
# The tile's global route keeps a few overflows under the M8 straps, and with
# any overflow left every incremental update runs all the router's extra
# iterations again over the whole grid. Hold repair updates the parasitics after
# each buffer, and so found 4,564 endpoints and printed no pass in 89 minutes
# (run tile 17). The tile therefore repairs hold inside one incremental route,
# with the nets that the repair adds or changes estimated from placement; all
# other nets keep their global-route parasitics, and the new nets get their
# wires once, when the incremental route ends. Outside such a route, detailed
# placement then stopped on the new nets (signal 11 in the router's callback,
# run tile 18).
#
# Detailed placement sets the location of every cell that it legalizes, and the
# router then takes each of their nets as changed: after run tile 18's first
# hold repair, legalizing all 61,458 cells sent every net into the incremental
# route, which then spent over an hour in its extra iterations. At the tile,
# cells that the repair left as they were are therefore locked around detailed
# placement, so that only new and resized cells move, as in the repair stage on
# the routed database.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}
proc legalize_changed {} {
  if {$::level eq "pmc_slice"} {
    detailed_placement
    return
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::unrepaired $name]
        && [dict get $::unrepaired $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "cells locked around detailed placement: [llength $locked]"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
proc repair_hold_and_legalize {congestion_report} {
  if {$::level eq "pmc_slice"} {
    repair_timing -hold -hold_margin $::hold_margin
    stamp "hold repaired"
    global_route -start_incremental
  } else {
    global_route -start_incremental
    est::set_parasitics_src placement
    repair_timing -hold -hold_margin $::hold_margin
    stamp "hold repaired"
  }
  legalize_changed
  # The end of an incremental route accepts congestion only when told so in
  # that call: without it, run tile 18's first incremental route stopped with
  # GRT-0232 (routing congestion too high) after 36 minutes, on the overflow that
  # the full route, given -allow_congestion, had accepted.
  global_route -end_incremental -allow_congestion -congestion_report_file $::out/reports/$congestion_report
  stamp "incremental route"
  set ::unrepaired [cell_states]
}

# The slice's clock nets lose the tree's non-default rules. With them, on 399
# nets of the slice's gated trees, a global route of the slice kept overflow
# after 100 extra iterations and then took the rules off net by net, restarting
# its iterations each time (GRT-0273, runs slice 20 and 21); without them the
# same placement converged after 15. Its clock nets are short, and the clock
# slew check judges them.
if {$level eq "pmc_slice"} {
  set rules_removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr rules_removed
    }
  }
  puts "clock nets without their non-default rule: $rules_removed"
}

stamp "start"
pin_access
global_route \
  -congestion_iterations $congestion_iterations \
  -congestion_report_file $out/reports/5_congestion.rpt \
  -allow_congestion \
  -verbose

# A port's net into a kept repeater stays as placed: repair_design would
# otherwise put a buffer before the repeater, which fails on its kept pin
# (RSZ-3006, on the tile's pass_in bits).
set kept_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      incr kept_nets
    }
  }
}
puts "port nets kept into kept repeaters: $kept_nets"

stamp "global route"
set ::unrepaired [cell_states]
# repair on global-route parasitics
# The routed wires are longer than placement estimated, and weak drivers on them
# missed by up to 280 ps, so slew and load are repaired with a margin first.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
restrict_cells slvt
repair_timing -setup -setup_margin 5 -skip_gate_cloning -skip_pin_swap -repair_tns 50 -max_passes 40
restrict_cells lvt
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
stamp "setup repaired"
repair_hold_and_legalize 5_congestion_repair.rpt
write_db $out/5_grt_repair.odb

# The first round's buffers get wires of their own only in the incremental route,
# which took the worst path from -39 to -204 ps, so the repair runs again on them.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin 20 -cap_margin 20
restrict_cells slvt
repair_timing -setup -setup_margin 5 -skip_gate_cloning -skip_pin_swap -repair_tns 50 -max_passes 40
restrict_cells lvt
stamp "second setup repair"
repair_hold_and_legalize 5_congestion_repair2.rpt

# The kit has no antenna cell (GRT-0246), so repair_antennas inserts nothing; at
# the tile, with congestion left, it also dropped the global routes (EST-0005 at
# the next estimate). Antennas are only checked here.
check_placement -verbose
check_antennas -report_file $out/reports/5_grt_antennas.txt

estimate_parasitics -global_routing
set report [open $out/reports/5_grt.txt w]
puts $report "mode func with scan_en free, corners $corners, global-route parasitics, propagated clocks"
puts $report "wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $report "tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $report "hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
close $report
tee -quiet -file $out/reports/5_grt.txt -append {report_clock_skew}
tee -quiet -file $out/reports/5_grt_paths.txt {report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1}

write_guides $out/5_route.guide
write_db $out/5_grt.odb

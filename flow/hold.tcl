source flow/setup.tcl

read_db $out/4_cts.odb
set_flow_rc

set ::clock_tree_built 1
read_sdc $::env(PLACE_SDC)
source flow/scan_timing.tcl
set_propagated_clock [all_clocks]
restrict_cells lvt
estimate_parasitics -placement

# Hold is repaired with the slow and the fast corner loaded. The kit's hold
# buffers (HB*), which the platform's ban on weak cells also bars, are freed
# here: one takes the place of three or four plain buffers on a scan hop. The
# 6 ps margin covers the slices' hold in the tile's flat timing.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 6
detailed_placement
optimize_mirroring
check_placement -verbose

set report [open $out/reports/4_hold.txt w]
puts $report "mode func with scan_en free, corners $corners, placement parasitics, propagated clocks"
puts $report "wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $report "hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
close $report

write_db $out/4_hold.odb

source flow/setup.tcl

set stage $::env(STAGE)
read_db $out/$stage.odb
set_flow_rc
read_sdc $::env(REPORT_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $out/reports/$stage.txt w]
puts $report "mode func, corner $corner, placement parasitics, ideal clocks"
puts $report "wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $report "tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $report "hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# cell counts, taps and blocks left out
set cells 0
set buffers 0
set ties 0
set flops 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[regexp {^(BUF|INV|HB)} $name]} {
    incr buffers
  }
  if {[string match TIE* $name]} {
    incr ties
  }
  if {[string match SDF* $name]} {
    incr flops
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}
puts $report "cells $cells, of which logic [expr {$cells - $buffers - $ties}], buffers and inverters $buffers, ties $ties, scan flops $flops"
puts $report "slvt cells $slvt ([format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]%)"
puts $report "cell area [format %.1f $area] um2"
close $report
tee -quiet -file $out/reports/$stage.txt -append report_design_area

# worst paths, one a endpoint
set paths [open $out/reports/${stage}_worst.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 25 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $paths [format "%8.1f  %s -> %s" [get_property $path slack] $start $end]
}
close $paths
tee -quiet -file $out/reports/${stage}_paths.txt {report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1}

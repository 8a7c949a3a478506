# Routing of the repair stage: detailed routing of the nets that flow/eco.tcl
# changed, antenna repair, the database, and the figures from an extracted SPEF.
# ECO_TO names the round's stage (5_eco or 5_eco2), whose files it reads and
# writes.
#
# The router can stop with DRT-1231 on a pin that has no access point, on a net
# that the repair did not touch (run slice 13: u_queue1's SE pin of a flop
# beside a resized cell). A router that stops so has already taken every wire
# out of the database (run slice 18: none of 37,896 nets kept a wire), so no
# attempt goes on from its own session's database. The attempt adds its pins to
# the file ECO_TO_retry_pins and leaves the file ECO_TO_retry, which asks the
# Makefile to start this step again in a new session, at most five times.
# Each attempt reads the repair's database ECO_TO_grt.odb and, before routing,
# destroys the wires of the nets of every pin in ECO_TO_retry_pins and gives
# those nets new guides.
source flow/setup.tcl
set to $::env(ECO_TO)

read_db $out/${to}_grt.odb
set block [ord::get_db_block]

if {$level eq "pmc_slice"} {
  set top_layer M5
} else {
  set top_layer M7
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.15

set report [open $out/reports/$to.txt a]
proc figures {label} {
  puts $::report "$label: wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  flush $::report
}

proc pin_net {pin} {
  set slash [string last / $pin]
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "no instance for the pin $pin without access point"
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  if {$net eq "NULL"} {
    error "the pin $pin without access point is on no net"
  }
  return $net
}

# the nets of the pins that earlier attempts found without access point
if {[file exists $out/${to}_retry_pins]} {
  set file [open $out/${to}_retry_pins]
  set pins [split [string trim [read $file]] \n]
  close $file
  global_route -start_incremental
  foreach pin $pins {
    set net [pin_net $pin]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $report "attempt $::env(ATTEMPT): pin $pin had no access point, the wires of [$net getName] are routed again"
  }
  global_route -end_incremental -allow_congestion
}

# The closing round routes in more rounds (ROUTE_ROUNDS), since its routing is the
# layout that is signed off: run slice 23's stood at 138 markers after the tenth.
set route_rounds [expr {[info exists ::env(ROUTE_ROUNDS)] ? $::env(ROUTE_ROUNDS) : 10}]

proc route_eco {} {
  set command [list detailed_route \
    -output_drc $::out/reports/${::to}_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter $::route_rounds \
    -verbose 1]
  set failed [catch {tee -variable ::route_log $command} message]
  if {!$failed} {
    return
  }
  set pins {}
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $::route_log] {
    lappend pins $pin
  }
  if {$message ne "DRT-1231" || [llength $pins] == 0} {
    error "detailed routing of the repair failed: $message"
  }
  foreach pin $pins {
    pin_net $pin
  }
  close $::report
  set file [open $::out/${::to}_retry_pins a]
  puts $file [join $pins \n]
  close $file
  close [open $::out/${::to}_retry w]
  exit 1
}
route_eco

set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  route_eco
  incr round
}
check_antennas -report_file $out/reports/${to}_antennas.txt

write_db $out/$to.odb

# The extractor drops the router's patches, so it runs after the database is
# written, and its results reach the timer only through a SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$to.spef

# timing from the extracted parasitics, which come before the SDC (see flow/eco.tcl)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
read_spef $out/$to.spef
set ::clock_tree_built 1
read_sdc $::env(PLACE_SDC)
source flow/scan_timing.tcl
set_propagated_clock [all_clocks]
figures "after the repair"
close $report
tee -quiet -file $out/reports/${to}_paths.txt {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1}

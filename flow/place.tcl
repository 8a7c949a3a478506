source flow/setup.tcl
source flow/scan.tcl

read_db $out/2_pdn.odb
set_flow_rc

restrict_cells lvt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints, failing on any name that matches nothing
tee -quiet -variable sdc_log [list read_sdc $::env(PLACE_SDC)]
puts $sdc_log
if {[regexp -line {^\[WARNING STA-[0-9]+\].*not found} $sdc_log unmatched]} {
  error "constraint matches nothing: $unmatched"
}

source flow/scan_timing.tcl

# The slice's target density is its frozen utilization, so that cells spread over
# the whole core: at 0.60 they packed the middle and global route overflowed there,
# with the core's edges and the macro sides left nearly empty.
if {$level eq "pmc_slice"} {
  set top_layer M5
  set density 0.52
} else {
  # At 0.60 the tile's logic packed the strip beside rows 1 and 2 to 0.6 to 0.8
  # in 10 um bins, with the strip's ends nearly empty, and detailed routing left
  # 42,665 markers after its first round, most of them on M2 and M3 there (run
  # tile 16). The slice routes at about 0.5 in such bins.
  set top_layer M7
  set density 0.45
}
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer

global_placement -timing_driven -routability_driven -density $density
write_db $out/3_global.odb

# scan chains by placement
if {$level eq "pmc_slice"} {
  set chains [snake_chains [scan_flops clk] 4 2.7 columns]
  for {set chain 0} {$chain < 4} {incr chain} {
    set ordered [keep_end_off_synchronizer [lindex $chains $chain]]
    stitch_chain $ordered [[$block findBTerm scan_in\[$chain\]] getNet] scan_out\[$chain\] [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    puts "scan chain $chain: [llength $ordered] flops"
  }
} else {
  source flow/place_tile.tcl
}

# Every switching port of the tile meets a buffer first: 36 of its ports
# drove logic directly in run tile 16. The pass_out bits keep the inverter
# behind their station flop: their pins lie over the south slice, and the 520
# buffers at them were legalized into the middle channel's south end, which
# overflowed global route. The pass_in bits get their kept repeaters below.
if {$level ne "pmc_slice"} {
  buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
  set pass_buffers {}
  foreach bterm [$block getBTerms] {
    if {![string match pass_out* [$bterm getName]]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pass_buffers [$inst getName]
      }
    }
  }
  if {[llength $pass_buffers] != [llength [get_ports pass_out*]]} {
    error "[llength $pass_buffers] port buffers found on [llength [get_ports pass_out*]] pass_out bits"
  }
  remove_buffers {*}$pass_buffers
}
estimate_parasitics -placement
repair_design
if {$level ne "pmc_slice"} {
  pass_repeaters
  estimate_parasitics -placement
}
restrict_cells slvt
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# no endpoint or register without a constraint, under the functional mode's own settings
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock}
puts $setup_log
if {[regexp -nocase {unconstrained|no clock} $setup_log]} {
  error "unconstrained timing after placement"
}

write_db $out/3_place.odb

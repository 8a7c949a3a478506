source flow/setup.tcl

read_db $out/2_floorplan.odb

# Rows are cut 1 um around every macro, which is also the placement halo. A tap
# every 25 um of row keeps each cell well within 30 um of one.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 \
  -halo_width_y 1.0

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps
  }
}
set report [open $out/reports/2_taps.txt w]
puts $report "taps $taps"
close $report

write_db $out/2_taps.odb

source flow/setup.tcl

read_db $out/2_taps.odb

# M8 and M9 take the extraction rules' resistance, because the kit gives them
# none and the grid's analysis stops without it.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails and M5 straps where the top has rows, M8 and M9 straps over everything
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
# East of the strip, where the slice columns and their channels lie, a second M5
# pair halfway between: the station flops and clock leaves in the middle channels
# dropped 6.1% on VDD and 5.3% on VSS with one pair every 10.8 um (run tile 20).
# The strip keeps its M5 tracks for the crossbar's wires.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set column_left {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pmc_slice"} {
    set x [expr {double([[$inst getBBox] xMin] - [$core xMin]) / $dbu}]
    if {$column_left eq {} || $x < $column_left} {
      set column_left $x
    }
  }
}
set offset [expr {2.0 + 10.8 * ceil(($column_left - 2.0) / 10.8) + 5.4}]
set count [expr {int(([$core dx] / double($dbu) - $offset) / 10.8) + 1}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset $offset -number_of_straps $count
# The M8 pitch is an eighth of the slice row pitch (124.32 um), so that a VDD and
# VSS pair lies in the middle of every channel. At 16 um the VDD strap overlapped
# the middle channel row's M5 straps by 35 to 88 nm, pdngen dropped 7 of their 24
# stacks (PDN-0195) and gave the rest one cut, and the pass-through station there
# dropped 11% (run tile 19).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 15.54 -offset 6.86
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 24.0 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
# The stacks' M3 and M4 pads sit on their tracks. Off the grid, each M4 pad
# closed two tracks, and a strap pair let 24 of every 45 M4 tracks through
# (run slice 14), where the slice's last routing markers and shorts stood.
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4}
# Cuts are spread to the deck's spacing: 78 nm on V6 between M6 and M7, 114 nm on V8.
# Four rows of cuts under an M8 strap make an M6 landing 288 nm tall, a width of
# M6's table. With the full 20 rows it was 1,536 nm, over M6's 640 nm maximum
# (M6.W.2), and it took every M6 track under the strap.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# each slice's M5 straps, reached from M8 through M6 and M7. The halo is kept
# in x only: with 1 um in y the channels' VDD M5 straps stopped below the top
# channel row's VDD rail, whose cells then dropped 12.3% (run tile 20).
define_pdn_grid -name slices -voltage_domains Core -macro -cells pmc_slice -halo {1.0 0.0 1.0 0.0}
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4

pdngen

source flow/supply_check.tcl

write_db $out/2_pdn.odb

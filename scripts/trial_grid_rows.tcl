# Trial of the tile's grid with at most MAX_ROWS rows of cuts in each M5 to M8
# via array (0 keeps the grid as built), on a placed tile database.
# usage, from the repository's root:
#   LEVEL=pmc_tile OUT=DIR TRIAL=DIR MAX_ROWS=2 STEP=route|drop THREADS=2 CORNER=SS \
#   VT_LIST="LVT RVT SLVT" MACRO_LIBS_SS=build/pmc_slice/pmc_slice_ss.lib \
#   openroad -no_init -no_splash -exit scripts/trial_grid_rows.tcl
# with DIR/4_hold.odb copied from the tile's build. STEP=route reports the
# global route's overflow; STEP=drop runs the flow's own drop analysis of VDD,
# whose figures are compared with each other only.
source flow/setup.tcl
read_db $out/4_hold.odb
set rows $::env(MAX_ROWS)
if {$rows > 0} {
  pdngen -ripup
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_voltage_domain -name Core -power VDD -ground VSS
  define_pdn_grid -name core -voltage_domains Core -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 16.0 -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 24.0 -offset 6.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $rows
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
  define_pdn_grid -name slices -voltage_domains Core -macro -cells pmc_slice -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $rows
  pdngen
}
if {$::env(STEP) eq "route"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M5 0.15
  set_global_routing_layer_adjustment M6-M7 0.05
  pin_access
  global_route -congestion_iterations 10 -congestion_report_file $::env(TRIAL)/congestion.rpt -allow_congestion -verbose
} elseif {$::env(STEP) eq "drop"} {
  source $platform/setRC.tcl
  set_pdnsim_net_voltage -net VDD -voltage 0.63
  analyze_power_grid -net VDD -error_file $::env(TRIAL)/psm_errors.rpt -voltage_file $::env(TRIAL)/vdd_voltage.rpt
} else {
  error "STEP must be route or drop"
}

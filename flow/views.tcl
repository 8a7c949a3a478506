source flow/setup.tcl

# The hand-off views come from the final database and its extracted SPEF. Early
# views (VIEW_STAGE=5_grt) come from the globally routed database with wires
# estimated as the flow estimates them before routing, so that the level above
# can start while this one routes; they are written to VIEW_OUT.
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
set view_out [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : $out}]
file mkdir $view_out
read_db $out/$stage.odb

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_out/$level.lef
  exit
}

# The timing model is read without the inputs' driving cell, which
# write_timing_model would count into every arc, the clock's too. The scan
# enable is left free so that the model keeps the shift arcs as well.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

if {$stage eq "6_final"} {
  read_spef $out/6_final.spef
} else {
  set_flow_rc
  estimate_parasitics -placement
}
set name ${level}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $level $view_out/$name.lib

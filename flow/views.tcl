source flow/setup.tcl

read_db $out/6_final.odb

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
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

read_spef $out/6_final.spef
set name ${level}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $level $out/$name.lib

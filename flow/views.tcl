source flow/setup.tcl

read_db $out/3_place.odb
source $platform/setRC.tcl

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  exit
}

# The timing model is read without the inputs' driving cell, which
# write_timing_model would count into every arc, the clock's too.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

estimate_parasitics -placement
set name ${level}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $level $out/$name.lib

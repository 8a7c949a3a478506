set typical_only [get_lib_cells {*/fakeregfile_* */pmc_bond_array}]

# The register files have a typical view only, and the bond array's view gives one interface budget at every corner.
# Their delays and checks carry 10% each way.
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only
set_timing_derate -cell_check -early 1.10 $typical_only
set_timing_derate -cell_check -late 1.10 $typical_only

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# clock slew, at every pin of the tree and every corner
set_max_transition -clock_path 100 [all_clocks]
set_load 4 [all_outputs]

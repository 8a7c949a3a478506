set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 555 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]

set_output_delay {*}$outside -max 555 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 555 [get_ports pass_in*]
set_input_delay {*}$outside -min 0 [get_ports pass_in*]

set_output_delay {*}$outside -max 555 [get_ports pass_out*]
set_output_delay {*}$outside -min 0 [get_ports pass_out*]

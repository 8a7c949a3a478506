set outside [at_mean_arrival clk]
set host [at_mean_arrival reg_clk]
set core_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

set_input_delay {*}$outside -max 555 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 555 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# chain 9 holds the reg_clk flops
set_input_delay {*}$host -max 555 [get_ports {scan_in[9]}]
set_input_delay {*}$host -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$host -max 555 [get_ports {scan_out[9]}]
set_output_delay {*}$host -min 0 [get_ports {scan_out[9]}]

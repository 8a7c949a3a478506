set host [at_mean_arrival reg_clk]
set inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set outputs [get_ports {reg_ack reg_rdata*}]

# The host drives and samples the register port on its own reg_clk flops, so each side takes half the period.
set_input_delay {*}$host -max 5000 $inputs
set_input_delay {*}$host -min 0 $inputs
set_output_delay {*}$host -max 5000 $outputs
set_output_delay {*}$host -min 0 $outputs

# request level and reg_ack into clk, acknowledge and initialized levels into reg_clk
# Each level enters a two-flop synchronizer, so its wire is bounded to one clk period and hold is not checked.
set_max_delay 1111 -ignore_clock_latency -from [get_cells u_reg_port.request_reg] -to [get_cells u_reg_port.u_request_sync.first_stage_reg]
set_false_path -hold -from [get_cells u_reg_port.request_reg] -to [get_cells u_reg_port.u_request_sync.first_stage_reg]
set_max_delay 1111 -ignore_clock_latency -from [get_cells u_reg_port.reg_ack_reg] -to [get_cells u_reg_port.u_reg_ack_sync.first_stage_reg]
set_false_path -hold -from [get_cells u_reg_port.reg_ack_reg] -to [get_cells u_reg_port.u_reg_ack_sync.first_stage_reg]
set_max_delay 1111 -ignore_clock_latency -from [get_cells u_reg_file.acknowledge_reg] -to [get_cells u_reg_port.u_acknowledge_sync.first_stage_reg]
set_false_path -hold -from [get_cells u_reg_file.acknowledge_reg] -to [get_cells u_reg_port.u_acknowledge_sync.first_stage_reg]
set_max_delay 1111 -ignore_clock_latency -from [get_cells u_reg_file.initialized_reg] -to [get_cells u_reg_port.u_initialized_sync.first_stage_reg]
set_false_path -hold -from [get_cells u_reg_file.initialized_reg] -to [get_cells u_reg_port.u_initialized_sync.first_stage_reg]

# held address and data into clk, read data into reg_clk
# Each word is stable while the synchronized level that qualifies its capture is up, which is at least two cycles of
# the capturing clock after the word was loaded. One clk period bounds the wires so that the word settles first.
set_max_delay 1111 -ignore_clock_latency -from [get_cells {u_reg_port.hold_addr* u_reg_port.hold_write* u_reg_port.hold_wdata*}] -to [get_cells {u_reg_file.access_addr* u_reg_file.access_write* u_reg_file.access_wdata*}]
set_false_path -hold -from [get_cells {u_reg_port.hold_addr* u_reg_port.hold_write* u_reg_port.hold_wdata*}] -to [get_cells {u_reg_file.access_addr* u_reg_file.access_write* u_reg_file.access_wdata*}]
set_max_delay 1111 -ignore_clock_latency -from [get_cells u_reg_file.read_data*] -to [get_cells u_reg_port.reg_rdata*]
set_false_path -hold -from [get_cells u_reg_file.read_data*] -to [get_cells u_reg_port.reg_rdata*]

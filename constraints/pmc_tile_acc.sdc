set outside [at_mean_arrival clk]
set inputs [get_ports {acc*_req_valid acc*_req_addr* acc*_req_tag* acc*_req_write acc*_req_wdata* acc*_rsp_ready}]
set outputs [get_ports {acc*_req_ready acc*_rsp_valid acc*_rsp_data* acc*_rsp_tag*}]

set_input_delay {*}$outside -max 450 $inputs
set_input_delay {*}$outside -min 0 $inputs

set_output_delay {*}$outside -max 450 $outputs
set_output_delay {*}$outside -min 0 $outputs

# rst_n and reg_rst_n are asynchronous and enter only two-flop synchronizers, rst_n in clk and reg_rst_n in both clocks.
# An input delay on the clock of each one's own domain gives the paths a start, and one clk period of maximum delay
# then takes the place of that timing. Hold is not checked.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

create_clock -name clk -period 1111 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# scan_en is held low in functional mode, and scan capture is timed by this mode too
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] pmc_margins.sdc]

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] pmc_tile_acc.sdc]
source [file join [file dirname [info script]] pmc_tile_pass.sdc]
source [file join [file dirname [info script]] pmc_tile_reg.sdc]
source [file join [file dirname [info script]] pmc_tile_resets.sdc]
source [file join [file dirname [info script]] pmc_tile_scan.sdc]

create_clock -name clk -period 1111 [get_ports clk]

# scan_en is held low in functional mode, and scan capture is timed by this mode too
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] pmc_margins.sdc]
source [file join [file dirname [info script]] pmc_slice_macros.sdc]

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] pmc_slice_link.sdc]

create_clock -name clk -period 10000 [get_ports clk]

# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] pmc_margins.sdc]
source [file join [file dirname [info script]] pmc_slice_macros.sdc]

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] pmc_slice_link.sdc]

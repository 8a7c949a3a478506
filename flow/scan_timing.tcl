# scan enable in the flow
# The flow leaves scan_en free, so that the chain paths are timed and get hold
# repair next to the functional ones. The enable itself switches only between
# 100 MHz shift cycles and is held constant in each sign-off mode, so its own
# paths are false here and only its net's slew and load are repaired.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

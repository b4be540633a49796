# Flow timing in functional mode, with scan_en left free

source $::env(DMS_ROOT)/constraints/func.sdc

# Placement and repair see the shift paths at the functional clocks, so those paths get hold buffers too.
unset_case_analysis [get_ports scan_en]

# scan_en is a constant in both sign-off modes (0 in func, 1 in shift), which time every path that
# its value opens. Its own switching between shift and capture is slow, and at the functional clocks
# its pixel and fabric input delays would meet the other domain's flops, so it is left untimed here.
set_false_path -from [get_ports scan_en]

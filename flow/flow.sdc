# Flow timing in functional mode, with scan_en left free

source $::env(DMS_ROOT)/constraints/func.sdc

# Placement and repair see the shift paths at the functional clocks, so those paths get hold buffers too.
unset_case_analysis [get_ports scan_en]

# Sign-off holds scan_en at 0 in func mode and the scan flops' SE pins at 1 in shift mode, where
# scan_en is timed to the clock gates' SE pins on the 10 ns shift clock. At the functional clocks its
# pixel and fabric input delays would meet the other domain's flops, so it is left untimed here.
set_false_path -from [get_ports scan_en]

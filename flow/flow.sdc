# Flow timing in functional mode, with scan_en left free

source $::env(DMS_ROOT)/constraints/func.sdc

# Placement and repair see the shift paths at the functional clocks, so those paths get hold buffers too.
unset_case_analysis [get_ports scan_en]

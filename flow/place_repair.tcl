# Setup repair on the detailed placement, ahead of the clock tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
estimate_parasitics -placement
report_wns
report_tns

# Setup only. Hold waits for the clock tree, where the SRAMs' clock lead removes most of it.
repair_timing -setup -repair_tns 100 -skip_pin_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1

orfs_write_db $::env(RESULTS_DIR)/3_place.odb

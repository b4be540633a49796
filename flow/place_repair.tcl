# Setup repair on the detailed placement, ahead of the clock tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
estimate_parasitics -placement
report_wns
report_tns

# Setup only. Hold waits for the clock tree, where the SRAMs' clock lead removes most of it.
repair_timing -setup -repair_tns 100 -skip_pin_swap

# Scan inputs. A scan input port's hold budget is 0 from the mean clock arrival, and its chain's first
# flop can sit half the tree's skew behind the mean. In a clean rebuild such a path was mended to the
# last picosecond after routing and missed at FF by 0.2 ps. Each of these paths gets its delay here,
# where there is room, with the other hold paths set aside for the session.
set scan_inputs [get_ports {scan_pix_in[*] scan_fab_in}]
set other_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $scan_inputs $port] < 0} {
    lappend other_inputs $port
  }
}
set_false_path -hold -from [all_registers]
set_false_path -hold -from $other_inputs
repair_timing -hold -hold_margin $::env(SCAN_INPUT_HOLD_MARGIN) -skip_pin_swap
report_checks -path_delay min -from $scan_inputs -group_path_count 3 -format end
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1

orfs_write_db $::env(RESULTS_DIR)/3_place.odb

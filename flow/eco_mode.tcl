# One mode's timing on the routed database, at every corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(DMS_ROOT)/flow/eco_timing.tcl

set mode $::env(ECO_MODE)
eco_load_design $::env(RESULTS_DIR)/$::env(ECO_DB) $::env(RESULTS_DIR)/$::env(ECO_SPEF) $mode

eco_figures "$mode [lindex [split $::env(RUN_LOG_NAME_STEM) _] end]" $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).tsv
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end

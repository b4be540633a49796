# One mode's timing on the routed database, both corners

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(DMS_ROOT)/flow/eco_timing.tcl

read_db $::env(RESULTS_DIR)/$::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
eco_read_parasitics $::env(RESULTS_DIR)/$::env(ECO_SPEF)

# OpenSTA passes no clock edge through a gate whose SE is held at 1, so in shift mode the gated
# registers would be left untimed, and out of the mean clock arrival that the port budgets count
# from. While the SDC is read, its case analysis on scan_en is moved to the scan flops' SE pins, as
# in the flow's own gate. Paths from scan_en, a constant at sign-off, are then cut.
set mode $::env(ECO_MODE)
if {$mode eq "shift"} {
  rename ::set_case_analysis {}
  proc ::set_case_analysis {value objects} {
    if {$objects eq [get_ports scan_en]} {
      set objects [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] \
        -filter "lib_pin_name == SE"]
      puts "ECO shift mode: case analysis $value on [llength $objects] scan flop SE pins in place of scan_en"
    }
    sta::set_case_analysis $value $objects
  }
}

# The SDC measures port budgets from the built tree, so the parasitics are read first.
set ::clock_tree_built 1
read_sdc $::env(DMS_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
  set_false_path -from [get_ports scan_en]
}

eco_figures "$mode [lindex [split $::env(RUN_LOG_NAME_STEM) _] end]" $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).tsv
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end

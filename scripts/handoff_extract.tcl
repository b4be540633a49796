# Parasitics of the routed block, from OpenRCX with the platform's rules as in the flow's final report

read_db $::env(HANDOFF_ODB)

# The tech LEF gives the cut layers no resistance, so they take the platform's estimate values
# (setRC.tcl, in kilohms). OpenRCX would count every via as zero ohms otherwise.
set rc_file [open $::env(HANDOFF_PLATFORM)/setRC.tcl]
set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $rc_file]]
close $rc_file
if {[llength $vias] == 0} {
  puts "ERROR no via resistance in $::env(HANDOFF_PLATFORM)/setRC.tcl"
  exit 1
}
foreach {line layer kilohms} $vias {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
}

# The kit's rules hold one process corner, so the slow and the fast view share this file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_PLATFORM)/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF_OUT)

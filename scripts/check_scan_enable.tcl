# scan_en to every SE pin in shift mode, at the corner of CHECK_LIBS
#
# Sign-off holds the scan flops' SE pins at 1 in shift mode, so it times scan_en to the clock gates
# only. This check lifts that case analysis and times scan_en to every scan flop and clock gate SE pin,
# with the window of scan_en's input delays in CHECK_SDC, the shift-mode constraints of sign-off.

set check_name check_scan_enable
source [file join [file dirname [file normalize [info script]]] check_load.tcl]

foreach name {CHECK_SDC CHECK_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    finish 0 "$name is not set"
  }
}
foreach file [list $::env(CHECK_SDC) {*}$::env(CHECK_LIBS)] {
  if {![file isfile $file]} {
    finish 0 "$file is missing"
  }
}

# The SDC measures port budgets from the built tree, so the parasitics are read first.
set setup_error [catch {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "SPEF $::env(CHECK_SPEF)"
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
} message]
if {$setup_error} {
  finish 0 "timing setup failed: $message"
}

set flop_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] \
  -filter "lib_pin_name == SE"]
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] \
  -filter "lib_pin_name == SE"]
if {[llength $flop_pins] == 0 || [llength $gate_pins] == 0} {
  finish 0 "[llength $flop_pins] scan flop and [llength $gate_pins] clock gate SE pins in $::env(CHECK_DB)"
}
unset_case_analysis $flop_pins

# every SE pin: timed from scan_en, and its setup and hold slack
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}

set untimed {}
set worst_setup ""
set worst_hold ""
set under_hold 0
foreach pin [concat $flop_pins $gate_pins] {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![finite $setup] || ![finite $hold]} {
    lappend untimed [get_full_name $pin]
    continue
  }
  if {$worst_setup eq "" || $setup < $worst_setup} {
    set worst_setup $setup
    set worst_setup_pin [get_full_name $pin]
  }
  if {$worst_hold eq "" || $hold < $worst_hold} {
    set worst_hold $hold
    set worst_hold_pin [get_full_name $pin]
  }
  if {$hold < 0} {
    incr under_hold
  }
}

set to_ps [expr {[sta::unit_scale time] * 1e12}]
puts "Corner of [file tail [lindex $::env(CHECK_LIBS) 0]], $parasitics, constraints [file tail $::env(CHECK_SDC)]"
puts "[llength $flop_pins] scan flop and [llength $gate_pins] clock gate SE pins, [llength $untimed] untimed"
if {[llength $untimed] > 0} {
  finish 0 "[llength $untimed] SE pins have no timed path from scan_en, first [lindex $untimed 0]"
}
puts [format "worst setup slack %.1f ps at %s" [expr {$worst_setup * $to_ps}] $worst_setup_pin]
puts [format "worst hold slack %.1f ps at %s, %d SE pins under 0" [expr {$worst_hold * $to_ps}] $worst_hold_pin \
  $under_hold]

# delay from the port along the worst setup and hold paths
foreach {kind pin} [list max $worst_setup_pin min $worst_hold_pin] {
  set path [lindex [find_timing_paths -from [get_ports scan_en] -to [get_pins $pin] -path_delay $kind] 0]
  set points [get_property $path points]
  set delay [expr {([get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]) * $to_ps}]
  puts [format "scan_en %s delay %.1f ps to %s" $kind $delay $pin]
}
report_checks -from [get_ports scan_en] -to [get_pins $worst_setup_pin] -path_delay max -format full -digits 1
report_checks -from [get_ports scan_en] -to [get_pins $worst_hold_pin] -path_delay min -format full -digits 1

finish [expr {$worst_setup >= 0 && $worst_hold >= 0}] [format "scan_en setup %.1f ps and hold %.1f ps at %d SE pins" \
  [expr {$worst_setup * $to_ps}] [expr {$worst_hold * $to_ps}] [expr {[llength $flop_pins] + [llength $gate_pins]}]]

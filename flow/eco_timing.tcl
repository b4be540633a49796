# Timing figures shared by the ECO sessions

proc eco_read_parasitics {spef} {
  if {![file exists $spef]} {
    utl::error FLW 741 "No parasitics at $spef."
  }
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
}

proc eco_worst {side corner} {
  set ends [sta::find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    utl::error FLW 742 "No $side paths at the $corner corner."
  }
  set worst [[lindex $ends 0] slack]
  foreach end $ends {
    set worst [expr {min($worst, [$end slack])}]
  }
  return [expr {$worst * 1e12}]
}

# endpoints under a slack in ps
proc eco_failing {side corner margin} {
  set ends [sta::find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $margin]
  return [llength $ends]
}

# One row a corner: worst setup and hold (ps), endpoints under the setup and hold limits, pins over
# their slew and capacitance limits, and hold endpoints under the flow's own margin. The timer counts
# slew and capacitance violators over both corners at once, so both rows carry the same figure.
proc eco_figures {label hold_limit file} {
  set stream [open $file w]
  foreach corner $::env(CORNERS) {
    set row [list $label $corner \
      [format %.1f [eco_worst max $corner]] [format %.1f [eco_worst min $corner]] \
      [eco_failing max $corner 0] [eco_failing min $corner $hold_limit] \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
      [eco_failing min $corner $::env(HOLD_SLACK_MARGIN)]]
    puts "ECO figures [join $row { }]"
    puts $stream [join $row \t]
  }
  close $stream
}

# Timing figures shared by the ECO sessions

# One mode's constraints on a routed database and its extraction. The liberty files are read first,
# at the top level.
proc eco_load_design {odb spef mode} {
  read_db $odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  eco_read_parasitics $spef

  # The SDC measures port budgets from the built tree, so the parasitics are read first.
  set ::clock_tree_built 1
  read_sdc $::env(DMS_ROOT)/constraints/$mode.sdc
  set_propagated_clock [all_clocks]

  # Shift mode times scan_en to every SE pin, as the scan enable check does, where sign-off holds the
  # scan flops' SE pins at 1.
  if {$mode eq "shift"} {
    unset_case_analysis [eco_scan_flop_pins SE]
  }
}

proc eco_scan_flop_pins {name} {
  return [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == $name"]
}

proc eco_read_parasitics {spef} {
  if {![file exists $spef]} {
    utl::error FLW 741 "No parasitics at $spef."
  }
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
}

# worst slack (ps) of the paths that the search options select, or an empty string without any
proc eco_worst_slack {side corner args} {
  set worst ""
  foreach end [sta::find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc eco_worst {side corner} {
  set worst [eco_worst_slack $side $corner]
  if {$worst eq ""} {
    utl::error FLW 742 "No $side paths at the $corner corner."
  }
  return $worst
}

# The search takes its slack limit in the library's unit (ps) and reports slack in seconds.
proc eco_failing_ends {side corner margin} {
  return [sta::find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $margin]
}

proc eco_failing {side corner margin} {
  return [llength [eco_failing_ends $side $corner $margin]]
}

# register clock pins over a slew limit (ps) at one corner
proc eco_clock_slew_violators {corner limit} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    sta::redirect_string_begin
    report_slews -corner $corner $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
      utl::error FLW 749 "Cannot read the slew of [get_full_name $pin]: $text"
    }
    if {max($rise, $fall) > $limit} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# One row a corner: worst setup and hold (ps), endpoints under the setup and hold margins, pins over
# their slew and capacitance limits, hold endpoints under the flow's own margin, and register clock
# pins over the clock slew limit. The timer counts slew and capacitance violators over all corners at
# once, so every row carries the same figure. Sign-off judges the clock slew at one corner only, and
# the other rows carry a dash there.
proc eco_figures {label file} {
  set stream [open $file w]
  foreach corner $::env(CORNERS) {
    set clock_slew -
    if {$corner eq $::env(ECO_CLOCK_SLEW_CORNER)} {
      set clock_slew [llength [eco_clock_slew_violators $corner $::env(ECO_CLOCK_SLEW_PS)]]
    }
    set row [list $label $corner \
      [format %.1f [eco_worst max $corner]] [format %.1f [eco_worst min $corner]] \
      [eco_failing max $corner $::env(ECO_SETUP_MARGIN)] [eco_failing min $corner $::env(ECO_HOLD_MARGIN)] \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
      [eco_failing min $corner $::env(HOLD_SLACK_MARGIN)] $clock_slew]
    puts "ECO figures [join $row { }]"
    puts $stream [join $row \t]
  }
  close $stream
}

# Violations in the rows that the mode sessions of one stage (before or after) wrote, as text. A
# row that cannot be read stops the stage.
proc eco_violations {stage} {
  set violations {}
  foreach mode {func shift} {
    set stream [open $::env(LOG_DIR)/7_eco_${mode}_${stage}.tsv]
    set rows [split [string trim [read $stream]] \n]
    close $stream
    if {[llength $rows] != [llength $::env(CORNERS)]} {
      utl::error FLW 743 "The $mode session reported [llength $rows] corners, not [llength $::env(CORNERS)]."
    }
    foreach row $rows {
      set fields [split $row \t]
      if {[llength $fields] != 10} {
        utl::error FLW 744 "Cannot read the $mode figures: $row"
      }
      set corner [lindex $fields 1]
      lassign [lrange $fields 4 end] setup_failing hold_failing slew_failing cap_failing flow_hold clock_slew_failing
      set counts [list setup $setup_failing hold $hold_failing slew $slew_failing capacitance $cap_failing]
      if {$corner eq $::env(ECO_CLOCK_SLEW_CORNER)} {
        lappend counts "clock slew" $clock_slew_failing
      } elseif {$clock_slew_failing ne "-"} {
        utl::error FLW 745 "Cannot read the $mode figures: $row"
      }
      foreach {kind count} $counts {
        if {![string is integer -strict $count]} {
          utl::error FLW 745 "Cannot read the $mode figures: $row"
        }
        if {$count > 0} {
          lappend violations "$count $kind in $mode at $corner"
        }
      }
    }
  }
  return $violations
}

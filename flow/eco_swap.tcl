# Threshold-voltage swaps for the ECO stage

# An ASAP7 cell has the same footprint and pins in every threshold flavour, so a swap between LVT
# (_L) and RVT (_R) moves no shape and needs no routing. SLVT is not in the flow's libraries. A swap
# drops the pin access that the full route stored, so the first one of each cell records it.
proc eco_flavour_swap {inst flavour} {
  set master [get_property $inst ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem current] || $current eq $flavour} {
    return 0
  }
  set target [get_lib_cells -quiet */${stem}${flavour}]
  if {[llength $target] == 0} {
    return 0
  }
  set db_inst [sta::sta_to_db_inst $inst]
  if {![dict exists $::eco_swapped [$db_inst getName]]} {
    set points {}
    foreach iterm [$db_inst getITerms] {
      lappend points [[$iterm getMTerm] getName] [$iterm getPrefAccessPoints]
    }
    dict set ::eco_swapped [$db_inst getName] [list [$db_inst getMaster] [$db_inst getPinAccessIdx] $points]
  }
  replace_cell $inst [lindex $target 0]
  return 1
}
set ::eco_swapped {}

# A cell that an earlier round swapped keeps the pin access of the master it was routed with. It is
# recorded as swapped from that master, so that it goes back to it for the route as well. Returns the
# number of such cells.
proc eco_record_earlier_swaps {} {
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    set routed ""
    set points {}
    foreach iterm [$inst getITerms] {
      set terminal_points [$iterm getPrefAccessPoints]
      foreach point $terminal_points {
        set routed [[[$point getMPin] getMTerm] getMaster]
      }
      lappend points [[$iterm getMTerm] getName] $terminal_points
    }
    if {$routed ne "" && $routed ne [$inst getMaster]} {
      dict set ::eco_swapped [$inst getName] [list $routed [$inst getPinAccessIdx] $points]
      incr found
    }
  }
  return $found
}

# The router runs on the stored pin access, so swapped cells go back to their routed masters and
# access points for it, and take their new masters again after it. Cells that repair resized after
# their swap keep their new footprint. Returns the new masters.
proc eco_swaps_undo {resized} {
  set block [ord::get_db_block]
  set current {}
  dict for {name record} $::eco_swapped {
    lassign $record master index points
    set inst [$block findInst $name]
    if {[$inst getMaster] eq $master || $inst in $resized} {
      continue
    }
    dict set current $name [$inst getMaster]
    $inst swapMaster $master
    $inst setPinAccessIdx $index
    foreach {term terminal_points} $points {
      set iterm [$inst findITerm $term]
      foreach point $terminal_points {
        $iterm setAccessPoint [$point getMPin] $point
      }
    }
  }
  return $current
}

proc eco_swaps_redo {current} {
  set block [ord::get_db_block]
  dict for {name master} $current {
    [$block findInst $name] swapMaster $master
  }
}

proc eco_flavour {inst} {
  if {[regexp {_ASAP7_75t_(L|R)$} [get_property $inst ref_name] -> flavour]} {
    return $flavour
  }
  return ""
}

# data path cells of one path end, launch register included and clock gates left out
proc eco_path_cells {end} {
  set cells {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    if {[string match ICG* [get_property $inst ref_name]]} {
      continue
    }
    if {$name ni $cells} {
      lappend cells $name
    }
  }
  return $cells
}

# worst slack of the paths that start at, pass through or end at a cell, 1e30 ps without any
proc eco_cell_slack {side name corner} {
  set inst [get_cells $name]
  set searches [list [list -through [get_pins -of_objects $inst -filter "direction == output"]]]
  if {[regexp {^(SDF|DFF)} [get_property $inst ref_name]]} {
    lappend searches [list -to $inst]
  }
  set worst 1e30
  foreach search $searches {
    set slack [eco_worst_slack $side $corner {*}$search]
    if {$slack ne ""} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Setup: every RVT cell on a failing path becomes LVT, unless that takes the hold slack through
# it under the guard at any corner. The clock network is left alone.
proc eco_swap_setup {setup_corner hold_corners setup_margin hold_guard} {
  set swapped 0
  for {set pass 1} {$pass <= 6} {incr pass} {
    set ends [eco_failing_ends max $setup_corner $setup_margin]
    if {[llength $ends] == 0} {
      break
    }
    # Path ends go stale once the timer runs again, so their cells are read first.
    set candidates {}
    foreach end $ends {
      foreach name [eco_path_cells $end] {
        if {$name ni $candidates && [eco_flavour [get_cells $name]] eq "R"} {
          lappend candidates $name
        }
      }
    }
    set endpoints [llength $ends]
    set changed 0
    foreach name $candidates {
      set hold_slack 1e30
      foreach corner $hold_corners {
        set hold_slack [expr {min($hold_slack, [eco_cell_slack min $name $corner])}]
      }
      if {$hold_slack < $hold_guard} {
        continue
      }
      incr changed [eco_flavour_swap [get_cells $name] L]
    }
    puts "ECO setup swaps, pass $pass: $endpoints endpoints under $setup_margin ps, $changed cells to LVT"
    incr swapped $changed
    if {$changed == 0} {
      break
    }
  }
  return $swapped
}

# Hold: on each failing path the LVT cell with the most setup slack becomes RVT, while that slack
# stays over the guard. A swap that does not raise the endpoint's hold slack is undone.
proc eco_swap_hold {corners hold_margin setup_corner setup_guard} {
  set swapped 0
  set tried {}
  for {set round 1} {$round <= 200} {incr round} {
    set end ""
    foreach corner $corners {
      set ends [eco_failing_ends min $corner $hold_margin]
      if {[llength $ends] > 0} {
        set end [lindex $ends 0]
        set end_corner $corner
        break
      }
    }
    if {$end eq ""} {
      break
    }
    set endpoint [get_property $end endpoint]
    set before [expr {[$end slack] * 1e12}]
    set cells [eco_path_cells $end]
    set best ""
    set best_slack $setup_guard
    foreach name $cells {
      if {[eco_flavour [get_cells $name]] ne "L" || $name in $tried} {
        continue
      }
      set slack [eco_cell_slack max $name $setup_corner]
      if {$slack > $best_slack} {
        set best $name
        set best_slack $slack
      }
    }
    if {$best eq ""} {
      puts "ECO hold swaps: no cell left on the path to [get_full_name $endpoint] at $end_corner ([format %.1f $before] ps)"
      break
    }
    lappend tried $best
    eco_flavour_swap [get_cells $best] R
    set after [eco_worst_slack min $end_corner -to $endpoint]
    set setup_after [eco_cell_slack max $best $setup_corner]
    if {$after <= $before || $setup_after < 0} {
      eco_flavour_swap [get_cells $best] L
      puts "ECO hold swap undone: $best (hold [format %.1f $before] to [format %.1f $after] ps, setup [format %.1f $setup_after] ps)"
      continue
    }
    incr swapped
    puts "ECO hold swap: $best to RVT, [get_full_name $endpoint] at $end_corner [format %.1f $before] to [format %.1f $after] ps"
  }
  return $swapped
}

proc eco_slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

# drivers of the pins over their slew limit
proc eco_slew_drivers {} {
  set drivers {}
  foreach name [eco_slew_violators] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach driver_pin $driver {
      set driver_name [get_full_name [get_cells -of_objects $driver_pin]]
      if {$driver_name ni $drivers} {
        lappend drivers $driver_name
      }
    }
  }
  return $drivers
}

# Slew: the driver of each pin over its limit becomes LVT.
proc eco_swap_slew {} {
  set swapped 0
  foreach name [eco_slew_drivers] {
    incr swapped [eco_flavour_swap [get_cells $name] L]
  }
  return $swapped
}

# repair_design leaves nets that case analysis holds constant, such as the scan_en tree in both
# modes. A buffer that still drives a slew violation after it takes the next drive strength with a
# placed twin. Returns the number of buffers resized.
proc eco_upsize_slew {} {
  set resized 0
  foreach name [eco_slew_drivers] {
    set inst [get_cells $name]
    if {![regexp {^BUFx(\d+)f?_ASAP7_75t_(L|R)$} [get_property $inst ref_name] -> size flavour]} {
      continue
    }
    foreach bigger {3 4 5 6 8 10 12 16 24} {
      set target ""
      foreach candidate [list BUFx${bigger}_ASAP7_75t_$flavour BUFx${bigger}f_ASAP7_75t_$flavour] {
        if {$bigger > $size && [dict exists $::eco_twinned $candidate]} {
          set target [get_lib_cells -quiet */$candidate]
          break
        }
      }
      if {[llength $target] > 0} {
        replace_cell $inst [lindex $target 0]
        puts "ECO slew driver $name resized to [get_name [lindex $target 0]]"
        incr resized
        break
      }
    }
  }
  return $resized
}

# Clock slew: a register clock pin over the limit hangs on a long net. It is moved to the output of
# the nearest buffer that the same net drives, one level further down the same branch, and the two
# nets are routed again. Returns the nets to reroute.
proc eco_move_clock_pins {pins} {
  set touched {}
  foreach name $pins {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {![$load isInputSignal] || ![string match BUF* [$master getName]]} {
        continue
      }
      set output [[$load getInst] findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lassign [$load getAvgXY] found load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $output
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      utl::warn FLW 750 "No buffer on the net of $name to move it to."
      continue
    }
    set target [$nearest getNet]
    puts "ECO clock pin $name moved from [$net getName] to [$target getName],\
      [format %.1f [expr {$nearest_distance / 1000.0}]] um away"
    $iterm disconnect
    $iterm connect $target
    foreach moved [list $net $target] {
      if {$moved ni $touched} {
        lappend touched $moved
      }
    }
  }
  return $touched
}

# A new cell takes the stored pin access of a placed twin: the same master and orientation at the
# same offset to the 108 nm pattern that the M1 and site pitches share. The router then runs without
# its own pin access step, which on a routed block treats the existing wires as blockages and leaves
# some untouched pins without an access point (DRT-1231).
proc eco_access_pattern {inst} {
  return "[$inst getOrient] [expr {[lindex [$inst getLocation] 0] % 108}]"
}

proc eco_copy_pin_access {inst} {
  set master [$inst getMaster]
  set pattern [eco_access_pattern $inst]
  foreach twin [[ord::get_db_block] getInsts] {
    if {$twin eq $inst || [$twin getMaster] ne $master || [$twin getPinAccessIdx] < 0
        || [eco_access_pattern $twin] ne $pattern} {
      continue
    }
    $inst setPinAccessIdx [$twin getPinAccessIdx]
    foreach iterm [$inst getITerms] {
      foreach point [[$twin findITerm [[$iterm getMTerm] getName]] getPrefAccessPoints] {
        $iterm setAccessPoint [$point getMPin] $point
      }
    }
    return 1
  }
  return 0
}

# On these rows a placed cell falls into one of four pin access patterns, by orientation and by its
# offset to the 108 nm pattern. Repair may only use masters that the full route left placed in all
# four, so that every new cell finds a twin whatever place legalisation gives it.
proc eco_use_twinned_masters {} {
  set patterns {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPinAccessIdx] >= 0} {
      dict set patterns [[$inst getMaster] getName] [eco_access_pattern $inst] 1
    }
  }
  set barred 0
  set ::eco_twinned {}
  foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    if {![dict exists $patterns $name] || [dict size [dict get $patterns $name]] < 4} {
      set_dont_use $cell
      incr barred
    } else {
      dict set ::eco_twinned $name 1
    }
  }
  return $barred
}

# Hold at the scan flops' SE pins. repair_timing times the scan_en tree's nets on its own estimates,
# which showed misses of the routed extraction as met, and a buffer that it puts ahead of some loads
# of a net speeds up the other loads (runs/18_cut_frame_pacing.rst). The nets that drive an SE pin
# under the hold margin at any corner are found on the extraction, before any change.
proc eco_scan_enable_hold_nets {corners margin} {
  set se [dict create]
  foreach pin [eco_scan_flop_pins SE] {
    dict set se [get_full_name $pin] 1
  }
  set nets [dict create]
  foreach corner $corners {
    foreach end [eco_failing_ends min $corner $margin] {
      set pin [get_property $end endpoint]
      if {[dict exists $se [get_full_name $pin]]} {
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
  }
  return [dict keys $nets]
}

# Each such net gets a buffer of its driver's cell right after the driver, so that every load of the
# net is delayed and none is sped up. Returns the number of buffers inserted.
proc eco_buffer_scan_enable_nets {names round} {
  set inserted 0
  foreach name $names {
    set net [get_nets $name]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      utl::error FLW 762 "The SE net $name has no single driving cell pin."
    }
    set driver [get_cells -of_objects $drivers]
    set cell [get_property $driver ref_name]
    if {![regexp {^BUFx(\d+)f?_ASAP7_75t_(L|R)$} $cell -> size flavour]} {
      utl::error FLW 763 "The SE net $name is driven by $cell, not a buffer."
    }
    # a cell with a placed twin in every pin access pattern, the driver's own or the next size up
    foreach bigger {2 3 4 5 6 8 10 12 16 24} {
      if {![dict exists $::eco_twinned $cell] && $bigger >= $size} {
        foreach candidate [list BUFx${bigger}_ASAP7_75t_$flavour BUFx${bigger}f_ASAP7_75t_$flavour] {
          if {[dict exists $::eco_twinned $candidate]} {
            set cell $candidate
            break
          }
        }
      }
    }
    if {![dict exists $::eco_twinned $cell]} {
      utl::error FLW 764 "No buffer with a placed twin in every pin access pattern for the SE net $name."
    }
    insert_buffer -buffer_cell $cell -net $net -buffer_name eco_se_hold_${round}_$inserted \
      -net_name eco_se_hold_net_${round}_$inserted
    puts "ECO scan enable hold: a $cell after [get_full_name $driver] on $name"
    incr inserted
  }
  return $inserted
}

# Liberty model, port constraints and port-register clock arrivals of one mode at one corner

proc stop {text} {
  puts "ERROR $text"
  exit 1
}

foreach name {HANDOFF_ODB HANDOFF_LIBS HANDOFF_SPEF HANDOFF_SDC HANDOFF_MODE HANDOFF_CORNER HANDOFF_OUT HANDOFF_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach file [list $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC) {*}$::env(HANDOFF_LIBS)] {
  if {![file isfile $file]} {
    stop "$file is missing"
  }
}
set view_name biebrza_dms_$::env(HANDOFF_MODE)_$::env(HANDOFF_CORNER)
set view $::env(HANDOFF_OUT)/$view_name
set work $::env(HANDOFF_WORK)/$view_name

# design at one corner
suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Every view is written with ideal edges at the ports. A driving cell on the clock port would be counted
# into every arc, and the top level times its own drivers against the model's pin capacitances.
set sdc_file [open $::env(HANDOFF_SDC)]
set sdc [read $sdc_file]
close $sdc_file
regsub -all -line {^\s*set_driving_cell\M.*$} $sdc {} undriven
set undriven_file [open $work.undriven.sdc w]
puts $undriven_file $undriven
close $undriven_file

# The SDC's mean-arrival helper takes its reference pins only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $work.undriven.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name $view_name -cell_name biebrza_dms $work.model.lib

# Port budgets count from the clock at a register near the mean arrival. The top level has no such pin,
# so each delay gets that pin's arrival, at this corner, added to it.
write_sdc -no_timestamp $work.written.sdc
set written_file [open $work.written.sdc]
set written [read $written_file]
close $written_file
file delete $work.written.sdc
set port_sdc "# Constraints of mode $::env(HANDOFF_MODE) at $::env(HANDOFF_CORNER) on the ports of biebrza_dms, written by scripts/handoff_timing.tcl\n"
append port_sdc "# Delays count from an ideal clock edge at the block's clock ports, and the top level times its own drivers.\n"
append port_sdc "# The Liberty arcs hold the block's derates, late in $view_name.lib and early in ${view_name}_min.lib.\n"
set converted 0
set internal 0
foreach line [split $written \n] {
  if {[regexp {^(#|current_design|set_timing_derate)} $line] || $line eq ""} {
    continue
  }

  # Case analysis on the block's own pins (the scan flops' SE in shift mode) is already in the model.
  if {[regexp {^set_case_analysis \S+ \[get_pins } $line]} {
    incr internal
    continue
  }
  if {[regexp {^(set_(?:in|out)put_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command delay options pin rest]} {
    set side [expr {[string match "* -min*" " $options"] ? "min" : "max"}]
    set arrival [get_property [get_pins $pin] arrival_${side}_rise]
    if {$arrival eq ""} {
      stop "no clock arrival at $pin"
    }
    set delay [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    set line [format "%s %.4f %s %s" $command $delay $options $rest]
    incr converted
  } elseif {[string match *-reference_pin* $line] || [string match {*get_pins*} $line]} {
    stop "cannot put on the ports: $line"
  }
  append port_sdc $line\n
}
if {$converted == 0} {
  stop "no port delay against a reference pin in $::env(HANDOFF_SDC)"
}
set port_file [open $view.sdc w]
puts -nonewline $port_file $port_sdc
close $port_file
puts "$converted port delays put on the clock ports in $view.sdc, $internal case analyses on inner pins left in the model"

# write_timing_model leaves the derates out, so handoff_liberty.py puts the arcs right from the
# block's own port timing: slacks and input delays at the inputs, arrivals at the outputs, and the
# clocks' periods and uncertainties.
proc port_arrival {pin edge side} {
  set found ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set time [sta::time_sta_ui [[$paths next] arrival]]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
    $paths finish
  }
  return [expr {$found eq "" ? "none" : $found}]
}

set pattern {^set_input_delay (\S+) .*-(min|max) .*\[get_ports \{([^\}]+)\}\]$}
set delays [dict create]
foreach {line delay side port} [regexp -all -inline -line $pattern $port_sdc] {
  dict set delays $port $side $delay
}
set port_file [open $work.ports w]
foreach {line clock period} [regexp -all -inline -line {^create_clock -name (\S+) -period (\S+)} $port_sdc] {
  puts $port_file "clock $clock period $period"
}
foreach {line side value clock} [regexp -all -inline -line {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $port_sdc] {
  puts $port_file "clock $clock $side $value"
}
foreach {line load port} [regexp -all -inline -line {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} $port_sdc] {
  puts $port_file "port $port load $load"
}
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  set input [expr {[get_property $port direction] eq "input"}]
  if {$name in $clock_ports || [sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  foreach side {max min} {
    if {$input} {
      puts $port_file "port $name delay_$side [expr {[dict exists $delays $name $side] ? [dict get $delays $name $side] : "none"}]"
    }
    foreach edge {rise fall} {
      if {$input} {
        set slack [get_property $pin slack_${side}_$edge]
        puts $port_file "port $name slack_${side}_$edge [expr {$slack eq "" || abs($slack) > 1e20 ? "none" : $slack}]"
      } else {
        puts $port_file "port $name arrival_${side}_$edge [port_arrival $pin $edge $side]"
      }
    }
  }
}
close $port_file

# Clock arrivals at the flops behind the stream and bus ports, from an ideal edge at the clock port
set flops [dict create]
foreach clock {pix_clk fab_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      dict set flops [get_full_name $cell] [list $clock $pin]
    }
  }
}
set inputs [get_ports -filter "direction == input" {raw_* rgb_* stat_*}]
set outputs [get_ports -filter "direction == output" {raw_* rgb_* stat_*}]
set port_cells {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  lappend port_cells [get_cells -of_objects [get_property $end endpoint]]
}
foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1000 \
  -unique_paths_to_endpoint] {
  lappend port_cells [get_cells -of_objects [get_property $end startpoint]]
}
set arrivals [dict create]
foreach cell $port_cells {
  set name [get_full_name $cell]
  if {![dict exists $flops $name] || [dict exists $arrivals $name]} {
    continue
  }
  lassign [dict get $flops $name] clock pin
  dict set arrivals $name [list $clock [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
set clock_file [open $work.clocks w]
puts $clock_file "clock registers mean_ps earliest_ps latest_ps earliest_register latest_register"
foreach clock {pix_clk fab_clk} {
  set rows [lmap {name row} $arrivals { if {[lindex $row 0] ne $clock} continue; list $name {*}[lrange $row 1 2] }]
  if {[llength $rows] == 0} {
    stop "no flop of $clock on a stream or bus port"
  }
  set middles [lmap row $rows { expr {([lindex $row 1] + [lindex $row 2]) / 2.0} }]
  set earliest [lindex [lsort -real -index 1 $rows] 0]
  set latest [lindex [lsort -real -index 2 $rows] end]
  puts $clock_file [format "%s %d %.1f %.1f %.1f %s %s" $clock [llength $rows] \
    [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] [lindex $earliest 1] [lindex $latest 2] \
    [lindex $earliest 0] [lindex $latest 0]]
}
close $clock_file
puts "port-register arrivals in $work.clocks"

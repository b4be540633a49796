# Clock insertion delay and skew of biebrza_dms at the register clock pins, after the clock tree

proc finish {passed text} {
  puts [expr {$passed ? "PASS $text" : "FAIL $text"}]
  puts [expr {$passed ? "check_clock_tree: PASS" : "check_clock_tree: FAIL"}]
  exit [expr {$passed ? 0 : 1}]
}

foreach name {CHECK_DB CHECK_SDC CHECK_LIBS CLOCK_LATENCY_MAX_NS CLOCK_SKEW_MAX_NS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    finish 0 "$name is not set"
  }
}
foreach file [list $::env(CHECK_DB) $::env(CHECK_SDC) {*}$::env(CHECK_LIBS)] {
  if {![file isfile $file]} {
    finish 0 "$file is missing"
  }
}
source [file join [file dirname [file normalize [info script]]] clock_network.tcl]

set clocks {pix_clk fab_clk}
set latency_limit $::env(CLOCK_LATENCY_MAX_NS)
set skew_limit $::env(CLOCK_SKEW_MAX_NS)

if {[catch {read_db $::env(CHECK_DB)} message]} {
  finish 0 "cannot read $::env(CHECK_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  finish 0 "no block in $::env(CHECK_DB)"
}

# Tree: the port must drive buffers alone, and the network must hold some. Clock gates
# pass the walk on to their gated nets.
set no_tree {}
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    finish 0 "$clock: no such port or net"
  }
  set repeaters 0
  set direct 0
  foreach load [clock_network_loads [$port getNet]] {
    lassign $load iterm net
    if {[clock_repeater [[[$iterm getInst] getMaster] getName]]} {
      incr repeaters
    } elseif {$net eq [$port getNet]} {
      incr direct
    }
  }
  puts "$clock: $repeaters buffers and inverters in the network, $direct sinks on the port's own net"
  if {$repeaters == 0 || $direct > 0} {
    lappend no_tree $clock
  }
}
if {[llength $no_tree] > 0} {
  finish 0 "no clock tree for [join $no_tree { and }] in $::env(CHECK_DB)"
}

# timing at the corner of the given Liberty files
set setup_error [catch {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "SPEF $::env(CHECK_SPEF)"
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
} message]
if {$setup_error} {
  finish 0 "timing setup failed: $message"
}

# SRAMs take their clock ahead of the registers on purpose, so their pins are shown, not judged.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set to_ns [expr {[sta::unit_scale time] * 1e9}]

# earliest and latest arrival (ns) over the flop clock pins of one clock
proc clock_spread {clock macro_masters to_ns} {
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    finish 0 "$clock reaches no register clock pin"
  }
  set earliest ""
  set latest ""
  set flops 0
  set macro_arrivals {}
  foreach pin $pins {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      lappend macro_arrivals [format %.3f [expr {[get_property $pin arrival_max_rise] * $to_ns}]]
      continue
    }
    incr flops
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      finish 0 "$clock: no arrival at [get_full_name $pin]"
    }
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
      set earliest_pin [get_full_name $pin]
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
  }
  return [list $flops [expr {$earliest * $to_ns}] $earliest_pin [expr {$latest * $to_ns}] $latest_pin $macro_arrivals]
}

foreach clock $clocks {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    finish 0 "$clock is not a clock of $::env(CHECK_SDC)"
  }
}

# The limits are on nominal arrivals. The SDC's OCV derates widen the spread by 5% of each
# insertion delay on either side, and the timing checks apply them on top, so they are shown only.
set derated {}
foreach clock $clocks {
  lassign [clock_spread $clock $macro_masters $to_ns] flops earliest earliest_pin latest latest_pin
  dict set derated $clock [format "%.3f to %.3f ns (%.3f)" $earliest $latest [expr {$latest - $earliest}]]
}
unset_timing_derate

set failures {}
puts [format "%-8s %8s %12s %12s %10s" clock sinks "min (ns)" "max (ns)" "skew (ns)"]
foreach clock $clocks {
  lassign [clock_spread $clock $macro_masters $to_ns] flops earliest earliest_pin latest latest_pin macro_arrivals
  set skew [expr {$latest - $earliest}]
  puts [format "%-8s %8d %12.3f %12.3f %10.3f" $clock $flops $earliest $latest $skew]
  puts "  earliest $earliest_pin, latest $latest_pin"
  puts "  with the SDC's OCV derates, not judged: [dict get $derated $clock]"
  if {[llength $macro_arrivals] > 0} {
    puts "  SRAM clock pins, not judged: latest arrivals [join [lsort -real $macro_arrivals] {, }] ns"
  }
  if {$latest > $latency_limit} {
    lappend failures [format "%s insertion delay %.3f ns over %.3f ns" $clock $latest $latency_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.3f ns over %.3f ns" $clock $skew $skew_limit]
  }
}
puts "Nominal arrivals of rising edges at every flop clock pin, with propagated clocks and the $parasitics."
puts "Not checked: SRAM clock pins, clock slew, skew between launch and capture pairs (report_clock_skew)."
foreach failure [lrange $failures 0 end-1] {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  finish 0 [lindex $failures end]
}
finish 1 [format "insertion delay at most %.3f ns and skew at most %.3f ns for %s" $latency_limit $skew_limit [join $clocks { and }]]

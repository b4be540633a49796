# After the tree: SRAM clocks on the register tree, port registers near the mean arrival, port
# budgets from the built tree, then repair

orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

set ::clock_tree_built 1
source $::env(DMS_FLOW_SDC)
estimate_parasitics -placement
sta::worst_slack_cmd max

# Mean of the early and late rising arrival of pix_clk at a pin, in ps at the slow corner.
proc clock_arrival_ps {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times pix_clk]} {
    return ""
  }
  set corners [dict get $times pix_clk]
  set corner [expr {[dict exists $corners slow] ? "slow" : [lindex [dict keys $corners] 0]}]
  return [expr {[dict get $corners $corner] * 1e12}]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets of the free-running pix_clk tree: buffers only, below no clock gate or inverter, since the
# SRAM takes the free, upright clock.
proc free_tree_nets {} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm pix_clk] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && $next ne ""} {
        lappend found $next
        lappend nets $next
      }
    }
  }
  return $found
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The tree net whose arrival, plus the delay through the new clock cell and its wires, comes
# nearest the target; a tap far from the point (x y, database units) costs 0.3 ps a micron.
proc choose_tap {target delay point} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $point pin_x pin_y
  set best ""
  set best_cost 1e9
  foreach net $::dms_tree_nets {
    set driver [output_iterm $net]
    set arrival [clock_arrival_ps [sta_pin $driver]]
    if {$arrival eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {abs($arrival + $delay - $target) + 0.3 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $arrival $distance]
    }
  }
  return $best
}

set block [ord::get_db_block]
set lead_ps 50.0
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set ::dms_tree_nets [free_tree_nets]

# SRAMs whose clock pins the tree step left open
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst findITerm clk] getNet] eq "NULL"} {
    lappend srams $inst
  }
}
utl::info FLW 733 "[llength $srams] SRAM clocks to hang on [llength $::dms_tree_nets] nets of the pix_clk tree"

# The target is the mean arrival at the window unit's own registers, less the lead.
set index 0
set hung {}
foreach sram $srams {
  set sram_name [$sram getName]
  set window [regsub {\.g_sram\.u_sram\.u_macro$} $sram_name {}]
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[string first "$window." [$inst getName]] != 0 || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || $clock_iterm eq ""} {
      continue
    }
    set arrival [clock_arrival_ps [sta_pin $clock_iterm]]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    utl::error FLW 731 "no clocked registers found in $window"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set target [expr {$mean - $lead_ps}]

  set sram_iterm [$sram findITerm clk]
  set tap [choose_tap $target 40.0 [pin_center $sram_iterm]]
  if {$tap eq ""} {
    utl::error FLW 732 "no pix_clk tree net to hang $sram_name on"
  }
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set sram_net [odb::dbNet_create $block "sram_clock_$index"]
  $sram_net setSigType CLOCK
  $buffer setLocation {*}[pin_center $sram_iterm]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $tap 0]
  [$buffer findITerm Y] connect $sram_net
  $sram_iterm connect $sram_net
  lappend hung [list $sram $buffer $mean $target]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max

# A second choice of tap, with the delay through each SRAM's buffer and wires now measured
foreach entry $hung {
  lassign $entry sram buffer mean target
  set tap_net [[$buffer findITerm A] getNet]
  set delay [expr {[clock_arrival_ps [sta_pin [$sram findITerm clk]]] - [clock_arrival_ps [sta_pin [output_iterm $tap_net]]]}]
  set tap [choose_tap $target $delay [pin_center [$sram findITerm clk]]]
  if {[lindex $tap 0] ne $tap_net} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $tap 0]
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max

# the lead that each SRAM clock got
puts "SRAM clock lead over the window registers' mean arrival, pix_clk at the slow corner (ps):"
foreach entry $hung {
  lassign $entry sram buffer mean target
  set tap_net [[$buffer findITerm A] getNet]
  set arrival [clock_arrival_ps [sta_pin [$sram findITerm clk]]]
  puts [format "  %-52s registers %6.1f  sram %6.1f  lead %5.1f  tap %s" \
    [$sram getName] $mean $arrival [expr {$mean - $arrival}] [$tap_net getName]]
}

# Port registers. Sign-off holds the registers on port paths within 5% of the period (50 ps) of
# the clock's mean arrival, at every corner. Those of pix_clk that stray more than 25 ps from it
# here, at the slow corner, leave their leaf for a new clock cell tapped from the free tree where it
# brings them to the mean: a buffer where the leaf hangs on the free tree, or a copy of the clock
# gate, with the same enables, where it hangs below one. The run full-f1 had them up to 62 ps out.
set port_window_ps 25.0
set mean_ps [mean_clock_arrival pix_clk slow]

# Clock pins of the flops that a pixel-domain port reaches, or that reach one. scan_pix_in is left
# out: it meets only scan inputs, which the functional mode holds off.
proc port_register_clock_pins {} {
  set block [ord::get_db_block]
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[string match raw_* $name] || [string match rgb_* $name] || $name eq "pix_rst_n"} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[string match raw_* $name] || [string match rgb_* $name] || [string match scan_pix_out* $name]} {
      lappend outputs $port
    }
  }
  set found [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                      [get_fanin -to $outputs -startpoints_only -flat]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      dict set found [$inst getName] [$inst findITerm CLK]
    }
  }
  return [dict values $found]
}

# The clock gate that a leaf net hangs below, "free" for the free tree, or "" through an inverter
proc gate_above {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return free
    }
    set driver [output_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [pin_center $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $iterms]
  return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}

proc mean_arrival_ps {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival_ps [sta_pin $iterm]]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

set port_pins [port_register_clock_pins]
if {[llength $port_pins] > 2000} {
  utl::error FLW 737 "[llength $port_pins] port registers found; a port's fan-out has reached the core"
}
set strays [dict create]
set worst 0.0
foreach iterm $port_pins {
  set arrival [clock_arrival_ps [sta_pin $iterm]]
  if {$arrival eq ""} {
    continue
  }
  set worst [expr {max($worst, abs($arrival - $mean_ps))}]
  if {abs($arrival - $mean_ps) > $port_window_ps} {
    dict lappend strays [[$iterm getNet] getName] $iterm
  }
}
utl::info FLW 734 [format "%d pix_clk port registers, mean arrival %.1f ps, worst %.1f ps from it, %d leaves to rebalance" \
  [llength $port_pins] $mean_ps $worst [dict size $strays]]

set index 0
set moved {}
dict for {net_name sinks} $strays {
  set gate [gate_above [$block findNet $net_name]]
  if {$gate eq ""} {
    utl::warn FLW 735 "[llength $sinks] port registers on $net_name hang below an inverter and stay"
    continue
  }
  set clock_net [odb::dbNet_create $block "port_clock_$index"]
  $clock_net setSigType CLOCK
  if {$gate eq "free"} {
    set cell [odb::dbInst_create $block $buffer_master "port_clock_buffer_$index"]
    set input [$cell findITerm A]
    [$cell findITerm Y] connect $clock_net
    set delay 30.0
  } else {
    set cell [odb::dbInst_create $block [$gate getMaster] "port_clock_gate_$index"]
    foreach iterm [$gate getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin ne "CLK" && [$iterm getNet] ne "NULL"} {
        [$cell findITerm $pin] connect [$iterm getNet]
      }
    }
    set input [$cell findITerm CLK]
    [$cell findITerm GCLK] connect $clock_net
    set delay 45.0
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $clock_net
  }
  set point [centroid $sinks]
  $cell setLocation {*}$point
  $cell setPlacementStatus PLACED
  set tap [choose_tap $mean_ps $delay $point]
  $input connect [lindex $tap 0]
  lappend moved [list $cell $input $sinks]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max

# A second choice of tap, with each new cell's delay now measured
foreach entry $moved {
  lassign $entry cell input sinks
  set tap_net [$input getNet]
  set delay [expr {[mean_arrival_ps $sinks] - [clock_arrival_ps [sta_pin [output_iterm $tap_net]]]}]
  set tap [choose_tap $mean_ps $delay [centroid $sinks]]
  if {[lindex $tap 0] ne $tap_net} {
    $input disconnect
    $input connect [lindex $tap 0]
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max

set mean_ps [mean_clock_arrival pix_clk slow]
set worst 0.0
set worst_name ""
foreach iterm $port_pins {
  set arrival [clock_arrival_ps [sta_pin $iterm]]
  if {$arrival ne "" && abs($arrival - $mean_ps) > $worst} {
    set worst [expr {abs($arrival - $mean_ps)}]
    set worst_name [[$iterm getInst] getName]
  }
}
# The port budgets count from the mean arrival, which the moves shift a little.
source $::env(DMS_FLOW_SDC)
estimate_parasitics -placement
utl::info FLW 736 [format "After %d moves: mean arrival %.1f ps, worst port register %.1f ps from it (%s)" \
  [llength $moved] $mean_ps $worst $worst_name]

report_clock_skew
report_wns
report_tns

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

# After the tree: registers off trunk nets, gated branches balanced, SRAM clocks on the register tree, port budgets, then repair

orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

source $::env(DMS_ROOT)/flow/netlist.tcl

# Nearest point to x y (database units) outside every macro, with a halo, and inside the core
proc free_point {x y boxes core} {
  set candidates [list [list $x $y]]
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      lappend candidates [list $x_min $y] [list $x_max $y] [list $x $y_min] [list $x $y_max]
    }
  }
  set best ""
  foreach point $candidates {
    lassign $point point_x point_y
    if {$point_x < [$core xMin] || $point_x > [$core xMax] || $point_y < [$core yMin] || $point_y > [$core yMax]} {
      continue
    }
    set blocked 0
    foreach box $boxes {
      lassign $box x_min y_min x_max y_max
      if {$point_x > $x_min && $point_x < $x_max && $point_y > $y_min && $point_y < $y_max} {
        set blocked 1
      }
    }
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    if {!$blocked && ($best eq "" || $distance < $best_distance)} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Branch buffers beside their loads. The builder puts a branch point that falls on a macro at the
# macro's edge, and in the first build with the raw slice ten leaf buffers in the channel between
# the raw store and u_cand_h hung on a BUFx24 at the east edge of u_cand_v, 120 um away: 161 ps of
# clock slew at TT on the leaf inputs and 9,162 hold misses after the tree. Each builder buffer
# whose loads' centre lies over 20 um away moves to the free point nearest that centre, deepest
# level first, so that a parent follows its moved children.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {2 * $dbu}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set core [$block getCoreArea]
set relocated 0
set worst_before 0
set worst_after 0
foreach port {pix_clk fab_clk} {
  foreach entry [lreverse [net_tree [[$block findBTerm $port] getNet] {^(BUF|ICG)}]] {
    set net [lindex $entry 0]
    set driver [net_driver $net]
    if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]] } {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr sum_x $load_x
        incr sum_y $load_y
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set buffer [$driver getInst]
    lassign [$buffer getLocation] x y
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set distance [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($dbu)}]
    if {$distance <= 20} {
      continue
    }
    set point [free_point $centre_x $centre_y $macro_boxes $core]
    if {$point eq ""} {
      continue
    }
    lassign $point new_x new_y
    set after [expr {(abs($centre_x - $new_x) + abs($centre_y - $new_y)) / double($dbu)}]
    if {$after >= $distance} {
      continue
    }
    $buffer setLocation $new_x $new_y
    set worst_before [expr {max($worst_before, $distance)}]
    set worst_after [expr {max($worst_after, $after)}]
    incr relocated
  }
}
detailed_placement
utl::info FLW 757 [format "%d clock buffers moved toward their loads, centre up to %.1f um away before and %.1f um after" \
  $relocated $worst_before $worst_after]

# Clock pins of registers and SRAMs among the loads of a clock net
proc register_pins {loads} {
  set pins {}
  foreach load $loads {
    if {![string match *dbBTerm* $load] && ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[[$load getInst] getMaster] getName]]} {
      lappend pins $load
    }
  }
  return $pins
}

# Register clock pins on nets that also drive clock buffers, inverters or gates, as {pin net}. The
# builder's dummy loads, buffers that drive nothing, do not make a net a trunk.
proc trunk_register_pins {} {
  set found {}
  foreach port {pix_clk fab_clk} {
    foreach entry [net_tree [[[ord::get_db_block] findBTerm $port] getNet] {^(BUF|INV|CKINV|HB|ICG)}] {
      lassign $entry net loads below
      set trunk 0
      foreach next $below {
        if {[llength [$next getITerms]] > 1} {
          set trunk 1
        }
      }
      if {$trunk} {
        foreach pin [register_pins $loads] {
          lappend found [list $pin $net]
        }
      }
    }
  }
  return $found
}

# Registers on trunk nets. The builder can leave a register out of its sink clusters and wire it
# straight to the trunk above the leaf buffers, even beside other registers of its branch. In run
# full-f3 two such registers, 46 and 52 um from their trunk's BUFx24, read 69 to 102 ps of clock
# slew at TT. Each gets a leaf buffer beside it, shared by registers of the same trunk within 10 um.
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set leaves {}
set moved 0
foreach entry [trunk_register_pins] {
  lassign $entry pin trunk
  set register [$pin getInst]
  lassign [$register getLocation] x y
  set leaf_net ""
  foreach leaf $leaves {
    lassign $leaf leaf_trunk buffer
    lassign [$buffer getLocation] leaf_x leaf_y
    if {$leaf_trunk eq $trunk && abs($leaf_x - $x) + abs($leaf_y - $y) <= 10 * $dbu} {
      set leaf_net [[$buffer findITerm Y] getNet]
    }
  }
  if {$leaf_net eq ""} {
    set name "clock_leaf_[llength $leaves]"
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set leaf_net [odb::dbNet_create $block "${name}_net"]
    $leaf_net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $leaf_net
    lappend leaves [list $trunk $buffer]
  }
  set distance ""
  set driver [net_driver $trunk]
  if {$driver ne ""} {
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [format ", %.1f um from its driver" [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]]
  }
  puts "  [$register getName] on [$trunk getName]$distance, now on [$leaf_net getName]"
  $pin disconnect
  $pin connect $leaf_net
  incr moved
}
utl::info FLW 739 "$moved register clock pins moved off trunk nets onto [llength $leaves] new leaf buffers"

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

# Nets of the free-running pix_clk tree: buffers only, below no clock gate or inverter, since the
# SRAM takes the free, upright clock.
proc free_tree_nets {} {
  return [lmap entry [lrange [net_tree [[[ord::get_db_block] findBTerm pix_clk] getNet]] 1 end] {lindex $entry 0}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Arrival and place of the driver of every tap net, measured once for each round of choices. Nets
# that clock registers are left out, so that an SRAM's buffer never turns a leaf net into a trunk.
proc measure_taps {} {
  set ::dms_taps {}
  foreach net $::dms_tree_nets {
    set loads [lmap iterm [$net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
    if {[llength [register_pins $loads]] > 0} {
      continue
    }
    set driver [net_driver $net]
    set arrival [clock_arrival_ps [sta_pin $driver]]
    if {$arrival ne ""} {
      lappend ::dms_taps [list $net $arrival {*}[[$driver getInst] getLocation]]
    }
  }
}

# The tap net whose arrival, plus the delay through the new clock load and its wires, comes
# nearest the target; a tap far from the point (x y, database units) costs 0.3 ps a micron.
proc choose_tap {target delay point} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $point pin_x pin_y
  set best ""
  set best_cost 1e9
  foreach tap $::dms_taps {
    lassign $tap net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set cost [expr {abs($arrival + $delay - $target) + 0.3 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $arrival $distance]
    }
  }
  return $best
}

# Flop clock pins below a net, through buffers
proc sinks_below {net} {
  set found {}
  foreach entry [net_tree $net] {
    foreach pin [register_pins [lindex $entry 1]] {
      if {![[[$pin getInst] getMaster] isBlock] && [[$pin getMTerm] getName] eq "CLK"} {
        lappend found $pin
      }
    }
  }
  return $found
}

proc mean_arrival_ps {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [clock_arrival_ps [sta_pin $iterm]]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

set ::dms_tree_nets [free_tree_nets]

# Clock gates on the free tree's mean. The builder balances gated branches by their level count, and
# in run full-f2 the mean arrival of their flops came out from 427 to 557 ps at SS, against 552 for
# the free tree, which carries 360 of the 410 port registers. Each gate whose flops are early gets a
# chain of BUFx2 ahead of its clock pin, sized from 20 ps a stage and then corrected once with the
# delay that its own chain measured.
set free_flops [sinks_below [[$block findBTerm pix_clk] getNet]]
set gate_flops [dict create]
foreach net $::dms_tree_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      dict set gate_flops $inst [sinks_below [[$inst findITerm GCLK] getNet]]
    }
  }
}
set free_mean [mean_arrival_ps $free_flops]
utl::info FLW 735 [format "%d clock gates to balance on %d free flops, mean arrival %.1f ps" \
  [dict size $gate_flops] [llength $free_flops] $free_mean]

set ::delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::delay_index 0

# Delay stages ahead of a gate's clock pin, nearest the gate first
proc delay_stages {gate} {
  set stages {}
  set driver [net_driver [[$gate findITerm CLK] getNet]]
  while {$driver ne "" && [string match gate_delay_* [[$driver getInst] getName]]} {
    lappend stages [$driver getInst]
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  return $stages
}

proc add_delay_stage {gate} {
  set block [ord::get_db_block]
  set clock_iterm [$gate findITerm CLK]
  set net [$clock_iterm getNet]
  set name "gate_delay_$::delay_index"
  incr ::delay_index
  set stage [odb::dbInst_create $block $::delay_master $name]
  set stage_net [odb::dbNet_create $block "${name}_net"]
  $stage_net setSigType CLOCK
  $stage setLocation {*}[$gate getLocation]
  $stage setPlacementStatus PLACED
  $clock_iterm disconnect
  [$stage findITerm A] connect $net
  [$stage findITerm Y] connect $stage_net
  $clock_iterm connect $stage_net
}

proc remove_delay_stage {gate} {
  set stage [lindex [delay_stages $gate] 0]
  set clock_iterm [$gate findITerm CLK]
  set net [[$stage findITerm A] getNet]
  set stage_net [[$stage findITerm Y] getNet]
  $clock_iterm disconnect
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $stage_net
  $clock_iterm connect $net
}

set before [dict create]
dict for {gate flops} $gate_flops {
  set mean [mean_arrival_ps $flops]
  dict set before $gate $mean
  set count [expr {int(round(($free_mean - $mean) / 20.0))}]
  for {set stage 0} {$stage < $count} {incr stage} {
    add_delay_stage $gate
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max

set corrected 0
dict for {gate flops} $gate_flops {
  set count [llength [delay_stages $gate]]
  if {$count == 0} {
    continue
  }
  set mean [mean_arrival_ps $flops]
  set per_stage [expr {($mean - [dict get $before $gate]) / $count}]
  set change [expr {int(round(($free_mean - $mean) / max($per_stage, 5.0)))}]
  for {} {$change > 0} {incr change -1} {
    add_delay_stage $gate
    incr corrected
  }
  for {} {$change < 0 && [llength [delay_stages $gate]] > 0} {incr change} {
    remove_delay_stage $gate
    incr corrected
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max

puts "Mean arrival of the flops under each clock gate, pix_clk at the slow corner (ps):"
set means {}
dict for {gate flops} $gate_flops {
  set mean [mean_arrival_ps $flops]
  lappend means $mean
  puts [format "  %-56s %5d flops  before %6.1f  after %6.1f  stages %d" [$gate getName] [llength $flops] \
    [dict get $before $gate] $mean [llength [delay_stages $gate]]]
}
utl::info FLW 737 [format "gated means %.1f to %.1f ps against the free tree's %.1f; %d delay stages made, %d added or taken out in the correction" \
  [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [mean_arrival_ps $free_flops] $::delay_index $corrected]

set lead_ps 50.0
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]

# SRAMs whose clock pins the tree step left open
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst findITerm clk] getNet] eq "NULL"} {
    lappend srams $inst
  }
}
utl::info FLW 733 "[llength $srams] SRAM clocks to hang on [llength $::dms_tree_nets] nets of the pix_clk tree"

# The target is the mean arrival at the window unit's own registers, less the lead.
measure_taps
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
measure_taps
foreach entry $hung {
  lassign $entry sram buffer mean target
  set tap_net [[$buffer findITerm A] getNet]
  set delay [expr {[clock_arrival_ps [sta_pin [$sram findITerm clk]]] - [clock_arrival_ps [sta_pin [net_driver $tap_net]]]}]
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
# the clock's mean arrival at every corner; their spread here, at the slow corner, is reported.
# Most of them are on the free tree, and balancing the gated branches onto it above is what keeps
# the mean close to them.
proc port_register_clock_pins {} {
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

set mean_ps [mean_clock_arrival pix_clk slow]
set port_pins [port_register_clock_pins]
set worst 0.0
set worst_name ""
set over 0
foreach iterm $port_pins {
  set arrival [clock_arrival_ps [sta_pin $iterm]]
  if {$arrival eq ""} {
    continue
  }
  if {abs($arrival - $mean_ps) > 50.0} {
    incr over
  }
  if {abs($arrival - $mean_ps) > $worst} {
    set worst [expr {abs($arrival - $mean_ps)}]
    set worst_name [[$iterm getInst] getName]
  }
}
utl::info FLW 734 [format "%d pix_clk port registers, mean arrival %.1f ps, %d over 50 ps from it, worst %.1f ps (%s)" \
  [llength $port_pins] $mean_ps $over $worst $worst_name]

report_clock_skew
report_wns
report_tns

repair_timing_helper
detailed_placement

# Scan inputs that hold repair leaves under its margin (RSZ-0064). In the first build with the raw
# slice it stopped on chain hops between gated branches with three buffers in place and over 600 ps of
# setup slack, at -18.6 ps. Each such SI pin gets BUFx2 stages of its own, about 12 ps each at FF.
# Only the scan path is delayed, and it has the shift mode's 10 ns to spare.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set scan_stages 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set misses {}
  foreach pin [get_pins */SI] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $hold_margin} {
      lappend misses [list [get_full_name $pin] $slack]
    }
  }
  if {[llength $misses] == 0} {
    break
  }
  foreach miss [lsort -index 0 $misses] {
    lassign $miss name slack
    set count [expr {int(ceil(($hold_margin - $slack) / 12.0))}]
    for {set stage 0} {$stage < $count} {incr stage} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
        -buffer_name scan_hold_$scan_stages -net_name scan_hold_${scan_stages}_net
      incr scan_stages
    }
  }
  detailed_placement
}
estimate_parasitics -placement
set left 0
foreach pin [get_pins */SI] {
  set slack [get_property $pin slack_min]
  if {$slack ne "" && $slack < $hold_margin} {
    incr left
  }
}
utl::info FLW 758 "$scan_stages hold stages on scan inputs that repair left under the $hold_margin ps margin, $left left"
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

# Every register clock pin must hang on a leaf net, below the last buffer or gate of its branch.
set trunk_pins [trunk_register_pins]
utl::info FLW 752 "[llength $trunk_pins] register clock pins on non-leaf clock nets"
if {[llength $trunk_pins] > 0} {
  foreach entry [lrange $trunk_pins 0 19] {
    lassign $entry pin net
    puts "  [[$pin getInst] getName]/[[$pin getMTerm] getName] on [$net getName]"
  }
  utl::error FLW 753 "[llength $trunk_pins] register clock pins hang on clock nets that also drive clock buffers, inverters or gates (listed above)."
}

# Clock slew at TT, where sign-off judges it on the register clock pins. The stage times the slow
# and fast corners, and the timer cannot add a corner once the design is loaded (the parasitics
# estimator aborts), so the database is timed at TT in a session of its own, on the same estimate.
set typical_script {
  if {[catch {
    foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
      read_liberty $lib
    }
    read_db $::env(TYPICAL_DB)
    source $::env(DMS_ROOT)/flow/netlist.tcl
    set ::clock_tree_built 1
    source $::env(DMS_FLOW_SDC)
    set_propagated_clock [all_clocks]
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement

    set register 0.0
    set register_pin ""
    set over 0
    set registers [dict create]
    foreach pin [all_registers -clock_pins] {
      set slew [get_property $pin slew_max]
      dict set registers [get_full_name $pin] 1
      if {$slew > 60.0} {
        incr over
      }
      if {$slew > $register} {
        set register $slew
        set register_pin [get_full_name $pin]
      }
    }

    set network 0.0
    set network_pin ""
    foreach port {pix_clk fab_clk} {
      foreach entry [net_tree [[[ord::get_db_block] findBTerm $port] getNet] {^(BUF|INV|CKINV|HB|ICG)}] {
        foreach iterm [[lindex $entry 0] getITerms] {
          set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          if {![$iterm isInputSignal] || [dict exists $registers [get_full_name $pin]]} {
            continue
          }
          set slew [get_property $pin slew_max]
          if {$slew > $network} {
            set network $slew
            set network_pin [get_full_name $pin]
          }
        }
      }
    }
    puts "typical clock slew: [list [dict size $registers] $register $register_pin $over $network $network_pin]"
  } message]} {
    puts "typical clock slew failed: $message"
  }
}
set ::env(TYPICAL_DB) $::env(RESULTS_DIR)/4_1_cts_typical.odb
write_db $::env(TYPICAL_DB)
catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -threads 1 -exit << $typical_script 2>@1} typical_log
file delete $::env(TYPICAL_DB)
if {![regexp -line {^typical clock slew: (.*)$} $typical_log -> figures]} {
  puts $typical_log
  utl::error FLW 754 "The clock slew at TT could not be measured (session log above)."
}
lassign $figures register_count register register_pin over network network_pin
utl::info FLW 755 [format "clock slew at TT, placement estimate: worst %.1f ps at %d register clock pins (%s), %.1f ps of margin to 60 ps, %d over it" \
  $register $register_count $register_pin [expr {60.0 - $register}] $over]
utl::info FLW 756 [format "clock slew at TT on the clock buffer and gate inputs, not judged: worst %.1f ps (%s)" $network $network_pin]

# pix_clk tree of a database: every sink with its clock gate, buffer levels, arrival and place,
# written as TSV for clock_tree_tables.py. DB, SDC, CORNER (SS, TT, FF), optional SPEF, optional CLOCK_LAYER.
set kit $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavor {LVT RVT SLVT} {
    foreach lib [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64} {
  read_liberty $kit/lib/NLDM/$macro.lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $kit/setRC.tcl
  if {[info exists ::env(CLOCK_LAYER)] && $::env(CLOCK_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(CLOCK_LAYER)
  }
  if {[info exists ::env(ROUTE_ESTIMATE)] && $::env(ROUTE_ESTIMATE)} {
    puts "parasitics from a global route"
    # the flow's global route settings, then the layer RC of the routes
    source $::env(DMS_ROOT)/flow/grt_pre.tcl
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
source $::env(DMS_ROOT)/flow/netlist.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set to_ps [expr {[sta::unit_scale time] * 1e12}]

proc arrival {iterm kind} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set value [get_property $pin $kind]
  return [expr {$value eq "" ? "" : $value * $::to_ps}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {($::x0 + [$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
set x0 0

# port registers as sign-off finds them: endpoints of paths from the data inputs, and startpoints
# of paths to outputs with an output delay
sta::worst_slack_cmd max
set clock_ports [get_ports -quiet {pix_clk fab_clk}]
set inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports $port] < 0 && [get_full_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}
set port_side [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne ""} { dict set port_side [[sta::sta_to_db_inst $cell] getName] in }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} { continue }
  set name [[sta::sta_to_db_inst $cell] getName]
  dict set port_side $name [expr {[dict exists $port_side $name] && [dict get $port_side $name] ne "out" ? "both" : "out"}]
}
puts "port side cells: [dict size $port_side]"

# walk from the port: levels of buffers above the gate and below it
set out [open $::env(OUT) w]
puts $out [join {kind name master gate buffers_above buffers_below driver x y early late port} "\t"]
set queue [list [list [[$block findBTerm pix_clk] getNet] "-" 0 0]]
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net gate above below
  set driver [net_driver $net]
  set driver_name [expr {$driver eq "" ? "pix_clk" : [[$driver getInst] getName]}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lassign [center $inst] x y
    if {[regexp {^(BUF|INV|CKINV|HB|CLKBUF)} $master]} {
      set next [[$inst findITerm Y] getNet]
      set a [expr {$gate eq "-" ? $above + 1 : $above}]
      set b [expr {$gate eq "-" ? $below : $below + 1}]
      puts $out [join [list buffer [$inst getName] $master $gate $a $b $driver_name $x $y [arrival $iterm arrival_min_rise] [arrival $iterm arrival_max_rise] -] "\t"]
      if {$next ne "NULL"} { lappend queue [list $next $gate $a $b] }
    } elseif {[string match ICG* $master]} {
      puts $out [join [list gate [$inst getName] $master $gate $above $below $driver_name $x $y [arrival $iterm arrival_min_rise] [arrival $iterm arrival_max_rise] -] "\t"]
      set next [[$inst findITerm GCLK] getNet]
      if {$next ne "NULL"} { lappend queue [list $next [$inst getName] $above 0] }
    } elseif {[[$inst getMaster] isBlock]} {
      puts $out [join [list sram [$inst getName] $master $gate $above $below $driver_name $x $y [arrival $iterm arrival_min_rise] [arrival $iterm arrival_max_rise] -] "\t"]
    } else {
      set name [$inst getName]
      set side [expr {[dict exists $port_side $name] ? [dict get $port_side $name] : "-"}]
      puts $out [join [list flop $name $master $gate $above $below $driver_name $x $y [arrival $iterm arrival_min_rise] [arrival $iterm arrival_max_rise] $side] "\t"]
    }
  }
}
close $out
puts "written $::env(OUT)"

# Floorplan and scan targets of biebrza_dms, checked on a placed database (or a DEF) and the flow's settings

if {[file extension $::env(CHECK_DB)] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# targets
set target_utilization 54.0
set utilization_tolerance 5.0
set span_width 40.0
set min_pin_channel 6.0
set chain_limit 800
set slvt_limit 25.0
set signal_layers {M2 M3 M4 M5 M6 M7}
set supply_stripe_layers {M1 M2 M5 M8 M9}

set checks 0
set failures 0
proc result {passed text} {
  global checks failures
  incr checks
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# The unit's name may appear with any separators in the path (g_clean[0] or g_clean_0).
proc unit_macro {token} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    regsub -all {[^A-Za-z0-9]+} [$inst getName] _ path
    if {[string first "_${token}_" "_${path}_"] >= 0} {
      lappend found $inst
    }
  }
  return $found
}

source [file join [file dirname [file dirname [file normalize [info script]]]] flow netlist.tcl]

# Scan loads below a net, through buffers and through the hold delay cells (HB*) that placement
# and the tree stage put behind the scan input ports.
proc scan_loads {net} {
  set found {}
  foreach entry [net_tree $net {^(BUF|HB)}] {
    foreach load [lindex $entry 1] {
      if {[string match *dbBTerm* $load]} {
        lappend found $load
      } elseif {[string match SDFH* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "SI"} {
        lappend found $load
      }
    }
  }
  return $found
}

# outline
result [expr {$core_width > $core_height}] \
  "outline: long side east-west ([format %.2f $core_width] x [format %.2f $core_height] um)"
set aspect [expr {$core_width / $core_height}]
result [expr {$aspect > 1.4 && $aspect < 1.6}] "outline: aspect ratio [format %.3f $aspect], about 3:2"

# utilization of standard cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "utilization: %.1f%% (cells %.0f um2, macros %.0f um2), target %.0f%% within %.0f points" \
    $utilization $cell_area $macro_area $target_utilization $utilization_tolerance]
set slvt_share [expr {$cells > 0 ? 100.0 * $slvt_cells / $cells : 0.0}]
result [expr {$cells > 0 && $slvt_share <= $slvt_limit}] \
  [format "threshold mix: %d of %d cells SLVT (%.1f%%), at most %.0f%%" $slvt_cells $cells $slvt_share $slvt_limit]

# bus span
set span_center [expr {($core_x0 + $core_x1) / 2.0}]
set span_west [expr {$span_center - $span_width / 2.0}]
set span_east [expr {$span_center + $span_width / 2.0}]
result [expr {$::env(BUS_SPAN_WIDTH) >= $span_width}] "settings: bus span $::env(BUS_SPAN_WIDTH) um wide, at least $span_width"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[um [$box xMax]] > $span_west + 0.001 && [um [$box xMin]] < $span_east - 0.001} {
    result 0 "keep-out: macro [$inst getName] enters the bus span [format %.2f $span_west] to [format %.2f $span_east] um"
  }
}

# macros: orientation, edges and side of the span, as the floorplan table places them
set table {
  u_line_store fakeram_256x128 MY {west south} west
  u_cand_h fakeram7_256x256 R0 {south} west
  u_cand_v fakeram7_256x256 MY {south} west
  u_cand_d45 fakeram7_256x256 R0 {south} east
  u_cand_d135 fakeram7_256x256 MY {south} east
  u_counts fakeram_256x64 MY {north} west
  g_clean_0 fakeram7_256x256 R0 {north} east
  g_clean_1 fakeram7_256x256 R0 {north} east
  g_clean_2 fakeram7_256x256 R0 {north} east
}
set placed_macros 0
foreach {token master orientation edges side} $table {
  set found [unit_macro $token]
  if {[llength $found] == 0} {
    if {![string match g_clean_* $token] || $token eq "g_clean_0"} {
      result 0 "macro $token: not found"
    }
    continue
  }
  if {[llength $found] > 1} {
    result 0 "macro $token: [llength $found] instances match"
    continue
  }
  set inst [lindex $found 0]
  incr placed_macros
  set name [$inst getName]
  set box [$inst getBBox]
  result [expr {[[$inst getMaster] getName] eq $master}] "macro $token ($name): master [[$inst getMaster] getName], expected $master"
  result [expr {[$inst getOrient] eq $orientation}] "macro $token ($name): orientation [$inst getOrient], expected $orientation"
  foreach edge $edges {
    switch $edge {
      west { set flush [expr {[$box xMin] == [$core xMin]}] }
      east { set flush [expr {[$box xMax] == [$core xMax]}] }
      south { set flush [expr {[$box yMin] == [$core yMin]}] }
      north { set flush [expr {[$box yMax] == [$core yMax]}] }
    }
    result $flush "macro $token ($name): flush to the $edge edge of the core"
  }
  if {$side eq "west"} {
    result [expr {[um [$box xMax]] <= $span_west + 0.001}] "macro $token ($name): west of the bus span"
  } else {
    result [expr {[um [$box xMin]] >= $span_east - 0.001}] "macro $token ($name): east of the bus span"
  }
}

# Every macro's pins (on the west edge of its master) need a channel to the next macro or the core edge.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == $placed_macros}] "macros: [llength $macros] in the design, $placed_macros of them in the floorplan table"
foreach inst $macros {
  set box [$inst getBBox]
  set pins_east [expr {[$inst getOrient] in {MY R180}}]
  set pin_x [expr {$pins_east ? [$box xMax] : [$box xMin]}]
  set channel [expr {$pins_east ? [$core xMax] - $pin_x : $pin_x - [$core xMin]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$pins_east && [$other_box xMin] >= $pin_x} {
      set channel [expr {min($channel, [$other_box xMin] - $pin_x)}]
    } elseif {!$pins_east && [$other_box xMax] <= $pin_x} {
      set channel [expr {min($channel, $pin_x - [$other_box xMax])}]
    }
  }
  result [expr {[um $channel] >= $min_pin_channel}] \
    "keep-out: pin channel of [$inst getName] is [um $channel] um, at least $min_pin_channel"
}

# No standard cell may sit in the row halo around a macro. Before legalisation cells are not yet
# on their rows, so only the macros themselves are kept clear then.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ([lindex [$inst getLocation] 1] - [$core yMin]) % $row_height != 0} {
    set legal 0
    break
  }
}
set halo_x [expr {$legal ? round($::env(MACRO_ROWS_HALO_X) * $dbu) : 0}]
set halo_y [expr {$legal ? round($::env(MACRO_ROWS_HALO_Y) * $dbu) : 0}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {$x > [$macro_box xMin] - $halo_x && $x < [$macro_box xMax] + $halo_x &&
        $y > [$macro_box yMin] - $halo_y && $y < [$macro_box yMax] + $halo_y} {
      incr intruders
    }
  }
}
if {$legal} {
  result [expr {$intruders == 0}] "keep-out: $intruders cells inside the macro halos of $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um"
} else {
  result [expr {$intruders == 0}] "keep-out: $intruders cells over macros (placement not legalised, halos judged after detailed placement)"
}

# bus stage fences
foreach {stage fraction} {1 0.3333 2 0.6667} {
  set region [$block findRegion "bus_stage$stage"]
  if {$region eq "NULL"} {
    result 0 "fence: bus_stage$stage not found"
    continue
  }
  set boundary [lindex [$region getBoundaries] 0]
  set y_center [expr {([um [$boundary yMin]] + [um [$boundary yMax]]) / 2.0}]
  set at [expr {($y_center - $core_y0) / $core_height}]
  result [expr {[um [$boundary xMin]] >= $span_west - 0.001 && [um [$boundary xMax]] <= $span_east + 0.001}] "fence: bus_stage$stage inside the bus span"
  result [expr {abs($at - $fraction) < 0.05}] "fence: bus_stage$stage centred at [format %.3f $at] of the core height"
  set members 0
  set outside 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set box [$inst getBBox]
      if {[$box xMin] < [$boundary xMin] || [$box xMax] > [$boundary xMax] ||
          [$box yMin] < [$boundary yMin] || [$box yMax] > [$boundary yMax]} {
        incr outside
      }
    }
  }
  result [expr {$members == 288 && $outside == 0}] "fence: bus_stage$stage holds $members registers (288), $outside of them outside"
}

# ports: edge by interface, layers within the signal layers
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    pix_* - raw_* { set edge west }
    rgb_* { set edge east }
    fab_* - stat_in_* { set edge south }
    stat_out_* - scan_* { set edge north }
    default { set edge unknown }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    result 0 "port $name: not placed"
    incr misplaced
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      switch $edge {
        west { set on_edge [expr {[$box xMin] == [$die xMin]}] }
        east { set on_edge [expr {[$box xMax] == [$die xMax]}] }
        south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
        north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
        default { set on_edge 0 }
      }
      if {!$on_edge} {
        set actual inside
        if {[$box xMin] == [$die xMin]} { set actual west }
        if {[$box xMax] == [$die xMax]} { set actual east }
        if {[$box yMin] == [$die yMin]} { set actual south }
        if {[$box yMax] == [$die yMax]} { set actual north }
        result 0 "port $name: on the $actual edge, expected the $edge edge"
        incr misplaced
      }
      if {[lsearch $signal_layers $layer] < 0} {
        result 0 "port $name: on $layer, outside the signal layers $signal_layers"
        incr misplaced
      }
    }
  }
}
result [expr {$misplaced == 0}] "ports: $misplaced of [llength [$block getBTerms]] ports off the edges of their interfaces"

# statistics bus: fabric bit order, same x on both edges, M5 and M7, inside the span
set order_errors 0
set previous ""
set bits {}
for {set i 0} {$i < 256} {incr i} {
  lappend bits "data\[$i\]"
}
for {set i 0} {$i < 32} {incr i} {
  lappend bits "side\[$i\]"
}
foreach bit $bits {
  set in_port [$block findBTerm "stat_in_$bit"]
  set out_port [$block findBTerm "stat_out_$bit"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    incr order_errors
    continue
  }
  set in_pin [lindex [$in_port getBPins] 0]
  set out_pin [lindex [$out_port getBPins] 0]
  if {$in_pin eq "" || $out_pin eq ""} {
    incr order_errors
    continue
  }
  set in_box [lindex [$in_pin getBoxes] 0]
  set out_box [lindex [$out_pin getBoxes] 0]
  set x [expr {([$in_box xMin] + [$in_box xMax]) / 2}]
  if {$x != ([$out_box xMin] + [$out_box xMax]) / 2} {
    result 0 "bus: stat_in_$bit and stat_out_$bit at different x"
    incr order_errors
  }
  if {[[$in_box getTechLayer] getName] ni {M5 M7}} {
    result 0 "bus: stat_in_$bit on [[$in_box getTechLayer] getName], expected M5 or M7"
    incr order_errors
  }
  if {$previous ne "" && $x <= $previous} {
    result 0 "bus: stat_in_$bit is not east of the bit before it"
    incr order_errors
  }
  if {[um $x] < $span_west || [um $x] > $span_east} {
    result 0 "bus: stat_in_$bit outside the bus span"
    incr order_errors
  }
  set previous $x
}
result [expr {$order_errors == 0}] "bus: 288 bits in fabric order, aligned south to north, inside the span"

# scan chains: traced from each scan input to its scan output
set ports [source_ports]
set chained [dict create]
set chain_ports {}
set chains 0
while {[$block findBTerm "scan_pix_in\[$chains\]"] ne "NULL"} {
  lappend chain_ports "scan_pix_in\[$chains\]" "scan_pix_out\[$chains\]" pix_clk
  incr chains
}
lappend chain_ports scan_fab_in scan_fab_out fab_clk
set longest 0
foreach {in_name out_name clock} $chain_ports {
  if {[$block findBTerm $in_name] eq "NULL" || [$block findBTerm $out_name] eq "NULL"} {
    result 0 "chain $in_name to $out_name: port missing"
    continue
  }
  set net [[$block findBTerm $in_name] getNet]
  set length 0
  set domain_errors 0
  set problems {}
  while {$net ne "NULL" && $net ne ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend problems "[llength $loads] scan loads on net [$net getName]"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne $out_name} {
        lappend problems "ends at [$load getName]"
      }
      break
    }
    set inst [$load getInst]
    if {[dict exists $chained [$inst getName]]} {
      lappend problems "loops at [$inst getName]"
      break
    }
    dict set chained [$inst getName] $in_name
    incr length
    if {[pin_port $ports [$inst findITerm CLK]] ne $clock} {
      incr domain_errors
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {$net eq "NULL"} {
    lappend problems "breaks after $length flops"
  }
  if {$clock eq "pix_clk"} {
    set longest [expr {max($longest, $length)}]
  }
  if {$domain_errors > 0} {
    lappend problems "$domain_errors flops off $clock"
  }
  if {$length > $chain_limit} {
    lappend problems "over $chain_limit flops"
  }
  if {$length == 0} {
    lappend problems "no flops"
  }
  result [expr {[llength $problems] == 0}] "chain $in_name to $out_name: $length flops on $clock [join $problems {, }]"
}
result [expr {$::env(SCAN_CHAIN_LIMIT) <= $chain_limit}] "settings: chain limit $::env(SCAN_CHAIN_LIMIT), at most $chain_limit"
set unchained 0
set off_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr unchained
  }
  if {[string match SDFH* $master]} {
    if {![dict exists $chained [$inst getName]]} {
      incr unchained
    }
    if {[pin_port $ports [$inst findITerm SE]] ne "scan_en"} {
      incr off_enable
    }
  }
  if {[string match ICG* $master] && [pin_port $ports [$inst findITerm SE]] ne "scan_en"} {
    incr off_enable
  }
}
result [expr {$unchained == 0}] "scan: $unchained flops on no chain"
result [expr {$off_enable == 0}] "scan: $off_enable scan flops or clock gates with SE off scan_en"
result [expr {$chains > 0 && $longest > 0}] [format "scan: %d pixel chains, longest %d flops (%.0f%% spare)" \
  $chains $longest [expr {100.0 * ($chain_limit - $longest) / $chain_limit}]]

# routing layers: settings and supply stripes
result [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}] \
  "settings: signals routed on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), expected M2 to M7"
# The routed wires' layers are not traced here: the sign-off command's routing check holds signal
# wires to its top layer (M7) on the routed database.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    result 0 "power: no $net_name net"
    continue
  }
  set stray {}
  set pin_layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ni {STRIPE FOLLOWPIN RING}} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[lsearch $supply_stripe_layers $layer] < 0} {
        lappend stray $layer
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  result [expr {[llength $stray] == 0}] "power: $net_name stripes only on $supply_stripe_layers [lsort -unique $stray]"
  result [expr {[lsort -unique $pin_layers] eq "M9"}] "power: $net_name block pins on [lsort -unique $pin_layers], expected M9"
}

puts "check_floorplan: $checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}

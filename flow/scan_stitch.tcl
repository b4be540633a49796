# Scan stitching by location, in pixel chains by strips from west to east and one fabric chain

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(SCAN_CHAIN_LIMIT)

source $::env(DMS_ROOT)/flow/netlist.tcl

proc serpentine {flops descending band} {
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  set bands [dict create]
  foreach flop [lsort -real -index 2 $order $flops] {
    dict lappend bands [expr {int(floor([lindex $flop 2] / $band))}] $flop
  }
  set result {}
  set westward 0
  foreach key [lsort -integer $order [dict keys $bands]] {
    set direction [expr {$westward ? "-decreasing" : "-increasing"}]
    lappend result {*}[lsort -real -index 1 $direction [dict get $bands $key]]
    set westward [expr {!$westward}]
  }
  return $result
}

# Flops on one clock net stay together, so that neighbours in a chain share a branch of the tree
# and shift hold needs few buffers. A group is cut where its flops leave more than half the hop
# limit empty in height, because walked whole it would run across the other groups' flops there and
# back. Parts follow their mean height, each walked as a serpentine.
proc clock_groups {flops descending} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set gap [expr {$::env(SCAN_HOP_LIMIT) / 2.0}]
  set keyed {}
  foreach clock [lsort [dict keys $groups]] {
    set parts {}
    set part {}
    foreach flop [lsort -real -index 2 [dict get $groups $clock]] {
      if {[llength $part] > 0 && [lindex $flop 2] - [lindex $part end 2] > $gap} {
        lappend parts $part
        set part {}
      }
      lappend part $flop
    }
    lappend parts $part
    foreach part $parts {
      set sum 0.0
      foreach member $part {
        set sum [expr {$sum + [lindex $member 2]}]
      }
      lappend keyed [list [expr {$sum / [llength $part]}] $part]
    }
  }
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  set result {}
  foreach entry [lsort -real -index 0 $order $keyed] {
    lappend result {*}[serpentine [lindex $entry 1] $descending 2.0]
  }
  return $result
}

# Down the west half of a strip and back up its east half, so both ends are near the north edge
proc u_order {flops} {
  set sorted [lsort -real -index 1 $flops]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_groups [lrange $sorted 0 [expr {$half - 1}]] 1] \
    [clock_groups [lrange $sorted $half end] 0]]
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The tied-off scan output, or the port buffer in front of it, is moved onto the chain's last flop.
proc drive_scan_output {bterm net} {
  set load $bterm
  set tied [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $tied]
    if {$driver eq ""} {
      utl::error FLW 721 "[$bterm getName] has no driver to replace"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      break
    }
    if {![string match BUF* $master]} {
      utl::error FLW 722 "[$bterm getName] is driven by $master, not a tie cell"
    }
    set load [$inst findITerm A]
    set tied [$load getNet]
  }
  $load disconnect
  if {$load eq $bterm} {
    # The tie cell drove the port itself: a port buffer now stands between the last flop and the
    # port, so that the chain's own net ends inside the block.
    set block [ord::get_db_block]
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block [port_buffer_master] "${name}_port_buffer"]
    set port_net [odb::dbNet_create $block "${name}_port"]
    # beside the last flop, which stands on a row; a port in a macro's shadow has no row near it
    set flop_box [[[output_iterm_of $net] getInst] getBBox]
    $buffer setLocation [$flop_box xMin] [$flop_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $bterm connect $port_net
  } else {
    $load connect $net
  }
  if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $tied
  }
}

# The cell that the flow's port buffering put on the RGB outputs, so that the scan outputs match it
proc port_buffer_master {} {
  set net [[[ord::get_db_block] findBTerm {rgb_tdata[0]}] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getMTerm] getMaster] getName]]} {
      return [[$iterm getMTerm] getMaster]
    }
  }
  utl::error FLW 727 "rgb_tdata\[0\] has no port buffer to copy"
}

proc output_iterm_of {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    utl::error FLW 728 "net [$net getName] has no driver"
  }
  return $driver
}

# A scan input farther than the hop limit from its driver gets a buffer beside the driver. The long
# wire then hangs on the buffer instead of a weak flop output that also drives the flop's own logic.
proc buffer_scan_input {si net x y} {
  set block [ord::get_db_block]
  set name "[regsub -all {[^A-Za-z0-9_]} [[$si getInst] getName] _]_scan_buffer"
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 718 "$name exists already"
  }
  set master [[ord::get_db] findMaster $::env(SCAN_HOP_BUFFER)]
  if {$master eq "NULL"} {
    utl::error FLW 719 "no cell $::env(SCAN_HOP_BUFFER) for scan hop buffers"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set buffer_x [expr {min(max(round($x * $dbu), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set buffer_y [expr {min(max(round($y * $dbu), [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $si connect $buffered
}

proc stitch {flops in_name out_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set in_bterm [$block findBTerm $in_name]
  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $in_name]
    $in_bterm connect $net
  }
  set box [$in_bterm getBBox]
  set from_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set from_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set hops {}
  set length 0.0
  set longest 0.0
  set buffered 0
  foreach flop $flops {
    lassign $flop inst x y
    set hop [expr {abs($x - $from_x) + abs($y - $from_y)}]
    set si [$inst findITerm SI]
    if {$hop > $::env(SCAN_HOP_LIMIT)} {
      buffer_scan_input $si $net $from_x $from_y
      incr buffered
    } else {
      $si connect $net
    }
    if {[llength $hops] > 0} {
      set length [expr {$length + $hop}]
    }
    lappend hops [list $hop $si]
    set longest [expr {max($longest, $hop)}]
    set net [output_net [$inst findITerm QN] "[$inst getName]_scan"]
    set from_x $x
    set from_y $y
  }
  drive_scan_output [$block findBTerm $out_name] $net
  utl::info FLW 723 [format "Chain %s to %s: %d flops, %.0f um between flops, longest hop %.0f um, %d hop buffers." \
    $in_name $out_name [llength $flops] $length $longest $buffered]
  return $hops
}

# scan flops by clock domain
set domains [dict create pix_clk {} fab_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [source_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    utl::error FLW 724 "scan flop [$inst getName] is clocked from '$port', not pix_clk or fab_clk"
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [[[$inst findITerm CLK] getNet] getName] [$inst getName]]
}

# Every later sort is stable, so flops at equal coordinates keep this order by name.
dict for {port flops} $domains {
  dict set domains $port [lsort -index 4 $flops]
}

# pixel chains, as many as the RTL has scan_pix_in ports
set scan_hops {}
set chains 0
set pin_x {}
while {[set bterm [$block findBTerm "scan_pix_in\[$chains\]"]] ne "NULL"} {
  lappend pin_x [list $chains [[$bterm getBBox] xMin]]
  incr chains
}
set pixel_flops [lsort -real -index 1 [dict get $domains pix_clk]]
set total [llength $pixel_flops]
if {$total > $chains * $limit} {
  utl::error FLW 725 "$total pixel flops need more than $chains chains of $limit"
}
set start 0
set strip 0
foreach pin [lsort -integer -index 1 $pin_x] {
  set chain [lindex $pin 0]
  set end [expr {($strip + 1) * $total / $chains}]
  lappend scan_hops {*}[stitch [u_order [lrange $pixel_flops $start [expr {$end - 1}]]] \
    "scan_pix_in\[$chain\]" "scan_pix_out\[$chain\]"]
  set start $end
  incr strip
}

# fabric chain
set fabric_flops [dict get $domains fab_clk]
if {[llength $fabric_flops] > $limit} {
  utl::error FLW 726 "[llength $fabric_flops] fabric flops exceed one chain of $limit"
}
lappend scan_hops {*}[stitch [u_order $fabric_flops] scan_fab_in scan_fab_out]

# Scan input slews on the placement estimate. An input still over the target sits on a flop output
# that the flop's own logic loads heavily, and it gets a buffer beside that flop as well.
estimate_parasitics -placement
proc scan_input_slew {si} {
  return [get_property [sta::find_pin "[[$si getInst] getName]/SI"] slew_max]
}
set slow_inputs 0
foreach hop $scan_hops {
  set si [lindex $hop 1]
  set net [$si getNet]
  set driver [net_driver $net]
  if {$driver eq "" || [string match *_scan_buffer [[$driver getInst] getName]] ||
      [scan_input_slew $si] <= $::env(SCAN_SLEW_TARGET)} {
    continue
  }
  $si disconnect
  set box [[$driver getInst] getBBox]
  buffer_scan_input $si $net [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]
  incr slow_inputs
}
if {$slow_inputs > 0} {
  estimate_parasitics -placement
}

# longest hop and worst scan input slew
set longest_hop [lindex [lsort -real -index 0 -decreasing $scan_hops] 0]
set over 0
set worst_slew 0.0
set worst_pin ""
foreach hop $scan_hops {
  lassign $hop length si
  if {$length > $::env(SCAN_HOP_LIMIT)} {
    incr over
  }
  set slew [scan_input_slew $si]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin "[[$si getInst] getName]/SI"
  }
}
utl::info FLW 729 [format "Longest scan hop %.1f um, to %s/SI. %d of %d hops over %g um buffered, and %d more scan inputs over %g ps." \
  [lindex $longest_hop 0] [[[lindex $longest_hop 1] getInst] getName] $over [llength $scan_hops] $::env(SCAN_HOP_LIMIT) $slow_inputs $::env(SCAN_SLEW_TARGET)]
utl::info FLW 736 [format "Worst scan input slew %.1f ps at SS on the placement estimate, at %s." $worst_slew $worst_pin]
if {$worst_slew > $::env(SCAN_SLEW_TARGET)} {
  utl::warn FLW 739 [format "Scan input %s reaches %.1f ps, above the %g ps target." $worst_pin $worst_slew $::env(SCAN_SLEW_TARGET)]
}

# Buffers that timing-driven placement added have no supply connections yet.
global_connect

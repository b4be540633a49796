# Clock tree preparation

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and above, at 19.
set_wire_rc -clock -layer M5

# SRAM clock pins come off the tree here and are hung on the register tree after it is built, so
# that they lead their own registers (flow/cts_post.tcl). Left on, the builder clocks them on a
# macro branch of its own, far ahead of the registers.
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    incr srams
  }
}
utl::info FLW 730 "$srams SRAM clock pins taken off the tree"

# Clock gates with more than 250 flops are cloned, one gate for every 250, and each clone takes a
# slice of the flops along the longer side of their box. The builder's tree under one gate spread
# up to 93 ps over the 300 um of the scorer's stages in run full-f2, and 57 ps once cloned.
set block [ord::get_db_block]
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set count [expr {int(ceil([llength $sinks] / 250.0))}]
  if {$count < 2} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set size [expr {int(ceil([llength $sinks] / double($count)))}]
  for {set part 1} {$part < $count} {incr part} {
    set slice [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$part"]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$clone findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_clone_$part"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $slice {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $slice]}] [expr {$sum_y / [llength $slice]}]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
detailed_placement
utl::info FLW 738 "$clones clock gate clones"

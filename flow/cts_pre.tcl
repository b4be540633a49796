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

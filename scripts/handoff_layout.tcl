# Abstract and netlist of the routed block

read_db $::env(HANDOFF_ODB)

# Every layer the block uses is blocked whole, so the top level routes over it only on layers it leaves free.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)/biebrza_dms.lef

# Fill, tap and decap cells have no signal pins and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]
    if {[llength $signals] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_OUT)/biebrza_dms.v

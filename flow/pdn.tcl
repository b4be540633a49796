# Power grid of M1 and M2 rails stacked up to an M9 mesh, with M5 and M8 straps over the SRAMs

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rails and the M9 mesh
# A rail that ends at an SRAM or the core edge is fed from one side only. At a 10.8 um pitch such a
# tail was up to 9 um long, and the worst drop of run full-f2 sat on one. The 5.4 um pitch bounds
# every tail and span by the derivation in the specification's power grid section.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}

# The rails reach M9 through via stacks held to two cuts a level, so each blocks few signal tracks.
# M8 stays off the rows: a horizontal M8 strap would cut the rails beneath it off these stacks.
# pdngen's default cut pitch puts V6 cuts 34 nm apart against the 45 nm rule; 0.098 um also keeps
# V8 at its 57 nm.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.098

# SRAMs: M5 straps across their M4 supply pins, M8 straps across the M5 straps and under M9
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid sram -layer M8 -width 1.2 -spacing 2.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -max_columns 2 -max_rows 2 -cut_pitch 0.098

# pdngen's default M8 to M9 arrays break the via spacing rule.
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

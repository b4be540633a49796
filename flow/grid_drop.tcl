# Static drop of both supply rails on a placed database, by OpenROAD's own analyze_power_grid.
# GRID_DB: the database; GRID_PDN (optional): a grid script that replaces the database's grid first,
# so that a grid can be judged on a placed design before a run. Cell power is OpenSTA's at the slow
# corner with the functional constraints and its default activity (clocks toggle every cycle, other
# nets at 0.1). Each rail is fed over its M9 pins.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GRID_DB)
read_sdc $::env(GRID_SDC)
source $::env(DMS_ROOT)/flow/final_pre.tcl

set block [ord::get_db_block]
if {[info exists ::env(GRID_PDN)] && $::env(GRID_PDN) ne ""} {
  pdngen -ripup
  pdngen -reset
  source $::env(GRID_PDN)
  pdngen -failed_via_report $::env(GRID_OUT)/failed_vias.rpt
}

# straps and cuts of each rail, by layer
foreach name {VDD VSS} {
  set net [$block findNet $name]
  array unset shapes
  array unset cuts
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
          set params [$via getViaParams]
          set count [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
          set layer [[$params getCutLayer] getName]
        } else {
          set count 1
          set layer [[$via getBottomLayer] getName]
        }
        incr cuts($layer) $count
      } else {
        incr shapes([[$box getTechLayer] getName])
      }
    }
  }
  puts "GRID $name shapes [lsort -stride 2 [array get shapes]]"
  puts "GRID $name cuts [lsort -stride 2 [array get cuts]]"
}

report_power -corner slow

foreach name {VDD VSS} {
  analyze_power_grid -net $name -corner slow \
    -voltage_file $::env(GRID_OUT)/$name.voltage.csv -error_file $::env(GRID_OUT)/$name.error.rpt
}

# ECO on the routed database: repair what the mode sessions found, then route the changes incrementally

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DMS_ROOT)/flow/eco_timing.tcl

# violations on sign-off terms, from both modes at both corners
set hold_limit $::env(ECO_HOLD_MARGIN)
set violations {}
foreach mode {func shift} {
  set stream [open $::env(LOG_DIR)/7_eco_${mode}_before.tsv]
  set rows [split [string trim [read $stream]] \n]
  close $stream
  if {[llength $rows] != [llength $::env(CORNERS)]} {
    utl::error FLW 743 "The $mode session reported [llength $rows] corners, not [llength $::env(CORNERS)]."
  }
  foreach row $rows {
    set fields [split $row \t]
    if {[llength $fields] != 9} {
      utl::error FLW 744 "Cannot read the $mode figures: $row"
    }
    lassign [lrange $fields 2 end] setup hold setup_failing hold_failing slew_failing cap_failing
    foreach {kind count} [list setup $setup_failing hold $hold_failing slew $slew_failing capacitance $cap_failing] {
      if {![string is integer -strict $count]} {
        utl::error FLW 745 "Cannot read the $mode figures: $row"
      }
      if {$count > 0} {
        lappend violations "$count $kind in $mode at [lindex $fields 1]"
      }
    }
  }
}

if {[llength $violations] == 0} {
  puts "ECO unchanged: no setup, slew or capacitance violation and no hold slack under $hold_limit ps in either mode."
  exit
}
puts "ECO repairs: [join $violations {, }]"

load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
eco_read_parasitics $::env(RESULTS_DIR)/6_final.spef
eco_figures "flow before" $hold_limit $::env(LOG_DIR)/7_eco_flow_before.tsv

remove_fillers
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair works on the flow's constraints, which time the shift paths at the functional clocks, so
# one session serves both modes. Buffer removal, pin swaps and gate cloning are left out because
# they rewire nets of cells that stay in place, which the list of touched nets below would miss.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_limit -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
if {[dict size $masters] + [llength $added] != [llength [$block getInsts]]} {
  utl::error FLW 746 "Repair removed cells, which this stage does not reroute."
}
puts "ECO cells added [llength $added], resized [llength $resized]"

# legalise only the new and resized cells
set changed [concat $added $resized]
set moving {}
foreach inst $changed {
  dict set moving [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# rip up the nets on changed cells
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
set ripped 0
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr ripped
  }
}
puts "ECO nets rerouted [dict size $nets], of them with wires removed $ripped"
global_route -end_incremental

# detailed route with the flow's settings
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend route_args -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1

# The router can stop with DRT-1231 (a pin without an access point) on nets that were not touched.
# Those nets are ripped up as well and the route is run once more.
if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  puts "ECO detailed route stopped: $message"
  set stuck 0
  foreach word [regexp -all -inline {[^\s,]+} $message] {
    set iterm [$block findITerm $word]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stuck
    }
  }
  if {$stuck == 0} {
    error "No net found in the DRT-1231 message: $message"
  }
  detailed_route {*}$route_args
}
set markers [drt::detailed_route_num_drvs]
puts "ECO router violations $markers"
if {![design_is_routed]} {
  utl::error FLW 747 "The ECO left unrouted nets."
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/7_eco.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/7_eco.sdc
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/7_eco.v
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/7_eco.def

# Extraction drops the router's patches, so it comes after every database and DEF is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco.spef
eco_read_parasitics $::env(RESULTS_DIR)/7_eco.spef
eco_figures "flow after" $hold_limit $::env(LOG_DIR)/7_eco_flow_after.tsv

if {$markers > 0} {
  utl::error FLW 748 "The ECO route left $markers violations."
}

# ECO on the routed database: threshold swaps first, then what only new wiring mends, routed incrementally

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(DMS_ROOT)/flow/eco_timing.tcl
source $::env(DMS_ROOT)/flow/eco_swap.tcl
source $::env(DMS_ROOT)/flow/eco_route.tcl

# A round reads a routed database with its extraction (ECO_INPUT, 6_final in the first round) and the
# figures that both modes' sessions wrote on it (ECO_BEFORE), and writes 7_eco.
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_final"}]
set before [expr {[info exists ::env(ECO_BEFORE)] ? $::env(ECO_BEFORE) : "before"}]
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set tag [expr {$round == 1 ? "" : "round$round-"}]

# violations on sign-off terms, from both modes at every corner
set violations [eco_violations $before]

# A trial change on a copy of the database (ECO_TRIAL_PIN, a load pin): a buffer ahead of the pin,
# which shows the wiring step at work on a database that needs none.
set trial_pin [expr {[info exists ::env(ECO_TRIAL_PIN)] ? $::env(ECO_TRIAL_PIN) : ""}]

if {[llength $violations] == 0 && $trial_pin eq ""} {
  puts "ECO unchanged: no slack under the margins, no slew, capacitance or clock slew violation in either mode."
  exit
}
puts "ECO repairs, round $round on $input: [join $violations {, }]"

# The flow's SDC keeps the port budgets of the tree as it was built, so the stage times the design
# with the functional mode's own constraints, as sign-off does. Shift mode shares its hold paths and
# clock tree and has ten times the period, so one session serves both modes.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
eco_load_design $::env(RESULTS_DIR)/$input.odb $::env(RESULTS_DIR)/$input.spef func
puts "ECO cells routed with another threshold flavour in an earlier round: [eco_record_earlier_swaps]"
eco_figures "func ${tag}before" $::env(LOG_DIR)/7_eco_repair_${tag}before.tsv

# Threshold swaps keep every shape, so they come first and need no routing.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set corners $::env(CORNERS)
set setup_swaps [eco_swap_setup slow $corners $setup_margin [expr {$hold_margin + 5}]]
set hold_swaps [eco_swap_hold $corners $hold_margin slow [expr {$setup_margin + 10}]]
set slew_swaps [eco_swap_slew]
puts "ECO threshold swaps: $setup_swaps for setup, $hold_swaps for hold, $slew_swaps for slew"
eco_figures "func ${tag}swapped" $::env(LOG_DIR)/7_eco_repair_${tag}swapped.tsv

# scan_en at the SE pins. The shift sessions time it from the shift edge, and its hold paths are the
# same in func, so this session frees it for the hold repair below. It is launched on pix_clk alone,
# as in shift mode, and its setup belongs to the shift period, as does the SI pins'.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_clocks fab_clk] -through [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_false_path -setup -to [eco_scan_flop_pins SI]

# what the swaps leave needs new wiring
set clock_pins [eco_clock_slew_violators $::env(ECO_CLOCK_SLEW_CORNER) $::env(ECO_CLOCK_SLEW_PS)]
set slew_pins [eco_slew_violators]
set setup_ends 0
set hold_ends 0
foreach corner $corners {
  incr setup_ends [eco_failing max $corner $setup_margin]
  incr hold_ends [eco_failing min $corner $hold_margin]
}
set cap_pins [sta::max_capacitance_violation_count]
set se_nets [eco_scan_enable_hold_nets $corners $hold_margin]
puts "ECO left after swaps: [llength $clock_pins] clock pins over the clock slew limit, [llength $slew_pins] slew\
  and $cap_pins capacitance violators, $setup_ends setup and $hold_ends hold endpoints under the margins"
set routed [expr {[llength $clock_pins] + [llength $slew_pins] + $cap_pins + $setup_ends + $hold_ends > 0 || $trial_pin ne ""}]
if {$routed && !$::env(ECO_WIRING)} {
  puts "ECO wiring step off (ECO_WIRING=0): what the swaps leave stays for sign-off to report."
  set routed 0
}

set block [ord::get_db_block]
set markers 0
if {$routed} {
  remove_fillers
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Buffer removal, pin swaps and gate cloning are left out because they rewire nets of cells
  # that stay in place, which the list of touched nets below would miss.
  puts "ECO repair barred from [eco_use_twinned_masters] library cells without a placed twin in every pin access pattern"
  global_route -start_incremental
  set touched [eco_move_clock_pins $clock_pins]
  puts "ECO scan enable hold buffers: [eco_buffer_scan_enable_nets $se_nets $round] on [llength $se_nets] nets"
  if {$trial_pin ne ""} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $trial_pin] -buffer_name eco_trial_buffer \
      -net_name eco_trial_net
    puts "ECO trial change: a buffer ahead of $trial_pin"
  }
  if {[llength $slew_pins] + $cap_pins > 0} {
    repair_design -slew_margin 0
    puts "ECO slew drivers resized after repair: [eco_upsize_slew]"
  }
  if {$setup_ends > 0} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  }
  if {$hold_ends > 0} {
    repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  }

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

  # rip up the nets on changed cells and the nets of moved clock pins
  set nets {}
  foreach net $touched {
    dict set nets [$net getName] $net
  }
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
  lappend route_args -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -drc_report_iter_step 1 -verbose 1

  # Moved pins keep their access points, and new or resized cells copy theirs from a twin.
  set without_access {}
  foreach inst $changed {
    if {![eco_copy_pin_access $inst]} {
      lappend without_access [$inst getName]
    }
  }
  if {[llength $without_access] > 0} {
    utl::error FLW 761 "ECO cells without a placed twin for their pin access: [join $without_access {, }]"
  }

  set swapped [eco_swaps_undo $resized]
  puts "ECO threshold swaps held back for the router: [dict size $swapped]"

  # The router can stop with DRT-1231 (a pin without an access point) on a net that was not
  # touched. The pins are read from the log, their nets are ripped up as well, and the route runs
  # once more.
  set rerouted [dict keys $nets]
  if {[catch {eco_route_wiring $route_args $rerouted} markers]} {
    if {![string match *DRT-1231* $markers]} {
      error $markers
    }
    set stream [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
    close $stream
    set stuck 0
    foreach {line name} $pins {
      set iterm [$block findITerm [string map {\\ {}} $name]]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm $name]
      }
      if {$iterm eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend rerouted [$net getName]
        incr stuck
      }
    }
    puts "ECO detailed route stopped on [expr {[llength $pins] / 2}] pins without access; $stuck nets ripped up"
    if {$stuck == 0} {
      error "No net found for the pins of the DRT-1231 message."
    }
    set markers [eco_route_wiring $route_args $rerouted]
  }
  puts "ECO router violations $markers"
  eco_swaps_redo $swapped
  if {![design_is_routed]} {
    utl::error FLW 747 "The ECO left unrouted nets."
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
} else {
  puts "ECO wiring: nothing to wire after the swaps, which keep every shape."
}
check_placement
set_case_analysis 0 [get_ports scan_en]

write_db $::env(RESULTS_DIR)/7_eco.odb
file copy -force $::env(RESULTS_DIR)/$input.sdc $::env(RESULTS_DIR)/7_eco.sdc
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/7_eco.v
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/7_eco.def

# Extraction drops the router's patches, so it comes after every database and DEF is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco.spef
eco_read_parasitics $::env(RESULTS_DIR)/7_eco.spef
eco_figures "func ${tag}routed" $::env(LOG_DIR)/7_eco_repair_${tag}after.tsv

if {$markers > 0} {
  utl::error FLW 748 "The ECO route left $markers violations."
}

# Worst setup and hold slack through every port, on the block itself or on its Liberty model in a wrapper

proc stop {text} {
  puts "ERROR $text"
  exit 1
}

foreach name {VIEWS_ROLE VIEWS_LIBS VIEWS_SDC VIEWS_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
suppress_message STA 1212
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# The block is read as routed with its parasitics. The model sits alone in a wrapper of the same ports,
# and its abstract gives it a master to link.
if {$::env(VIEWS_ROLE) eq "block"} {
  read_db $::env(VIEWS_ODB)
  read_spef $::env(VIEWS_SPEF)

  # The SDC's mean-arrival helper takes its reference pins only once the tree is marked as built.
  set ::clock_tree_built 1
} else {
  foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
  }
  read_liberty $::env(VIEWS_MODEL)
  read_liberty -min $::env(VIEWS_MODEL_MIN)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design biebrza_dms_wrapper
}

# Both sides are timed with ideal edges at the ports, as the views are written. A driver at the top level
# sees the model's lumped pin capacitance instead of the routed port net, so drivers are left out here.
set sdc_file [open $::env(VIEWS_SDC)]
regsub -all -line {^\s*set_driving_cell\M.*$} [read $sdc_file] {} undriven
close $sdc_file
set undriven_file [open $::env(VIEWS_TABLE).sdc w]
puts $undriven_file $undriven
close $undriven_file
read_sdc $::env(VIEWS_TABLE).sdc
set_propagated_clock [all_clocks]

# Clock ports carry every path of the block, and a constant port none, so both are left out.
set left_out {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend left_out [get_full_name $source]
  }
}
set table [open $::env(VIEWS_TABLE) w]
puts $table "port setup_ps hold_ps"
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] ni {input output}} {
    continue
  }
  if {$name in $left_out || [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    lappend left_out $name
    continue
  }
  set slacks [lmap side {max min} {
    set slack [get_property $port slack_$side]
    expr {$slack eq "" || abs($slack) > 1e20 ? "none" : [format %.2f $slack]}
  }]
  puts $table "$name [join $slacks { }]"
}
close $table
puts "port slacks in $::env(VIEWS_TABLE), left out: [lsort -unique $left_out]"

# Port placement by interface and edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

set span_width $::env(BUS_SPAN_WIDTH)
set span_center [expr {($core_x0 + $core_x1) / 2.0}]
set span_west [expr {$span_center - $span_width / 2.0}]
set span_east [expr {$span_center + $span_width / 2.0}]

proc track_x {layer_name x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  lassign [$grid getGridPatternX 0] origin count step
  set index [expr {round(($x * $dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

proc pin_size {layer_name} {
  if {$layer_name eq "M5"} {
    return {0.024 0.084}
  }
  return {0.032 0.070}
}

# statistics bus: fabric bit order from west to east, sideband after data[255]
set bus_bits {}
for {set i 0} {$i < 256} {incr i} {
  lappend bus_bits "data\[$i\]"
}
for {set i 0} {$i < 32} {incr i} {
  lappend bus_bits "side\[$i\]"
}

# Neighbouring bits alternate between M5 and M7, so each layer holds a pin every 0.24 um.
set bus_pitch 0.12
set bus_x0 [expr {$span_center - ([llength $bus_bits] - 1) * $bus_pitch / 2.0}]
set bus_x1 [expr {$bus_x0 + ([llength $bus_bits] - 1) * $bus_pitch}]
set index 0
foreach bit $bus_bits {
  set layer [expr {$index % 2 == 0 ? "M5" : "M7"}]
  set x [track_x $layer [expr {$bus_x0 + $index * $bus_pitch}]]
  place_pin -pin_name "stat_in_$bit" -layer $layer -location [list $x $die_y0] \
    -pin_size [pin_size $layer] -force_to_die_boundary
  place_pin -pin_name "stat_out_$bit" -layer $layer -location [list $x $die_y1] \
    -pin_size [pin_size $layer] -force_to_die_boundary
  incr index
}

# fabric clock and reset, south edge inside the span
place_pin -pin_name fab_clk -layer M5 -location [list [track_x M5 [expr {$bus_x0 - 1.0}]] $die_y0] \
  -pin_size [pin_size M5] -force_to_die_boundary
place_pin -pin_name fab_rst_n -layer M5 -location [list [track_x M5 [expr {$bus_x1 + 1.0}]] $die_y0] \
  -pin_size [pin_size M5] -force_to_die_boundary

# fabric chain and scan enable, north edge inside the span
place_pin -pin_name scan_fab_in -layer M5 -location [list [track_x M5 [expr {$bus_x0 - 1.0}]] $die_y1] \
  -pin_size [pin_size M5] -force_to_die_boundary
place_pin -pin_name scan_en -layer M5 -location [list [track_x M5 [expr {$bus_x0 - 2.0}]] $die_y1] \
  -pin_size [pin_size M5] -force_to_die_boundary
place_pin -pin_name scan_fab_out -layer M5 -location [list [track_x M5 [expr {$bus_x1 + 1.0}]] $die_y1] \
  -pin_size [pin_size M5] -force_to_die_boundary

# pixel chains, one pin pair per chain spread over the north edge outside the span
set chains 0
while {[$block findBTerm "scan_pix_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set outside_width [expr {$core_x1 - $core_x0 - $span_width}]
for {set k 0} {$k < $chains} {incr k} {
  set x [expr {$core_x0 + ($k + 0.5) * $outside_width / $chains}]
  if {$x >= $span_west} {
    set x [expr {$x + $span_width}]
  }
  place_pin -pin_name "scan_pix_in\[$k\]" -layer M5 -location [list [track_x M5 [expr {$x - 0.5}]] $die_y1] \
    -pin_size [pin_size M5] -force_to_die_boundary
  place_pin -pin_name "scan_pix_out\[$k\]" -layer M5 -location [list [track_x M5 [expr {$x + 0.5}]] $die_y1] \
    -pin_size [pin_size M5] -force_to_die_boundary
}

# raw stream and pixel clock, west edge above the raw store
set raw_store_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu)}]
set west_pins [list pix_clk pix_rst_n raw_tlast raw_tvalid raw_tready]
for {set i 0} {$i < 16} {incr i} {
  lappend west_pins "raw_tdata\[$i\]"
}
lappend west_pins "raw_tuser\[0\]" "raw_tuser\[1\]"
set_io_pin_constraint -pin_names $west_pins \
  -region "left:[expr {$core_y0 + $raw_store_height + 6.0}]-[expr {$core_y1 - 6.0}]"

# RGB stream, east edge below the cleanup stores
set cleanup_store_height [expr {[[[ord::get_db] findMaster fakeram7_256x256] getHeight] / double($dbu)}]
set east_pins [list rgb_tlast rgb_tvalid rgb_tready "rgb_tuser\[0\]" "rgb_tuser\[1\]"]
for {set i 0} {$i < 36} {incr i} {
  lappend east_pins "rgb_tdata\[$i\]"
}
set_io_pin_constraint -pin_names $east_pins \
  -region "right:[expr {$core_y0 + 6.0}]-[expr {$core_y1 - $cleanup_store_height - 6.0}]"

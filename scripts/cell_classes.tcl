# Cells of a database by the step that added them, for the run records
# Usage: openroad -no_init -exit scripts/cell_classes.tcl with CLASSES_DB set

read_db $::env(CLASSES_DB)
set block [ord::get_db_block]

source [file join [file dirname [file normalize [info script]]] clock_network.tcl]

# clock network: repeaters reached from the clock ports through buffers, inverters and gates
set clock_cells [dict create]
foreach clock {pix_clk fab_clk} {
  foreach load [clock_network_loads [[$block findBTerm $clock] getNet]] {
    set inst [[lindex $load 0] getInst]
    if {[clock_repeater [[$inst getMaster] getName]]} {
      dict set clock_cells [$inst getName] 1
    }
  }
}

set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set class macro
  } elseif {[string match TAPCELL* $master_name]} {
    set class tap
  } elseif {[regexp {^(FILLER|DECAP)} $master_name]} {
    set class fill
  } elseif {[dict exists $clock_cells $name]} {
    set class clock_repeater
  } elseif {[string match ICG* $master_name]} {
    set class clock_gate
  } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master_name]} {
    set class register
  } elseif {[string match hold* $name]} {
    set class hold_buffer
  } elseif {[regexp {^(rebuffer|split|sizeup|gate_clone|clone)} $name]} {
    set class setup_repair
  } elseif {[regexp {^(place|wire|max_cap|max_length|load_slew|fanout)} $name]} {
    set class design_repair
  } elseif {[regexp {^(input|output)[0-9]+$} $name] || [string match *_port_buffer $name]} {
    set class port_buffer
  } elseif {[regexp {^TIE} $master_name]} {
    set class tie
  } else {
    set class logic
  }
  dict incr counts $class
}
dict for {class count} $counts {
  puts [format "CLASS %-16s %7d" $class $count]
}

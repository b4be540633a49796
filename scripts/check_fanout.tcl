# Register fanout of biebrza_dms, counted through buffers and inverters, on a database or a DEF

set limit 32
if {[info exists ::env(FANOUT_LIMIT)]} {
  set limit $::env(FANOUT_LIMIT)
}
set shown 10
if {[info exists ::env(FANOUT_ROWS)]} {
  set shown $::env(FANOUT_ROWS)
}

set check_name check_fanout
source [file join [file dirname [info script]] check_load.tcl]

set register_pattern {^(DFF|SDF|ASYNC_DFF)}
set repeater_pattern {^(BUF|INV|HB)}

# Leaf loads behind a net, through buffers and inverters. A clock pin or clock net on the way
# marks the register as a clock source, which the check leaves out.
proc leaf_loads {net} {
  global repeater_pattern
  set loads 0
  set repeaters 0
  set clock 0
  set nets [list $net]
  set seen [dict create [$net getId] 1]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {[$current getSigType] eq "CLOCK"} {
      set clock 1
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
      set inst [$iterm getInst]
      if {![regexp $repeater_pattern [[$inst getMaster] getName]]} {
        incr loads
        continue
      }
      incr repeaters
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getId]]} {
          dict set seen [$next getId] 1
          lappend nets $next
        }
      }
    }
  }
  return [list $loads $repeaters $clock]
}

# every register output
set rows {}
set registers 0
set outputs 0
set unconnected 0
set clock_sources {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp $register_pattern $master]} {
    continue
  }
  incr registers
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      incr unconnected
      continue
    }
    incr outputs
    lassign [leaf_loads $net] loads repeaters clock
    if {$clock} {
      lappend clock_sources "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    lappend rows [list $loads $repeaters [$inst getName] [[$iterm getMTerm] getName] $master]
  }
}

if {$registers == 0} {
  finish 0 "no registers in $::env(CHECK_DB)"
}

set rows [lsort -integer -decreasing -index 0 $rows]
puts "Register outputs of [$block getName] in $::env(CHECK_DB), leaf loads through buffers and inverters:"
puts [format "  %6s %10s  %s" loads repeaters register]
foreach row [lrange $rows 0 [expr {$shown - 1}]] {
  lassign $row loads repeaters name pin master
  puts [format "  %6d %10d  %s/%s (%s)" $loads $repeaters $name $pin $master]
}
set over 0
foreach row $rows {
  if {[lindex $row 0] > $limit} {
    incr over
  }
}
puts "Counted: $registers registers, $outputs connected outputs ($unconnected unconnected)."
puts "Leaves: every pin that is not a buffer or inverter input (BUF*, INV*, HB*), macro pins and output ports."
set examples [expr {[llength $clock_sources] > 0 ? " ([join [lrange $clock_sources 0 4] {, }])" : ""}]
puts "Not checked: clock nets, so [llength $clock_sources] register outputs that drive a clock net or clock pin$examples,"
puts "  and nets driven by ports, clock gates or logic."
if {[llength $rows] == 0} {
  finish 0 "no register output with loads in $::env(CHECK_DB)"
}
finish [expr {$over == 0}] "$over register outputs over $limit leaf loads, worst [lindex $rows 0 0] ([lindex $rows 0 2]/[lindex $rows 0 3])"

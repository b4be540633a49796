# Netlist tracing shared by the flow hooks and the floorplan check

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Input port behind a pin, through buffers, inverters and clock gates
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Input port behind every net as source_port finds it, from one walk forward from the ports, as a
# dict from net id to port name
proc source_ports {} {
  set block [ord::get_db_block]
  set ports [dict create]
  set roots {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [dict exists $ports [$net getId]]} {
      continue
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        dict set ports [$net getId] [$port getName]
        lappend roots $net
        break
      }
    }
  }

  foreach root $roots {
    set name [dict get $ports [$root getId]]
    set nets [list $root]
    for {set depth 1} {$depth < 64 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match ICG* $master]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} {
              continue
            }
            set below [[$inst findITerm GCLK] getNet]
          } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set below [[$inst findITerm Y] getNet]
          } else {
            continue
          }
          if {$below ne "NULL" && ![dict exists $ports [$below getId]]} {
            dict set ports [$below getId] $name
            lappend next $below
          }
        }
      }
      set nets $next
    }
  }
  return $ports
}

proc pin_port {ports iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || ![dict exists $ports [$net getId]]} {
    return ""
  }
  return [dict get $ports [$net getId]]
}

# Nets below a net through buffers, or through the cells whose master matches the pattern, root
# first. Each entry is {net loads below}: the input pins of the other cells and the output ports on
# the net, and the nets that the cells passed there drive.
proc net_tree {net {through {^BUF}}} {
  set tree {}
  set nets [list $net]
  set seen [dict create [$net getId] 1]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    set loads {}
    set below {}
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp $through [[$inst getMaster] getName]]} {
        lappend loads $iterm
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getId]]} {
          dict set seen [$next getId] 1
          lappend below $next
          lappend nets $next
        }
      }
    }
    lappend tree [list $current $loads $below]
  }
  return $tree
}

# Clock network walk shared by the clock tree check and the cell classes report

proc clock_repeater {master_name} {
  return [regexp {^(BUF|INV|CKINV|HB|CLKBUF)} $master_name]
}

# Loads reached from a net through repeaters and clock gates, as a list of {iterm net}
proc clock_network_loads {root} {
  set loads {}
  set nets [list $root]
  set seen [dict create [$root getId] 1]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend loads [list $iterm $net]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![clock_repeater $master] && ![string match ICG* $master]} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getId]]} {
          dict set seen [$next getId] 1
          lappend nets $next
        }
      }
    }
  }
  return $loads
}

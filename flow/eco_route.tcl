# Incremental detailed route of the ECO stage's wiring step

# Every placed cell must carry stored pin access that fits its master. A threshold swap left in
# place keeps the old master's access points and stops the router with DRT-0218, and an access
# index of -1 aborts it, so the stage stops here instead.
proc eco_route_check_access {} {
  set bad {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [llength [$inst getITerms]] == 0} {
      continue
    }
    set signal 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
        continue
      }
      incr signal
      foreach point [$iterm getPrefAccessPoints] {
        if {[[[$point getMPin] getMTerm] getMaster] ne $master} {
          lappend bad "[$inst getName]/[[$iterm getMTerm] getName] (access point of another master)"
        }
      }
    }
    if {$signal > 0 && [$inst getPinAccessIdx] < 0} {
      lappend bad "[$inst getName] (no access index)"
    }
  }
  if {[llength $bad] > 0} {
    utl::error FLW 760 "Stored pin access that does not fit the placed cells ([llength $bad]): [join [lrange $bad 0 9] {, }]"
  }
}

# Routes the nets whose wires were removed and keeps every other wire. Returns the router's
# violation count.
proc eco_route_wiring {route_args rerouted} {
  set block [ord::get_db_block]
  eco_route_check_access

  # The router reads the tapered pin segments of a net with a non-default rule as wires of the full
  # rule, so each clock trunk pin near a rail shows a spacing marker and the trunk is routed again.
  # On a routed test block every violation of an unchanged route was of this kind. Untouched nets
  # go without their rule for the route and take it back after.
  set keep [dict create]
  foreach name $rerouted {
    dict set keep $name 1
  }
  set rules [dict create]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && ![dict exists $keep [$net getName]]} {
      dict set rules [$net getName] $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "ECO route: [dict size $rules] untouched nets without their non-default rule for the route"

  # One pass over the die routes only the unrouted nets and keeps the other wires (ripup mode 3),
  # on workers of 14 gcells, since a worker's set-up is most of a pass. Passes that visit only
  # workers with markers (ripup mode 0) then clear what it left. The step_dr arguments are worker
  # size, offset, maze end iteration, DRC cost, marker cost, fixed shape cost, marker decay, ripup
  # mode and guide following. The rules go back on their nets also when the router stops, since
  # the stage may then rip up more nets and route again.
  set failed [catch {
    detailed_route {*}$route_args -no_pin_access -single_step_dr
    drt::step_dr 14 0 3 8 32 8 0.95 3 true
    puts "ECO route: [drt::detailed_route_num_drvs] violations after the pass that routes the new wiring"
    set offsets {-2 -5 0 -3 -1 -4 -6}
    for {set pass 0} {$pass < [llength $offsets] && [drt::detailed_route_num_drvs] > 0} {incr pass} {
      drt::step_dr 7 [lindex $offsets $pass] 8 8 32 8 0.95 0 true
      puts "ECO route: [drt::detailed_route_num_drvs] violations after repair pass [expr {$pass + 1}]"
    }
    set markers [drt::detailed_route_num_drvs]
    drt::step_end
  } message options]

  dict for {name rule} $rules {
    [$block findNet $name] setNonDefaultRule $rule
  }
  if {$failed} {
    return -options $options $message
  }
  return $markers
}

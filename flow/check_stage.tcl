# Flow gate after global placement on one mode's constraints, the macros and the supplies

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
puts "Reading constraints [file tail $::env(CHECK_SDC)]"
read_sdc $::env(CHECK_SDC)
puts "Constraints read"

set block [ord::get_db_block]
set failures 0
proc miss {text} {
  upvar failures failures
  puts "CHECK FAIL $text"
  incr failures
}

# unconstrained endpoints and clocks
set report [file join $::env(LOG_DIR) "[file rootname [file tail $::env(CHECK_SDC)]]_check_setup.rpt"]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set stream [open $report]
set findings [string trim [read $stream]]
close $stream
if {$findings ne ""} {
  miss "check_setup on [file tail $::env(CHECK_SDC)] reports:\n$findings"
}

# macros: placed and fixed, inside the core, unrotated, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    miss "macro $name is rotated ([$inst getOrient])"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    miss "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      miss "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "Checked [llength $macros] macros."

# supplies: every supply pin on its net, and each net's grid connected
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        miss "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unconnected > 10} {
  miss "$unconnected supply pins are unconnected in all"
}

# Standard cells are not on their rows before legalisation, so the grid is checked with the fixed cells alone.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    miss "power grid of $net: $message"
  }
}

if {$failures > 0} {
  utl::error FLW 731 "$failures checks failed after global placement"
}
puts "Global placement passed the flow's checks for [file tail $::env(CHECK_SDC)]."

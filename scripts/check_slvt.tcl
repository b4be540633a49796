# SLVT share of the standard cells of biebrza_dms, on a database or a DEF

set limit 25.0
if {[info exists ::env(SLVT_LIMIT_PCT)]} {
  set limit $::env(SLVT_LIMIT_PCT)
}

set check_name check_slvt
source [file join [file dirname [info script]] check_load.tcl]

# Taps, fill and decaps carry no logic and are left out of the share.
set counts [dict create LVT 0 RVT 0 SLVT 0 SRAM 0 other 0]
set physical 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
      || [string match ENDCAP* [$master getType]] || [string match DECAP* $name]} {
    incr physical
    continue
  }
  switch -regexp -- $name {
    {_SL$} { dict incr counts SLVT }
    {_L$} { dict incr counts LVT }
    {_R$} { dict incr counts RVT }
    {_SRAM$} { dict incr counts SRAM }
    default { dict incr counts other }
  }
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
puts "Standard cells of [$block getName] in $::env(CHECK_DB) by threshold voltage:"
dict for {flavor count} $counts {
  puts [format "  %-6s %8d  %5.1f%%" $flavor $count [expr {$cells > 0 ? 100.0 * $count / $cells : 0.0}]]
}
puts [format "  %-6s %8d" total $cells]
puts "Not counted: $physical taps, fill and decap cells, $macros macros."
puts "Not checked: the SLVT share of the area or of the leakage."

if {$cells == 0} {
  finish 0 "no standard cells in $::env(CHECK_DB)"
}
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
finish [expr {$share <= $limit}] [format "SLVT share %.1f%% (%d of %d cells), at most %.0f%%" \
  $share [dict get $counts SLVT] $cells $limit]

# Macro placement, keep-outs and bus fences

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_y1 - $core_y0}]

set span_width $::env(BUS_SPAN_WIDTH)
set span_center [expr {($core_x0 + $core_x1) / 2.0}]
set span_west [expr {$span_center - $span_width / 2.0}]
set span_east [expr {$span_center + $span_width / 2.0}]

# The macro of a unit is found by its master and by the unit's name anywhere in its path.
proc find_macro {master_name token} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    regsub -all {[^A-Za-z0-9]+} [$inst getName] _ path
    if {[string first "_${token}_" "_${path}_"] >= 0} {
      lappend found $inst
    }
  }
  if {[llength $found] > 1} {
    utl::error FLW 711 "$token matches [llength $found] instances of $master_name"
  }
  return [lindex $found 0]
}

proc width_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc height_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc place_unit_macro {master_name token x y orientation} {
  set inst [find_macro $master_name $token]
  if {$inst eq ""} {
    utl::error FLW 712 "no $master_name found for $token"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

set wide fakeram7_256x256
set raw fakeram_256x128
set counts fakeram_256x64
set wide_width [width_of $wide]
set wide_height [height_of $wide]

# Window logic sits between the raw store and candidate H, whose pins face each other.
set window_channel 14.0

# south edge: raw store, candidates H and V west of the span, D45 and D135 east of it
set raw_x $core_x0
set cand_h_x [expr {$raw_x + [width_of $raw] + $window_channel}]
set cand_v_x [expr {$cand_h_x + $wide_width}]
set cand_d45_x $span_east
set cand_d135_x [expr {$cand_d45_x + $wide_width}]
place_unit_macro $raw u_line_store $raw_x $core_y0 MY
place_unit_macro $wide u_cand_h $cand_h_x $core_y0 R0
place_unit_macro $wide u_cand_v $cand_v_x $core_y0 MY
place_unit_macro $wide u_cand_d45 $cand_d45_x $core_y0 R0
place_unit_macro $wide u_cand_d135 $cand_d135_x $core_y0 MY

# north edge: counts store against the span, pins facing the scorer
set counts_x [expr {$span_west - [width_of $counts]}]
place_unit_macro $counts u_counts $counts_x [expr {$core_y1 - [height_of $counts]}] MY

# Cleanup stores fill the north-east corner from the east edge, with slots for three passes.
set cleanup_channel 8.0
set cleanup_slots 3
if {$core_x1 - $cleanup_slots * $wide_width - ($cleanup_slots - 1) * $cleanup_channel < $span_east} {
  utl::error FLW 713 "three cleanup stores do not fit east of the bus span"
}
set passes 0
while {[find_macro $wide "g_clean_$passes"] ne ""} {
  incr passes
}
for {set pass 0} {$pass < $passes} {incr pass} {
  set from_east [expr {$passes - $pass}]
  set x [expr {$core_x1 - $from_east * $wide_width - ($from_east - 1) * $cleanup_channel}]
  place_unit_macro $wide "g_clean_$pass" $x [expr {$core_y1 - $wide_height}] R0
}

# The keep-outs are the row halos around every macro (MACRO_ROWS_HALO). There is no placement
# blockage, because the global placer counts each one against every fence region and diverges.

# The bus stages are found from the ports, since synthesis may name the second stage after its outputs.
source $::env(DMS_ROOT)/flow/netlist.tcl

proc register_behind {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc register_ahead {bterm} {
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            return $inst
          }
          continue
        }
        set output [driving_iterm_of $inst]
        if {$output ne ""} {
          lappend next [$output getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

proc driving_iterm_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

set stage_registers [dict create 1 {} 2 {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match stat_in_* $name]} {
    dict lappend stage_registers 1 [register_ahead $bterm]
  } elseif {[string match stat_out_* $name]} {
    dict lappend stage_registers 2 [register_behind $bterm]
  }
}

# bus stage fences at one and two thirds of the core height
set row_height 0.27
set site_width 0.054
set fence_width [expr {round(($span_width - 4.0) / $site_width) * $site_width}]
set fence_height [expr {30 * $row_height}]
foreach {stage fraction} {1 0.3333 2 0.6667} {
  set y_center [expr {$core_y0 + $fraction * $core_height}]
  set y_low [expr {$core_y0 + round(($y_center - $fence_height / 2.0 - $core_y0) / $row_height) * $row_height}]
  set x_low [expr {$core_x0 + round(($span_center - $fence_width / 2.0 - $core_x0) / $site_width) * $site_width}]
  set region [odb::dbRegion_create $block "bus_stage$stage"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round(($x_low + $fence_width) * $dbu)}] [expr {round(($y_low + $fence_height) * $dbu)}]
  set group [odb::dbGroup_create $region "bus_stage${stage}_registers"]

  # Members are keyed by name: a handle is a memory address, and a group filled in address order
  # differs from run to run, and so does every database after it.
  set members [dict create]
  foreach inst [dict get $stage_registers $stage] {
    if {$inst eq ""} {
      utl::error FLW 717 "a port of bus stage $stage has no register behind it"
    }
    dict set members [$inst getName] $inst
  }
  if {[dict size $members] != 288} {
    utl::error FLW 714 "bus stage $stage has [dict size $members] registers behind its ports, expected 288"
  }
  foreach name [lsort [dict keys $members]] {
    if {![string match *u_stat_pipe* $name]} {
      utl::error FLW 716 "bus stage $stage register $name is outside u_stat_pipe"
    }
    $group addInst [dict get $members $name]
  }
  utl::info FLW 715 "Fenced [dict size $members] registers of bus stage $stage."
}

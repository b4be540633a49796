# Scan replacement of every DFFHQN by the SDFH of the same drive and flavor

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 701 "scan_en drives nothing"
}

# scan_replace fails on this kit, so each flop is rebuilt under its own name with the scan master.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(SDF|ICG|TAPCELL|TIE)} $master_name]} {
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} {
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
      utl::error FLW 702 "[$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavor"]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 703 "Replaced $swapped flops with scan flops."

# Clock gates must open on scan_en in shift mode.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] &&
      [[$inst findITerm SE] getNet] ne $scan_enable} {
    utl::error FLW 704 "clock gate [$inst getName] has its SE off scan_en"
  }
}

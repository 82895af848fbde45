# SCAN FLOPS
# OpenROAD's scan_replace crashes on this kit, so every DFFHQN becomes the SDFH of the same drive
# and flavor here. Both have only QN, and QN follows D while SE is low.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Until the chains are stitched, each flop shifts its own QN back in.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster "SDFH${drive}_ASAP7_75t_$flavor"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 910 "No scan twin for $master_name"
  }
  # dbInst swapMaster refuses a master with more pins, so the flop is made anew under its name.
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  [$inst findITerm D] connect $data
  [$inst findITerm CLK] connect $clock
  [$inst findITerm QN] connect $output
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $output
  incr swapped
}
utl::info FLW 912 "Swapped $swapped flops for scan flops"

# SCAN OUTPUT BUFFER ECO
# On a routed database whose chains were stitched without output buffers. Unchanged cells are
# locked around legalization, so only the new buffers move and only their nets are rerouted.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source flow/common/scan_out_buffers.tcl
set block [ord::get_db_block]

remove_fillers
if {[info exists ::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set changed [buffer_scan_outputs $block]
if {![llength $changed]} {
  utl::info FLW 960 "Every scan output already has a buffer"
  exit
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
utl::info FLW 961 "Buffered [expr {[llength $changed] / 2}] scan outputs"

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb

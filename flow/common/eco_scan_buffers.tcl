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

# The router can stop on a pin of an untouched net that has lost its access point (DRT-1231).
# Such pins are listed one a line in ECO_REROUTE_PINS, and their nets are routed again too.
set reroute $changed
if {[info exists ::env(ECO_REROUTE_PINS)] && [file exists $::env(ECO_REROUTE_PINS)]} {
  set pins_in [open $::env(ECO_REROUTE_PINS) r]
  foreach pin_name [split [string trim [read $pins_in]] "\n"] {
    set split_at [string last "/" $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split_at - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 962 "No instance for pin $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$split_at + 1}] end]] getNet]
    lappend reroute $net
    utl::info FLW 963 "Routing [$net getName] again for $pin_name"
  }
  close $pins_in
}

foreach net $reroute {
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

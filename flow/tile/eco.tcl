# ROUTED ECO OF THE TILE
# On the routed and filled database, with the routed wires' own parasitics at each corner
# (flow/common/eco_extract.tcl): scan outputs that still lack a port buffer get one, and setup paths
# that the detailed route left short are repaired by threshold voltage, size and pin swaps only,
# which keep every net's shape. Nets over the slew limit are buffered. Unchanged cells are locked
# around legalization, so only resized and new cells move, and only their nets are routed again.
#
# In run tile-07 the repairs after the tree and at global route kept a 10 ps setup margin and the
# routed tile read -2.4 ps at sign-off, u_metric.y_outer[4] to u_distance.row_min[79], a path
# whose first stages were an SDFHx1 and an INVx1 driving 11 fF each: the detailed route had taken
# over 12 ps that the global route's estimate did not show.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/common/eco_lib.tcl
set masters [eco_begin]
set block [ord::get_db_block]
# The tile keeps M7 and above for the top.
set locked [eco_open_route {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}]

set scan_changed [buffer_scan_outputs $block]
utl::info FLW 971 "Buffered [expr {[llength $scan_changed] / 2}] scan outputs"

# SLEW
# A net over the slew limit on the routed wires is buffered first. In run tile-09 the scan enable
# nets of 91 row_min flops each, driven by a BUFx24, read up to 328 ps against 320 once routed,
# where the global route's estimate had kept them under the limit. The repair finds the misses on
# the routed parasitics and judges its own buffers by a wire load model, so it takes a margin
# (ECO_SLEW_MARGIN, percent of the limit).
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 20}]
if {[catch {repair_design -slew_margin $slew_margin -verbose} message]} {
  utl::warn FLW 977 "The slew repair stopped and keeps the moves made before: $message"
}

# SETUP AND HOLD
# The margin is the flow's own (SETUP_SLACK_MARGIN) and covers the routes of the resized cells'
# nets, which the repair can only estimate. Hold is repaired after it, with a margin of its own
# (ECO_HOLD_MARGIN), at endpoints that the faster cells brought under it.
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 10.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5.0}]
eco_repair "setup (sizing)" -setup -sequence "vt_swap,sizeup,swap" -setup_margin $setup_margin -verbose
eco_repair hold -hold -hold_margin $hold_margin -setup_margin 0 -verbose
eco_report "after repair, before routing"

set changed 0
foreach inst [$block getInsts] {
  incr changed [eco_changed $masters $inst]
}
utl::info FLW 978 "$changed cells new or resized"
if {$changed == 0} {
  # Nothing to route: the input is the pass's output as it stands.
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  exit
}

eco_legalize $block $masters $locked
eco_unroute $block $masters {}
global_route -end_incremental

# ECO_STOP_BEFORE_ROUTE ends a trial here, with the changes judged at global route only.
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE)} {
  utl::info FLW 949 "Stopped before the detailed route (ECO_STOP_BEFORE_ROUTE); nothing is written"
  exit
}
eco_finish

# CHANNELS OPEN ON M6
# The floorplan closes the tile rows' channels and margins on M1 to M6 (flow/top/floorplan.tcl).
# With M6 closed too, the north and south nets had no horizontal layer outside the spine and the
# strip at the die edge: global routing ended with 7 overflows on M6 at the first channel's mouth,
# and the incremental route after repair then stopped (GRT-0232, run top-05). M6 runs east to
# west, so opening it again lets these nets jog in the channels, while the vertical runs stay on M7.
set block [ord::get_db_block]
set opened 0
foreach obstruction [$block getObstructions] {
  if {[$obstruction getInstance] ne "NULL"} {
    continue
  }
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_destroy $obstruction
    incr opened
  }
}
utl::info FLW 925 "$opened channel and margin obstructions on M6 removed before global routing"

# Global routing layers: M7 at full capacity and counted over the tiles (flow/top/grt_layers.tcl).
source flow/top/grt_layers.tcl

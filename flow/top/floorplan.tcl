set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($::dbu)}]
set die_height [expr {[$die dy] / double($::dbu)}]

# PLACEMENT GRID
# The flow sources this script inside a procedure, so the grid lives in globals.
set row [lindex [$block getRows] 0]
set ::core_x [expr {[$core xMin] / double($::dbu)}]
set ::core_y [expr {[$core yMin] / double($::dbu)}]
set ::site_width [expr {[[$row getSite] getWidth] / double($::dbu)}]
set ::row_height [expr {[[$row getSite] getHeight] / double($::dbu)}]

proc on_sites {x} {
  return [expr {$::core_x + round(($x - $::core_x) / $::site_width) * $::site_width}]
}
proc on_rows {y} {
  return [expr {$::core_y + round(($y - $::core_y) / $::row_height) * $::row_height}]
}
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# TILES
# Two rows of four. The south row stands R0 and the north row MX, so that every tile's pin edge
# faces the spine between them. Lanes 0 to 3 run west to east in the north row, 4 to 7 in the
# south. Instance names keep the netlist's escaped brackets.
set edge_margin $::env(TILE_EDGE_MARGIN)
set channel $::env(TILE_CHANNEL)
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sdm_tile"} {
    regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane
    dict set tiles $lane $inst
  }
}
if {[dict size $tiles] != 8} {
  utl::error FLW 920 "Expected eight sdm_tile instances, found [dict size $tiles]"
}
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($::dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($::dbu)}]

set south_y [on_rows $edge_margin]
set north_y [on_rows [expr {$die_height - $edge_margin - $tile_height}]]
set spine_bottom [expr {$south_y + $tile_height}]
set spine_top $north_y
if {$die_width < 2 * $edge_margin + 4 * $tile_width + 3 * $channel} {
  utl::error FLW 921 "Die is too narrow for four tiles and three channels of $channel um"
}

# Each column must stand on the site grid and on the M5 tracks, where the tile's pins are.
set m5_pitch [expr {[[[ord::get_db_tech] findLayer M5] getPitchX] / double($::dbu)}]
dict for {lane inst} $tiles {
  set column [expr {$lane % 4}]
  set x [expr {$edge_margin + $column * ($tile_width + $channel)}]
  if {abs($x - [on_sites $x]) > 1e-6 || abs($x / $m5_pitch - round($x / $m5_pitch)) > 1e-6} {
    utl::error FLW 923 [format "Tile column at %.3f um is off the site grid or the M5 tracks" $x]
  }
  if {$lane < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
}
puts [format "Spine from %.3f to %.3f um, %.2f um high" $spine_bottom $spine_top \
  [expr {$spine_top - $spine_bottom}]]

# REGISTER FILES
# One row across the middle of the spine, centred on the channel that brings the feedback and
# configuration pins down. Their pins are all on the west edge, and each keeps a gap there for
# the hold buffers of its inputs.
set regfiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    regexp {g_sram\\?\[([0-9]+)\\?\]} [$inst getName] -> index
    dict set regfiles $index $inst
  }
}
if {[dict size $regfiles] != 6} {
  utl::error FLW 922 "Expected six register files, found [dict size $regfiles]"
}
set regfile_master [[dict get $regfiles 0] getMaster]
set regfile_width [expr {[$regfile_master getWidth] / double($::dbu)}]
set regfile_height [expr {[$regfile_master getHeight] / double($::dbu)}]
set pin_gap 16.2
set regfile_pitch [expr {$regfile_width + $pin_gap}]
set first_x [expr {$die_width / 2 - 3 * $regfile_pitch + $pin_gap}]
# Their pins are on M4, so they stand on rows that are also on M4 tracks, every 2.16 um.
set row_on_tracks 2.16
set regfile_middle [expr {($spine_bottom + $spine_top - $regfile_height) / 2}]
set regfile_y [expr {$row_on_tracks * round($regfile_middle / $row_on_tracks)}]
foreach index [lsort -integer [dict keys $regfiles]] {
  set inst [dict get $regfiles $index]
  set x [on_sites [expr {$first_x + $index * $regfile_pitch}]]
  place_macro -macro_name [$inst getName] -location [list $x $regfile_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# HALOS AND BLOCKAGES
# An instance's halo box holds the widths on each side, not coordinates, and the tap step cuts the
# rows by it. The tiles take half a channel at each side, so that the channels keep no rows, and one
# row above and below. The three rows between the core edge and the tile rows (the edge strips) hold
# the north and south ports' buffers (flow/top/edge_buffers.tcl). With those buffers in the spine,
# each port's net crossed a tile on about 148 um of M7 behind the integration's BUFx2 driver, and 86
# of the 99 slew misses of run top-08 were on such nets. The halo is the same above and below: the
# box is stored as a rectangle, the tap step turns it with a mirrored tile and the grid generator
# does not, so with 2 um on the spine's side only the grid cut the north strip's straps (PDN-0179 in
# a trial of this floorplan). The spine's side keeps its 2 um by the placement blockages below.
set halo 2.0
set edge_row $::row_height
foreach inst [dict values $tiles] {
  odb::dbBox_create $inst [um [expr {$channel / 2}]] [um $edge_row] [um [expr {$channel / 2}]] \
    [um $edge_row]
}
foreach inst [dict values $regfiles] {
  odb::dbBox_create $inst [um $halo] [um $halo] [um $halo] [um $halo]
}
# The spine's side of each tile row keeps 2 um free of rows, which the tile's halo did before. Rows
# there got taps under the placement blockage below, which detailed placement then failed as not
# in rows (DPL-0004 in a trial of this floorplan).
set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box yMax] > [um $spine_bottom] && [$box yMin] < [um [expr {$spine_bottom + $halo}]])
      || ([$box yMax] > [um [expr {$spine_top - $halo}]] && [$box yMin] < [um $spine_top])} {
    lappend band_rows $row
  }
}
foreach row $band_rows {
  odb::dbRow_destroy $row
}
utl::info FLW 983 "[llength $band_rows] rows removed at the spine's side of the tile rows"

# Every top cell goes into the spine. The tile rows are blocked whole, channels too. The edge strips
# are blocked apart from them, and only for global placement: the post-placement hook removes those
# two blockages by their place (flow/top/post_gpl.tcl) once the ports' buffers stand there.
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [um $south_y]
odb::dbBlockage_create $block [$core xMin] [um $south_y] [$core xMax] \
  [um [expr {$spine_bottom + $halo}]]
odb::dbBlockage_create $block [$core xMin] [um [expr {$spine_top - $halo}]] [$core xMax] \
  [um [expr {$north_y + $tile_height}]]
odb::dbBlockage_create $block [$core xMin] [um [expr {$north_y + $tile_height}]] [$core xMax] \
  [$core yMax]

# PINS
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
proc pin_region {edge from to names} {
  set_io_pin_constraint -group -order -pin_names $names \
    -region [format "%s:%.3f-%.3f" $edge $from $to]
}
# The north and south pins keep off the M7 straps (flow/top/pre_iop.tcl), which cut each edge into
# runs of about 1.9 um, and an ordered group must fit one run (PPL-0093): each pin takes its own
# slot in the band instead.
proc pin_band {edge from to names} {
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $from $to]
}

# Samples enter on the west and the LLRs leave on the east, both along the spine.
set spine_pin_low [expr {$spine_bottom + 2 * $halo}]
set spine_pin_high [expr {$spine_top - 2 * $halo}]
pin_region left $spine_pin_low $spine_pin_high [concat sample_valid [bus_bits sample_data 256]]
pin_region right $spine_pin_low $spine_pin_high [concat llr_valid [bus_bits llr_data 288]]

# The guard links run over the west tiles on M7 to the pattern unit.
set west_low [expr {$edge_margin + $halo}]
set west_high [expr {$edge_margin + $tile_width - $halo}]
pin_band top $west_low $west_high [concat [bus_bits guard_n_in 64] [bus_bits guard_n_out 64]]
pin_band bottom $west_low $west_high [concat [bus_bits guard_s_in 64] [bus_bits guard_s_out 64]]

# Clocks, resets, configuration and feedback come in from the north over the middle channel, and
# the scan pins from the south, so the band reaches over the tiles at each side of the channel. The
# pins keep off the M7 straps, which take about a third of each edge (flow/top/pre_iop.tcl), and
# stand three M7 tracks apart: two apart, global routing found no M7 track over the tile for some
# of them and took them over it on M5 (498 overflows in a trial). Their 116 pins then need 22.3 um
# of free edge, which a band of 36 um gives.
set centre [expr {$die_width / 2}]
set band 18.0
pin_band top [expr {$centre - $band}] [expr {$centre + $band}] \
  [concat cfg_in_valid cfg_in_ready [bus_bits cfg_in_data 32] \
     cfg_out_valid cfg_out_ready [bus_bits cfg_out_data 32] \
     rst_dsp_n clk_dsp clk_fec rst_fec_n \
     fb_valid fb_ready [bus_bits fb_data 42]]
pin_band bottom [expr {$centre - $band}] [expr {$centre + $band}] \
  [concat scan_en test_mode [bus_bits scan_in 36] [bus_bits scan_out 36]]

# The north and south pins stand on M7, which crosses the tiles: their lower layers are the tiles'
# obstructions, and the channels and side margins of the tile rows are closed to M1 to M6 below, so
# that these nets run straight over the tiles on M7 instead of down the unrowed channels on M3.
place_pins -hor_layers M4 -ver_layers M7 -corner_avoidance 0 -min_distance 3 -min_distance_in_tracks

# ROUTING OBSTRUCTIONS
# In each tile row, from the tile's outer edge to the spine: the west and east margins and the three
# channels. The strip between the die edge and the tiles stays open for short jogs at the pins.
# The tile's abstract leaves a strip along its west and east edges open on M1 to M6 (its own core
# margin), and global routing took the north and south nets down those strips on M3 and M5 in run
# top-06 (up to 1,044 ps of slew after repair), so each closed area reaches over them.
set edge_open_left 0
set edge_open_right 0
foreach obstruction [$tile_master getObstructions] {
  if {[[$obstruction getTechLayer] getName] eq "M3"} {
    set edge_open_left [$obstruction xMin]
    set edge_open_right [expr {[$tile_master getWidth] - [$obstruction xMax]}]
  }
}
set closed {}
set columns_x [list [$core xMin]]
for {set column 0} {$column < 4} {incr column} {
  set left [expr {$edge_margin + $column * ($tile_width + $channel)}]
  lappend columns_x [expr {[um $left] + $edge_open_left}] \
    [expr {[um [expr {$left + $tile_width}]] - $edge_open_right}]
}
lappend columns_x [$core xMax]
foreach {x0 x1} $columns_x {
  if {$x1 <= $x0} {
    continue
  }
  lappend closed [list $x0 [um $south_y] $x1 [um $spine_bottom]]
  lappend closed [list $x0 [um $spine_top] $x1 [um [expr {$north_y + $tile_height}]]]
}
set tech [ord::get_db_tech]
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  set layer [$tech findLayer $layer_name]
  foreach box $closed {
    odb::dbObstruction_create $block $layer {*}$box
  }
}
utl::info FLW 924 [format "%d channel and margin areas of the tile rows closed on M1 to M6, with %.2f and %.2f um of the tiles' open edges" \
  [llength $closed] [expr {$edge_open_left / double($::dbu)}] [expr {$edge_open_right / double($::dbu)}]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# PIN ORDER
# West to east along the north edge, which faces the spine. The table is placed west of the
# clock pin and the LLR stage east of it, so the entries come in on the west and the LLRs leave
# on the east. Each bus runs from bit 0 upwards.
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set west_groups [list \
  [bus_bits scan_in 4] \
  [bus_bits table_entry 141] \
  [concat table_valid table_all [bus_bits table_bin 4]] \
  {rst_n scan_en test_mode} \
  [concat sample_valid [bus_bits sample_bin 4]] \
  [bus_bits sample_data 32]]
set east_groups [list \
  [concat llr_valid [bus_bits llr_data 36]] \
  [bus_bits llr_scale 8] \
  [bus_bits scan_out 4]]

# PIN PITCH
# Pins stand on M5 tracks. The clock takes the middle of the edge, and the busier half sets the pitch.
set track_pitch 0.048
set track_offset 0.012
set group_gap 2
set edge_margin 2.0
proc slots {groups gap} {
  set count 0
  foreach group $groups {
    incr count [expr {[llength $group] + $gap}]
  }
  return $count
}
set half_slots [expr {max([slots $west_groups $group_gap], [slots $east_groups $group_gap])}]
set tracks_per_pin [expr {int(($die_width / 2 - $edge_margin) / $track_pitch / $half_slots)}]
if {$tracks_per_pin < 2} {
  utl::error FLW 900 "North edge too short for $half_slots pins a half at two M5 tracks each"
}
set pin_pitch [expr {$tracks_per_pin * $track_pitch}]
set clock_track [expr {round(($die_width / 2 - $track_offset) / $track_pitch)}]
set clock_x [expr {$track_offset + $clock_track * $track_pitch}]

# PIN PLACEMENT
proc place_north {name x y} {
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} \
    -force_to_die_boundary
}

place_north clk_dsp $clock_x $die_top

set x $clock_x
foreach group [lreverse $west_groups] {
  set x [expr {$x - $group_gap * $pin_pitch}]
  foreach name [lreverse $group] {
    set x [expr {$x - $pin_pitch}]
    place_north $name $x $die_top
  }
}
set x $clock_x
foreach group $east_groups {
  set x [expr {$x + $group_gap * $pin_pitch}]
  foreach name $group {
    set x [expr {$x + $pin_pitch}]
    place_north $name $x $die_top
  }
}
puts "North edge pins at [format %.3f $pin_pitch] um, clock at [format %.3f $clock_x] um"

# ROOT CLOCK GATE
# Fixed in the top row under the clock pin, so that the clock enters the tile at one point.
set gates {}
foreach inst [$block getInsts] {
  if {[string match u_root_gate* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 1} {
  utl::error FLW 901 "Expected one clock gate under u_root_gate, found [llength $gates]"
}
set gate [lindex $gates 0]

set top_row {}
foreach row [$block getRows] {
  if {$top_row eq "" || [lindex [$row getOrigin] 1] > [lindex [$top_row getOrigin] 1]} {
    set top_row $row
  }
}
lassign [$top_row getOrigin] row_x row_y
set site_width [[$top_row getSite] getWidth]
set gate_width [[$gate getMaster] getWidth]
set gate_sites [expr {round(($clock_x * $dbu - $gate_width / 2.0 - $row_x) / $site_width)}]
$gate setOrient [$top_row getOrient]
$gate setLocation [expr {$row_x + $gate_sites * $site_width}] $row_y
$gate setPlacementStatus FIRM
puts "Root clock gate [$gate getName] at [$gate getLocation]"

# PINS BACK AT THE DIE EDGE
# flow/top/pre_gpl.tcl moved the north and south pins to the spine's edge for global placement.
if {![info exists ::projected_pins]} {
  utl::error FLW 935 "The north and south pins were not moved for global placement"
}
foreach record $::projected_pins {
  lassign $record bterm side status boxes
  ::set_pin_boxes $bterm $status $boxes
}
utl::info FLW 936 "[llength $::projected_pins] north and south pins back at the die edge"

# GUARD INPUT REGISTERS
# The guard samples from the neighbouring slices are registered at the port (guard_n_q, guard_s_q)
# and squared in the pattern unit in the next cycle. Their input delay leaves 589 ps for the wire
# from the die edge, while the squares take most of their own cycle. Global placement pulls these
# registers toward their pins: in run top-05 guard_s_q[40] stood at the spine's southern edge,
# 176 um from its capture register, and the squares missed setup by 147 ps after global routing.
# Each register moves to the centre of the cells that it drives, and the input wire from the pin
# gets its buffers in the repair that follows. The chains are stitched after the move.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
set distance 0.0
set farthest 0.0
foreach inst [$block getInsts] {
  if {![regexp {^guard_[ns]_q} [$inst getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal] || [$load getInst] eq $inst} {
        continue
      }
      set box [[$load getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr loads
    }
  }
  if {$loads == 0} {
    utl::warn FLW 931 "Guard register [$inst getName] drives no cell and is not moved"
    continue
  }
  set box [$inst getBBox]
  set old_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set old_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set new_x [expr {$sum_x / $loads}]
  set new_y [expr {$sum_y / $loads}]
  set half_width [expr {([$box xMax] - [$box xMin]) / 2.0}]
  set half_height [expr {([$box yMax] - [$box yMin]) / 2.0}]
  $inst setLocation [expr {round($new_x - $half_width)}] [expr {round($new_y - $half_height)}]
  $inst setPlacementStatus PLACED
  set step [expr {(abs($new_x - $old_x) + abs($new_y - $old_y)) / $dbu}]
  set distance [expr {$distance + $step}]
  if {$step > $farthest} {
    set farthest $step
  }
  incr moved
}
if {$moved == 0} {
  utl::error FLW 930 "No guard input register (guard_n_q, guard_s_q) found to move"
}
utl::info FLW 932 [format "%d guard input registers moved to the centre of their loads, %.1f um on average, at most %.1f um" \
  $moved [expr {$distance / $moved}] $farthest]

source flow/common/scan_stitch.tcl

source flow/top/edge_buffers.tcl

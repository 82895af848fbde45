# CLOCK CELLS ON RAIL STUBS
# A row's M1 and M2 rails take the supply from the M5 straps through via stacks every 5.4 um for
# each net (flow/top/pdn.tcl), so no cell in an open row is more than 2.7 um from a via, with a via
# on each side. The straps stop short of the register files, and a row that ends at a register
# file's side has a stub beyond its last via, fed from one end. In run top-20 sign-off read its
# worst VDD drop, 11.2 mV (1.6043% against 1.6%), at clkbuf_3_2__f_u_inverter.clk, a BUFx16f at the
# west end of the row segment between g_sram[1] and g_sram[2], 4.3 um west of the segment's first
# VDD via: the rail at that via read 7.3 mV, and the rows around about 6 mV. A clock cell's
# current switches at the clock's full rate, so a cell that drives a clock net and stands more than
# HALF um from its rails' nearest via (of either supply net) is set with its centre on the nearest
# via of its VDD rail, and legalized there with the ECO's changed cells. Sourced by
# flow/top/eco.tcl.

# The x centres of each net's M2-to-M3 vias, by the y centre of the rail, in database units.
proc rail_vias {block net_name} {
  set vias {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {![string match VIA23* [$via getName]]} {
        continue
      }
      dict lappend vias [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return $vias
}

# The distance from x to the nearest via on the rail at an edge of the cell, and that via's x, or
# {} when neither edge of the cell has a via of the net.
proc rail_nearest {vias box x} {
  foreach y [list [$box yMin] [$box yMax]] {
    if {[dict exists $vias $y]} {
      set best ""
      foreach via_x [dict get $vias $y] {
        if {$best eq "" || abs($via_x - $x) < abs($best - $x)} {
          set best $via_x
        }
      }
      return [list [expr {abs($best - $x)}] $best]
    }
  }
  return {}
}

proc rail_clock_cells {block} {
  set cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend cells [$iterm getInst]
      }
    }
  }
  return [lsort -unique $cells]
}

# The worst distance of a cell from its rails' vias, in um, and the x of its VDD rail's nearest via.
proc rail_distance {block vdd vss inst} {
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set power [rail_nearest $vdd $box $x]
  set ground [rail_nearest $vss $box $x]
  if {![llength $power] || ![llength $ground]} {
    return {}
  }
  return [list [expr {max([lindex $power 0], [lindex $ground 0]) / double($dbu)}] [lindex $power 1]]
}

proc rail_stubs_move {half} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set vdd [rail_vias $block VDD]
  set vss [rail_vias $block VSS]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set moved {}
  foreach inst [rail_clock_cells $block] {
    set found [rail_distance $block $vdd $vss $inst]
    if {![llength $found]} {
      utl::warn FLW 905 "[$inst getName]: no supply via on the rails at its edges; left"
      continue
    }
    lassign $found distance via_x
    if {$distance <= $half} {
      continue
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set origin_x [expr {[$box xMin] - $x}]
    set target [expr {$via_x - [$box getDX] / 2 - $origin_x}]
    set target [expr {round($target / double($site)) * $site}]
    $inst setPlacementStatus PLACED
    $inst setLocation $target $y
    utl::info FLW 906 [format "%s (%s): %.2f um from its rails' nearest via, set at x %.3f" [$inst getName] \
      [[$inst getMaster] getName] $distance [expr {$target / double($dbu)}]]
    lappend moved $inst
  }
  utl::info FLW 907 "[llength $moved] clock cells on rail stubs moved to a via"
  return $moved
}

# After legalization: each moved cell's distance again, and its nets, which the ECO routes again.
proc rail_stubs_nets {moved half} {
  set block [ord::get_db_block]
  set vdd [rail_vias $block VDD]
  set vss [rail_vias $block VSS]
  set nets {}
  foreach inst $moved {
    set found [rail_distance $block $vdd $vss $inst]
    if {![llength $found] || [lindex $found 0] > $half} {
      utl::warn FLW 908 "[$inst getName]: legalized [expr {[llength $found] ? [format %.2f [lindex $found 0]] : {with no via}}] um from its rails' nearest via"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Floorplan and scan rules of the placed tile, from the database named by env(TILE_ODB)
# and the flow settings in env(TILE_CONFIG). Prints one line per rule and exits 1 on any miss.
read_db $::env(TILE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {rule ok text} {
  global failures
  if {$ok} {
    puts "PASS $rule: $text"
  } else {
    puts "FAIL $rule: $text"
    incr failures
  }
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set aspect [expr {$height / $width}]
verdict aspect [expr {$aspect >= 1.15 && $aspect <= 1.35}] \
  [format "height %.2f over width %.2f um is %.3f (plan 1.25)" $height $width $aspect]

# UTILIZATION
# Cells and taps over the core, fill and decap aside. At placement the tree and repair are still to
# come, so the limit is the final 52%.
set cell_area 0.0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[string match "DFF*" [$master getName]]} {
    incr flops
  }
  if {[string match "SDF*" [$master getName]]} {
    incr scan_flops
  }
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {$cell_area / $core_area}]
verdict utilization [expr {$utilization > 0.35 && $utilization <= 0.52}] \
  [format "%.1f%% of %.0f um2" [expr {100 * $utilization}] $core_area]

# SCAN FLOPS
verdict scan_flops [expr {$flops == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, $flops plain flops"

# SCAN CHAINS
# Each chain is followed from its scan_in net through the SI pins. It must reach scan_out with every
# scan flop used once, and the four chains must differ by at most one flop. The chain may start
# behind its input buffer (flow/common/scan_out_buffers.tcl).
set lengths {}
set chained 0
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    set output [[$iterm getInst] findITerm Y]
    if {[llength [$net getITerms]] == 1 && [string match BUF* [[[$iterm getInst] getMaster] getName]]
        && $output ne "NULL"} {
      set net [$output getNet]
    }
  }
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    if {[llength [$net getBTerms]] > 0 && [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\[$chain\]"] >= 0} {
      set ended 1
      break
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $iterm
      }
    }
    if {$next eq "NULL"} {
      # The port may sit behind its output buffer.
      foreach iterm [$net getITerms] {
        set output [[$iterm getInst] findITerm Y]
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"
            && [lsearch -exact [lmap bterm [[$output getNet] getBTerms] {$bterm getName}] "scan_out\[$chain\]"] >= 0} {
          set ended 1
        }
      }
      break
    }
    incr length
    set net [[[$next getInst] findITerm QN] getNet]
  }
  lappend lengths [expr {$ended ? $length : -1}]
  incr chained $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
verdict scan_chains [expr {$shortest > 0 && $longest - $shortest <= 1 && $chained == $scan_flops}] \
  "chain lengths $lengths (-1 for a chain that does not reach scan_out), $chained of $scan_flops flops"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
verdict supplies [expr {$unconnected == 0}] "$unconnected supply pins on no net"

# PIN SIDES AND LAYERS
set die_top [$die yMax]
set off_edge {}
set high_layer {}
set clock_x ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] != $die_top} {
        lappend off_edge [$bterm getName]
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M2 M3 M4 M5 M6}} {
        lappend high_layer "[$bterm getName]/$layer"
      }
      if {[$bterm getName] eq "clk_dsp"} {
        set clock_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
}
verdict pin_side [expr {[llength $off_edge] == 0}] \
  "[llength $off_edge] signal pins off the north edge [lrange $off_edge 0 4]"
verdict pin_layers [expr {[llength $high_layer] == 0}] \
  "[llength $high_layer] pins outside M2 to M6 [lrange $high_layer 0 4]"
set clock_ok [expr {$clock_x ne "" && abs($clock_x - $width / 2) < 2.0}]
verdict clock_pin $clock_ok "clock pin at x = $clock_x um, middle at [format %.2f [expr {$width / 2}]] um"

# ROOT CLOCK GATE
set gate [$block findInst u_root_gate.u_icg]
if {$gate eq "NULL"} {
  verdict root_gate 0 "u_root_gate.u_icg not found"
} else {
  set box [$gate getBBox]
  set gate_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set gate_y [expr {[$box yMax] / $dbu}]
  set distance [expr {abs($gate_x - $clock_x) + abs($height - $gate_y)}]
  verdict root_gate [expr {$clock_x ne "" && $distance < 10.0}] \
    [format "root gate %.1f um from the clock pin" $distance]
}

# FLOW SETTINGS
set config [read [open $::env(TILE_CONFIG)]]
set top_layer ""
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> top_layer
verdict routing_layers [expr {$top_layer eq "M6"}] "MAX_ROUTING_LAYER is '$top_layer' (M6 planned)"

puts "$failures rules failed"
if {$failures > 0} {
  exit 1
}

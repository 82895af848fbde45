# REGISTERS ON THE TREE'S TRUNK
# The tree builder can hang a register on a trunk net, one that also drives tree buffers. In run
# top-20 it hung sample_data_q[28], at the die's west edge, on clknet_2_0_0_clk_dsp_inner_regs,
# whose driver (a BUFx16f) stands 72 um away, and sign-off read 176.08 ps of slew at its clock pin
# at TT against 60 ps; the leaf buffer clkbuf_leaf_52_clk_dsp_inner_regs stood 6 um from it. The
# leaf step before this one upsizes a leaf's driver, which does nothing for a BUFx16f. So a
# register clock pin over LIMIT ps at SS on a trunk net moves to the leaf net of that trunk's
# subtree whose driver is nearest to the register. Returns the nets whose pins changed, which the
# ECO routes again. Sourced by flow/top/eco.tcl.

# A tree cell: a buffer or inverter that drives a clock net.
proc trunk_tree_output {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
    return ""
  }
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal]} {
      set net [$out getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return $net
      }
    }
  }
  return ""
}

proc trunk_is_register_clock {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && \
    [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]}]
}

# The nets below net that drive registers and no tree cell, with their drivers.
proc trunk_leaves {net} {
  set leaves {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    set below {}
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set out [trunk_tree_output $iterm]
      if {$out ne ""} {
        lappend below $out
      }
    }
    if {![llength $below] && $current ne $net} {
      set driver ""
      set flops 0
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[trunk_is_register_clock $iterm]} {
          incr flops
        }
      }
      if {$driver ne "" && $flops} {
        lappend leaves $current $driver
      }
    }
    lappend todo {*}$below
  }
  return $leaves
}

proc trunk_registers_down {limit} {
  set block [ord::get_db_block]
  set changed {}
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set trunk 0
    set over {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[trunk_tree_output $iterm] ne ""} {
        set trunk 1
      } elseif {[trunk_is_register_clock $iterm]} {
        set pin [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/CLK"]
        set slew [get_property $pin slew_max]
        if {$slew > $limit} {
          lappend over $iterm $slew
        }
      }
    }
    if {!$trunk || ![llength $over]} {
      continue
    }
    set leaves [trunk_leaves $net]
    foreach {iterm slew} $over {
      set register [$iterm getInst]
      lassign [$register getLocation] rx ry
      set best ""
      set best_distance 0
      foreach {leaf driver} $leaves {
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $rx) + abs($dy - $ry)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        utl::warn FLW 902 [format "%s/CLK: %.1f ps at SS on trunk net %s, which has no leaf below it; left" \
          [$register getName] $slew [$net getName]]
        continue
      }
      $iterm disconnect
      $iterm connect $best
      set dbu [$block getDbUnitsPerMicron]
      utl::info FLW 903 [format "%s/CLK: %.1f ps at SS on trunk net %s, moved to leaf %s, its driver %.1f um away" \
        [$register getName] $slew [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
      lappend changed $net $best
      incr moved
    }
  }
  utl::info FLW 904 "$moved register clock pins moved from trunk nets to leaves"
  return $changed
}

# CLOCK SPREAD ACROSS THE HIERARCHY
# The limit on clk_dsp's skew (100 ps at SS) holds across both levels, from the port to every
# register of the top and of the tiles (scripts/clock_report.tcl measures it flat). The tree builder
# and the gated branch balance (flow/top/clock_balance.tcl) match the mean arrivals of the branches,
# not their extremes: on run top-21's routed top, flat with tile-10, the report read 422.7 to
# 545.4 ps, with the tiles' registers at 463 to 510 ps and 47 of the top's under 440 ps
# (g_lane[1].spine_table_entry, a leaf of the ungated tree, the earliest).
#
# On the routed parasitics, this step finds the latest sink of the clock, a tile's being its clock
# pin's arrival and the latest clock tree path that the tile's Liberty gives, and delays every sink
# that arrives more than LIMIT - MARGIN ps before it by a chain of buffers. Only delay is added,
# so the latest sink stays as built. Where all the loads of a leaf driver are sinks, the chain
# stands ahead of that driver and delays its whole leaf; elsewhere it stands ahead of the early
# sinks of a net alone. A chain is cut short where it would take a sink of the same net past the
# latest less its margin. A chain's buffers stand on the row under their loads' centre, so that
# the rail-stub step (flow/top/rail_stubs.tcl), which runs next, judges them. Sourced by
# flow/top/eco.tcl, which runs it in the first pass only.

namespace eval clock_spread {
  # A chain's buffer, and the strong one that drives more than drive_limit sinks directly.
  variable buffer_cell BUFx4_ASAP7_75t_L
  variable strong_cell BUFx16f_ASAP7_75t_L
  variable drive_limit 8
  # The delay of one chain buffer at SS as the step counts it: the gated branch balance's buffers
  # of the same cell read 24.7 and 27.0 ps at SS in run top-19's global route.
  variable step 25.0
  variable added 0
}

# A hardened block's clock tree paths, {earliest latest} rise from its Liberty, or "" for a block
# without them (the register files). It reads them as clock_balance::tree_latency does, which keeps
# only their mean; that one is a stage input of the clock tree, so it was left as it is.
proc clock_spread::tree_range {master_name} {
  set libs [expr {[info exists ::env(ADDITIONAL_LIBS)] ? $::env(ADDITIONAL_LIBS) : ""}]
  foreach path $libs {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set start [string first "cell (\"$master_name\")" $text]
    if {$start < 0} {
      continue
    }
    set rises {}
    foreach {all kind rise} [regexp -all -inline \
        {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\);} \
        [string range $text $start end]] {
      dict set rises $kind $rise
    }
    if {[dict exists $rises min] && [dict exists $rises max]} {
      return [list [dict get $rises min] [dict get $rises max]]
    }
    return ""
  }
  return ""
}

proc clock_spread::pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc clock_spread::is_register {master} {
  set name [$master getName]
  return [expr {[string match SDF* $name] || [string match DFF* $name] || [string match ASYNC_DFF* $name]}]
}

# Whether a cell drives anything: the tree builder's dummy loads (clkload*) drive nothing, so a
# leaf with one is still a leaf.
proc clock_spread::drives_any {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_register $master]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

# Every sink of the clock port's tree, through buffers, inverters and clock gates: a list of
# {iterm earliest latest} with the arrivals at SS. A tile's sink spans its clock tree paths; a
# register file's is its clock pin.
proc clock_spread::sinks {clock_port ranges_var} {
  upvar 1 $ranges_var ranges
  set block [ord::get_db_block]
  set found {}
  set pending [list [[$block findBTerm $clock_port] getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set mterm [[$iterm getMTerm] getName]
      if {[is_register $master]} {
        if {$mterm eq "CLK"} {
          set arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
          lappend found [list $iterm $arrival $arrival]
        }
      } elseif {[$master isBlock]} {
        set master_name [$master getName]
        if {![dict exists $ranges $master_name]} {
          dict set ranges $master_name [tree_range $master_name]
        }
        set range [dict get $ranges $master_name]
        set arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
        if {$range eq ""} {
          lappend found [list $iterm $arrival $arrival]
        } else {
          lappend found [list $iterm [expr {$arrival + [lindex $range 0]}] [expr {$arrival + [lindex $range 1]}]]
        }
      } else {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# The number of chain buffers in the database.
proc clock_spread::chains {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkspread_buf_* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# The origin of a cell at x y (database units) on the row that holds that point, at a site
# boundary, or x y itself off the rows.
proc clock_spread::on_row {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set site [[$row getSite] getWidth]
      return [list [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}] [$box yMin]]
    }
  }
  return [list $x $y]
}

# A chain of count buffers ahead of the given load pins (iterms), placed at their centre; the first
# buffer drives the pins and each next one the buffer before.
proc clock_spread::chain {loads count} {
  variable buffer_cell
  variable strong_cell
  variable drive_limit
  variable added
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set xs 0.0
  set ys 0.0
  set pins {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    lappend pins [pin_name $iterm]
  }
  lassign [on_row [expr {round($xs / [llength $loads])}] [expr {round($ys / [llength $loads])}]] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set cell [expr {[llength $loads] > $drive_limit ? $strong_cell : $buffer_cell}]
  set first [lindex $loads 0]
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -buffer_name clkspread_buf_$added \
      -net_name clkspread_net_$added -location $location
    incr added
    # The new buffer drives the first load now. The ECO's later steps and passes tell the clock
    # nets by their type.
    set out [$first getNet]
    set buffer ""
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || [[$buffer getMaster] getName] ne $cell} {
      utl::error FLW 947 "No $cell drives [pin_name $first] after its insertion"
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set first [$buffer findITerm A]
    $out setSigType CLOCK
    [$first getNet] setSigType CLOCK
    set cell $buffer_cell
    set pins [list [pin_name $first]]
  }
}

proc clock_spread::run {clock_port limit margin} {
  variable step
  variable added
  set start $added
  set ranges {}
  set sinks [sinks $clock_port ranges]
  if {![llength $sinks]} {
    utl::error FLW 965 "$clock_port reaches no sink"
  }
  set latest ""
  set earliest ""
  foreach sink $sinks {
    lassign $sink iterm early late
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
  }
  set target [expr {$latest - $limit + $margin}]
  set ceiling [expr {$latest - $margin}]
  utl::info FLW 966 [format "%s: %d sinks from %.1f to %.1f ps (spread %.1f ps); sinks before %.1f ps are delayed" \
    $clock_port [llength $sinks] $earliest $latest [expr {$latest - $earliest}] $target]

  # The sinks by the net that drives them.
  set by_net {}
  foreach sink $sinks {
    dict lappend by_net [[[lindex $sink 0] getNet] getName] $sink
  }
  set block [ord::get_db_block]
  set chains 0
  set short 0
  dict for {net_name net_sinks} $by_net {
    set net_early ""
    set net_late ""
    set early_loads {}
    set early_late ""
    foreach sink $net_sinks {
      lassign $sink iterm early late
      set net_early [expr {$net_early eq "" ? $early : min($net_early, $early)}]
      set net_late [expr {$net_late eq "" ? $late : max($net_late, $late)}]
      if {$early < $target} {
        lappend early_loads $iterm
        set early_late [expr {$early_late eq "" ? $late : max($early_late, $late)}]
      }
    }
    if {![llength $early_loads]} {
      continue
    }
    set net [$block findNet $net_name]
    set driver ""
    set other_loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && [drives_any [$iterm getInst]]} {
        incr other_loads
      }
    }
    set other_loads [expr {$other_loads - [llength $net_sinks]}]
    # A whole leaf is delayed ahead of its driver; otherwise the early sinks alone.
    if {$driver ne "" && !$other_loads && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set loads [list [[$driver getInst] findITerm A]]
      set moved_late $net_late
      set what "leaf $net_name"
    } else {
      set loads $early_loads
      set moved_late $early_late
      set what "[llength $early_loads] of [llength $net_sinks] sinks on $net_name"
    }
    set count [expr {int(ceil(($target - $net_early) / $step))}]
    set room [expr {int(floor(($ceiling - $moved_late) / $step))}]
    if {$room < $count} {
      utl::warn FLW 967 [format "%s: %d buffers would take it past %.1f ps; %d" $what $count $ceiling \
        [expr {max($room, 0)}]]
      set count [expr {max($room, 0)}]
      incr short
    }
    if {!$count} {
      continue
    }
    utl::info FLW 968 [format "%s: earliest %.1f ps, %d buffers" $what $net_early $count]
    chain $loads $count
    incr chains
  }
  utl::info FLW 969 "$clock_port: [expr {$added - $start}] buffers in $chains chains, $short cut short"
  return [expr {$added - $start}]
}

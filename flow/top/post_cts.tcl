# REGISTER FILE CLOCKS
# Each register file's clock pins (25 fF each) hang on a buffer of their own beside the file's west
# edge, which the leaf of the nearest flop on the same clock drives. Hung on that leaf directly, in
# run top-07 two files' four pins (100 fF) shared one leaf with eight flops, whose clock pins then
# saw up to 85 ps of slew at TT against sign-off's 60 ps. The buffer stands left of the pins, past
# the file's 2 um halo; the legalization after timing repair puts it on the rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
if {$buffer_master eq "NULL"} {
  utl::error FLW 953 "No BUFx16f_ASAP7_75t_SL for the register file clocks"
}
set regfile_buffers {}
foreach entry $::regfile_clocks {
  lassign $entry inst_name pin flops
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm $pin] getAvgXY] found pin_x pin_y
  set nearest ""
  set best 1e18
  foreach flop_name $flops {
    lassign [[$block findInst $flop_name] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $flop_name
    }
  }
  set leaf [[[$block findInst $nearest] findITerm CLK] getNet]
  set key [list $inst_name [$leaf getName]]
  if {![dict exists $regfile_buffers $key]} {
    set name "regfile_clkbuf_[dict size $regfile_buffers]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    set x [expr {round([[$inst getBBox] xMin] - 2.5 * $dbu - [$buffer_master getWidth])}]
    $buffer setLocation $x [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    dict set regfile_buffers $key $net
    utl::info FLW 952 "$inst_name clock buffer $name on [$leaf getName], beside $nearest"
  }
  [$inst findITerm $pin] connect [dict get $regfile_buffers $key]
}
utl::info FLW 954 "[dict size $regfile_buffers] register file clock buffers"

# FAR SINKS
# The tree builder's clusters leave a few registers far from their leaf's driver: in run top-07
# sample_valid_q stood 100 um east of the other five registers of its leaf, and its clock pin saw
# 72 ps of slew at TT behind the strongest buffer. A register whose clock pin lies more than 40 um
# from its leaf's driver moves to the leaf of the same tree whose driver is nearest, when that one
# is at most half as far. The leaves of one tree are balanced against each other, so the move keeps
# the register's clock arrival about where it was. A register more than 80 um from its leaf's
# driver with no such leaf near it gets a leaf of its own: a buffer of its leaf driver's kind halfway
# between that driver and the register, fed by the net that feeds that driver, so that it sits at
# the same depth of the tree. So does one whose nearer leaf would still be more than 40 um away: in
# run top-15 g_lane[5].tile_rst_n moved from a leaf 136 um away to one 67 um away, and its clock pin
# saw 61.6 ps of slew at TT (sign-off's limit: 60 ps). Placed beside the register, the new buffer
# drew the feed net the whole way: in run top-17 clkbuf_far_4/A, 110 um from the leaf driver of
# g_lane[3].tile_rst_n, read 323.8 ps at FF against the limit of 320.
set far_limit [expr {40.0 * $dbu}]
set own_leaf_limit [expr {80.0 * $dbu}]
set leaves {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      dict lappend leaves $tree [list $net $x $y]
    }
  }
}
set moved 0
set far_leaves 0
dict for {tree drivers} $leaves {
  foreach driver $drivers {
    lassign $driver net driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= $far_limit} {
        continue
      }
      set best_net ""
      set best [expr {$distance / 2.0}]
      foreach other $drivers {
        lassign $other other_net other_x other_y
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_net ne $net && $other_distance <= $best} {
          set best $other_distance
          set best_net $other_net
        }
      }
      if {$best_net ne "" && $best > $far_limit && $distance > $own_leaf_limit} {
        set best_net ""
      }
      if {$best_net eq "" && $distance <= $own_leaf_limit} {
        continue
      }
      if {$best_net eq ""} {
        set leaf_driver ""
        foreach driver_iterm [$net getITerms] {
          if {[$driver_iterm isOutputSignal]} {
            set leaf_driver [$driver_iterm getInst]
          }
        }
        if {$leaf_driver eq "" || [$leaf_driver findITerm A] eq "NULL"} {
          utl::warn FLW 957 "No buffer drives [$net getName]; [[$iterm getInst] getName] stays on it"
          continue
        }
        set feed [[$leaf_driver findITerm A] getNet]
        set name "clkbuf_far_[incr far_leaves]"
        set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
        set best_net [odb::dbNet_create $block "${name}_out"]
        $best_net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $best_net
        $buffer setLocation [expr {round(($x + $driver_x) / 2.0)}] [expr {round(($y + $driver_y) / 2.0)}]
        $buffer setPlacementStatus PLACED
        set best [expr {$distance / 2.0}]
      }
      $iterm disconnect
      $iterm connect $best_net
      incr moved
      utl::info FLW 955 [format "%s from %s (%.1f um) to %s (%.1f um)" \
        [[$iterm getInst] getName] [$net getName] [expr {$distance / $dbu}] [$best_net getName] \
        [expr {$best / $dbu}]]
    }
  }
}
utl::info FLW 956 "$moved registers moved to a nearer leaf of their tree, $far_leaves of them to a leaf of their own"

# GATED BRANCHES
# Each early branch behind a clock gate is delayed toward the latest one (flow/top/clock_balance.tcl).
source flow/top/clock_balance.tcl
set_propagated_clock [all_clocks]
clock_balance::run clk_dsp

source flow/common/post_cts.tcl

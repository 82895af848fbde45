# REGISTER FILE CLOCKS
set block [ord::get_db_block]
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
  [$inst findITerm $pin] connect $leaf
  utl::info FLW 952 "$inst_name/$pin on [$leaf getName], beside $nearest"
}

# GATED BRANCHES
# Each early branch behind a clock gate is delayed toward the latest one (flow/top/clock_balance.tcl).
source flow/top/clock_balance.tcl
set_propagated_clock [all_clocks]
clock_balance::run clk_dsp

source flow/common/post_cts.tcl

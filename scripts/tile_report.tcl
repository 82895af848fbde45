source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
# Clock wires as the flow estimates them from the tree on
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set report_dir $::env(REPORTS_DIR)

# SLACK
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 -format full_clock_expanded > $report_dir/${stage}_setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $report_dir/${stage}_hold_fast.rpt

# WORST PATHS
# One line a path: slack, data arrival, cell levels, highest fanout on the way, ends.
proc path_summary {path_end} {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set levels 0
  set fanout_max 0
  # Pins run from the endpoint back to the launching clock; the data path ends at the start pin.
  foreach pin [$path pins] {
    if {[$pin is_driver]} {
      set net [$pin net]
      if {$net ne "NULL"} {
        set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
        set fanout_max [expr {max($fanout_max, $fanout)}]
      }
      if {$pin eq $start} {
        break
      }
      incr levels
    }
  }
  return [format "%7.1f %7.1f %3d %4d  %s -> %s" [sta::time_sta_ui [$path_end slack]] \
    [sta::time_sta_ui [$path arrival]] $levels $fanout_max [get_full_name $start] \
    [get_full_name [$path_end pin]]]
}
set summary [open $report_dir/${stage}_worst_paths.txt w]
puts $summary "  slack arrival lvl fanout  startpoint -> endpoint (ps, slow corner)"
foreach path_end [find_timing_paths -scenes slow -path_delay max -group_path_count 200 \
    -endpoint_path_count 1 -sort_by_slack] {
  puts $summary [path_summary $path_end]
}
close $summary

# Failing endpoints of each register group, named without the bit index, and the worst path into it.
set counts [dict create]
set worst [dict create]
foreach path_end [find_timing_paths -scenes slow -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0] {
  regsub {\[[0-9]+\].*$} [get_full_name [$path_end pin]] {} group
  if {![dict exists $worst $group]} {
    dict set worst $group [path_summary $path_end]
  }
  dict incr counts $group
}
set by_group [open $report_dir/${stage}_worst_by_group.txt w]
puts $by_group "endpoints  slack arrival lvl fanout  startpoint -> endpoint (ps, slow corner)"
dict for {group count} $counts {
  puts $by_group [format "%9d %s" $count [dict get $worst $group]]
}
close $by_group
puts "Failing endpoints by register group:"
puts [exec cat $report_dir/${stage}_worst_by_group.txt]

puts "Worst paths:"
puts [exec head -21 $report_dir/${stage}_worst_paths.txt]

# FLAVORS
set counts [dict create L 0 R 0 SL 0]
set cell_area 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor] && ![string match TAPCELL* [$master getName]]} {
    dict incr counts $flavor
  }
}
set logic_cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set slvt_pct [expr {100.0 * [dict get $counts SL] / $logic_cells}]
puts [format "Cells %d (taps aside): LVT %d, RVT %d, SLVT %d (%.1f%%)" $logic_cells \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $slvt_pct]

# UTILIZATION
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area [expr {$cell_area / double($dbu) / $dbu}]
puts [format "Core %.2f x %.2f um, cells with taps %.0f um2, utilization %.1f%%" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $cell_area \
  [expr {100 * $cell_area / $core_area}]]

# LAYOUT FOR THE PICTURE
write_def $::env(RESULTS_DIR)/$stage.def

if {$slvt_pct > 32.0} {
  utl::error FLW 995 [format "SLVT share %.1f%% is above its limit of 32%%" $slvt_pct]
}

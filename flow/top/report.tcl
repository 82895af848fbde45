source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
estimate_parasitics -placement
set report_dir $::env(REPORTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLACK
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 -format full_clock_expanded > $report_dir/${stage}_setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $report_dir/${stage}_hold_fast.rpt

# WORST PATHS
# One line a path, worst first, and the count of failing endpoints by register group.
set summary [open $report_dir/${stage}_worst_paths.txt w]
puts $summary "  slack arrival  startpoint -> endpoint (ps, slow corner)"
set groups [dict create]
set data_worst 0
set data_total 0
set data_count 0
foreach path_end [find_timing_paths -scenes slow -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
  set path [$path_end path]
  set start [get_full_name [[$path start_path] pin]]
  set end [get_full_name [$path_end pin]]
  set line [format "%7.1f %7.1f  %s -> %s" [sta::time_sta_ui [$path_end slack]] \
    [sta::time_sta_ui [$path arrival]] $start $end]
  puts $summary $line
  # scan_en and test_mode are held in function, so their paths are counted apart.
  if {$start ni {scan_en test_mode}} {
    set slack [sta::time_sta_ui [$path_end slack]]
    set data_worst [expr {min($data_worst, $slack)}]
    set data_total [expr {$data_total + $slack}]
    incr data_count
  }
  regsub {\[[0-9]+\].*$} $end {} group
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 $line]
  }
  dict set groups $group [lreplace [dict get $groups $group] 0 0 \
    [expr {[lindex [dict get $groups $group] 0] + 1}]]
}
close $summary
puts [format "slow, paths from other than scan_en and test_mode: WNS %.1f ps, TNS %.1f ps, %d endpoints" \
  $data_worst $data_total $data_count]
puts "Failing endpoints by register group:"
dict for {group entry} $groups {
  puts [format "%7d %s" {*}$entry]
}

# SPINE COPIES
foreach name {tile_rst_n spine_valid spine_sample spine_bin spine_scale spine_table_valid spine_table_all
    spine_table_bin spine_table_entry spine_llr} {
  set lanes {}
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[string match "g_lane\\\[*\\\].$name*" $inst_name]} {
      regexp {g_lane\[([0-9]+)\]} $inst_name -> lane
      lappend lanes $lane
    }
  }
  puts "Spine register $name: [llength [lsort -unique $lanes]] lanes"
}

# MACROS
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] ||
      [$box yMax] > [$die yMax]} {
    puts "Macro [$inst getName] lies outside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "Macro [$inst getName] overlaps [$other getName]"
    }
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
  puts [format "%-50s %-18s %s (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals \
        -error_file $report_dir/${stage}_grid_$net.rpt} message]} {
    puts "Grid check on $net failed: $message"
  }
}

# PLACEMENT
check_placement -verbose
report_design_area
set cell_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
puts [format "Top cells %d (taps and macros aside), %.0f um2" $cells \
  [expr {$cell_area / double($dbu) / $dbu}]]

# LAYOUT FOR THE PICTURE
write_def $::env(RESULTS_DIR)/$stage.def

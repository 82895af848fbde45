# Flat timing of gabbro_sdm with the tiles' own netlists and parasitics, one corner a run:
#   CORNER=slow sta -no_splash -exit scripts/flat_sta.tcl     (inputs: see flat_load.tcl)
# Exits 1 when it cannot measure and 2 when a slack is negative. Seen to fail on a bad input with
#   TILE_SPEF=build/missing.spef sta -no_splash -exit scripts/flat_sta.tcl
source [file join [file dirname [info script]] flat_load.tcl]

# SLACK
set figures {}
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  if {![string is double -strict $worst] || ![string is double -strict $total]} {
    fail "no $check slack was found"
  }
  dict set figures $check $worst
  puts [format "%s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $corner $check $worst $total $failing]
}

# WORST PATHS
puts "\nWorst setup endpoints:"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
puts "\nWorst hold endpoints:"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
set main_check [dict get {slow max fast min} $corner]
report_checks -path_delay $main_check -fields {slew cap fanout} -format full_clock_expanded -digits 1

set failed 0
foreach check {setup hold} {
  set worst [dict get $figures $check]
  set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
  puts [format "%s %s %s: WNS %.1f ps, limit 0 ps" $verdict $corner $check $worst]
  if {$worst < 0} {
    set failed 1
  }
}
exit [expr {$failed ? 2 : 0}]

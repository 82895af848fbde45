# Standard-cell power of the flat gabbro_sdm for the activity windows that power_ratio.py simulates:
#   WORKLOAD_SAIF=... IDLE_SAIF=... CORNER=typical sta -no_splash -exit scripts/power_report.tcl
# Exits 1 when it cannot measure. Seen to fail on a bad input with
#   WORKLOAD_SAIF=build/missing.saif IDLE_SAIF=build/missing.saif sta -no_splash -exit scripts/power_report.tcl
foreach case {workload idle} {
  set variable [string toupper $case]_SAIF
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    puts stderr "ERROR: $variable names no activity file"
    exit 1
  }
  set saif($case) $::env($variable)
}
set ::flat_constraints 0
source [file join [file dirname [info script]] flat_load.tcl]

# PORTS AND REFERENCE CLOCK
# Only the SDC's drivers and loads are taken. A clock on the ports would set the rate of every pin
# ahead of the clock gates, where the simulation has the real one. The virtual clock stands in for
# the timer's missing reference period, which it otherwise takes as infinite.
create_clock -name activity_reference -period 909
foreach sdc $sdc_files {
  foreach line [split [read [open $sdc]] "\n"] {
    if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
      eval $line
    }
  }
}

# POWER
# Pins on no net, such as open outputs, carry no activity and draw no switching power.
set leaf_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_leaf] && ![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
    lappend leaf_pins $pin
  }
}
foreach case {workload idle} {
  sta::redirect_string_begin
  set failed [catch {read_saif -scope power_window/bench/dut $saif($case)} message]
  set log [sta::redirect_string_end]
  if {$failed || ![regexp {Annotated (\d+) pin activities} $log]} {
    fail "$saif($case) gave no activity: $message $log"
  }
  set annotated 0
  set missing {}
  foreach pin $leaf_pins {
    if {[lindex [get_property $pin activity] 2] eq "saif"} {
      incr annotated
    } else {
      dict incr missing "[get_property [$pin instance] ref_name]/[get_property $pin lib_pin_name]"
    }
  }
  set share [expr {100.0 * $annotated / [llength $leaf_pins]}]
  puts [format "Activity: %s annotates %d of %d connected pins (%.1f%%)" $case $annotated [llength $leaf_pins] $share]
  if {[dict size $missing]} {
    puts "  not annotated: [lrange [lsort -stride 2 -index 1 -integer -decreasing $missing] 0 11]"
  }
  if {$share < 95.0} {
    fail "$saif($case) annotates less than 95% of the pins"
  }

  sta::redirect_string_begin
  report_power -digits 6
  set report [sta::redirect_string_end]
  puts $report
  set parts {}
  foreach group {Total Macro Pad} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
      fail "report_power has no $group row"
    }
    dict set parts $group $total
  }
  set cells [expr {1e3 * ([dict get $parts Total] - [dict get $parts Macro] - [dict get $parts Pad])}]

  # The tiles hold no macro, so the rest of the cells are the top's own.
  sta::redirect_string_begin
  report_power -instances $tiles -digits 6
  set by_tile [sta::redirect_string_end]
  set tile_power 0.0
  set tile_rows 0
  foreach line [split $by_tile "\n"] {
    if {[regexp {^\s*[-+.e\d]+\s+[-+.e\d]+\s+[-+.e\d]+\s+([-+.e\d]+)\s+\S+\s*$} $line -> total]} {
      set tile_power [expr {$tile_power + 1e3 * $total}]
      incr tile_rows
    }
  }
  if {$tile_rows != [llength $tiles]} {
    fail "report_power gave $tile_rows rows for [llength $tiles] tiles"
  }
  puts [format "%s standard cells: %.4f mW (macros %.4f mW aside), tiles %.4f mW (%.4f mW each), top %.4f mW" \
    $case $cells [expr {1e3 * [dict get $parts Macro]}] $tile_power [expr {$tile_power / [llength $tiles]}] \
    [expr {$cells - $tile_power}]]
}

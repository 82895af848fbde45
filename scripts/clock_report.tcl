# Clock insertion and skew of the flat gabbro_sdm at the slow corner:
#   sta -no_splash -exit scripts/clock_report.tcl     (inputs: see flat_load.tcl)
# Exits 1 when it cannot measure and 2 when a figure is over its limit. Seen to fail on a bad input with
#   TOP_NETLIST=build/missing.v sta -no_splash -exit scripts/clock_report.tcl
if {[info exists ::env(CORNER)] && $::env(CORNER) ne "slow"} {
  puts stderr "ERROR: the clock limits hold at the slow corner, not $::env(CORNER)"
  exit 1
}
source [file join [file dirname [info script]] flat_load.tcl]

# LIMITS
set skew_limit 100.0
set insertion_limit 595.0

# INSERTION
# A sink is the clock pin of every flop and latch, in the top and in the tiles, and of every register
# file. Its insertion is the late arrival of its active edge, so the spread of these arrivals is the
# clock's skew at the slow corner with the late derate.
set failed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set fall_time [sta::time_sta_ui [lindex [$clock waveform] 1]]
  # Insertion counts from the port, so the SDC's driving cell on the clock input is taken off.
  set source [lindex [$clock sources] 0]
  set port_arrival [get_property $source arrival_max_rise]
  if {![string is double -strict $port_arrival]} {
    fail "no arrival at the source of $name"
  }
  set sinks {}
  foreach pin [all_registers -rise_clock $name -clock_pins] {
    lappend sinks $pin rise
  }
  foreach pin [all_registers -fall_clock $name -clock_pins] {
    lappend sinks $pin fall
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeregfile_32x46" *] \
      -filter "is_clock == 1"] {
    foreach reaching [get_property $pin clocks] {
      if {[get_name $reaching] eq $name} {
        lappend sinks $pin rise
      }
    }
  }
  if {![llength $sinks]} {
    fail "$name reaches no register"
  }

  set count 0
  set in_tiles 0
  set bins [dict create]
  array unset arrivals
  set arrivals(top) {}
  set arrivals(tile) {}
  set total 0.0
  set lowest ""
  set highest ""
  dict for {pin edge} $sinks {
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival]} {
      fail "no arrival of $name at [get_full_name $pin]"
    }
    set arrival [expr {$arrival - $port_arrival - ($edge eq "fall" ? $fall_time : 0.0)}]
    incr count
    set part top
    if {[string match "*u_tile/*" [get_full_name $pin]]} {
      incr in_tiles
      set part tile
    }
    dict incr bins [list [expr {int(floor($arrival / 10.0)) * 10}] $part]
    lappend arrivals($part) [list $arrival [get_full_name $pin]]
    set total [expr {$total + $arrival}]
    if {$lowest eq "" || $arrival < [lindex $lowest 0]} {
      set lowest [list $arrival [get_full_name $pin]]
    }
    if {$highest eq "" || $arrival > [lindex $highest 0]} {
      set highest [list $arrival [get_full_name $pin]]
    }
  }
  set insertion [lindex $highest 0]
  set skew [expr {[lindex $highest 0] - [lindex $lowest 0]}]
  puts [format "%s: %d sinks (%d in tiles), port driver %.1f ps, insertion min %.1f, max %.1f, mean %.1f ps, spread %.1f ps" \
    $name $count $in_tiles $port_arrival [lindex $lowest 0] $insertion [expr {$total / $count}] $skew]
  puts [format "  earliest %s\n  latest   %s" [lindex $lowest 1] [lindex $highest 1]]
  # DISTRIBUTION
  # Sinks by 10 ps bin of insertion, in the top and in the tiles, and the five earliest and latest
  # of each, so that a spread over its limit shows which branch makes it.
  set starts [lsort -integer -unique [lmap key [dict keys $bins] {lindex $key 0}]]
  foreach start $starts {
    set in_top [expr {[dict exists $bins [list $start top]] ? [dict get $bins [list $start top]] : 0}]
    set in_tile [expr {[dict exists $bins [list $start tile]] ? [dict get $bins [list $start tile]] : 0}]
    puts [format "  %4d to %4d ps: %6d in the top, %6d in tiles" $start [expr {$start + 10}] $in_top $in_tile]
  }
  foreach part {top tile} {
    set sorted [lsort -real -index 0 $arrivals($part)]
    if {![llength $sorted]} {
      continue
    }
    foreach entry [concat [lrange $sorted 0 4] [lrange $sorted end-4 end]] {
      puts [format "  %-4s %7.1f ps %s" $part [lindex $entry 0] [lindex $entry 1]]
    }
  }
  foreach {figure value limit} [list insertion $insertion $insertion_limit skew $skew $skew_limit] {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    puts [format "%s %s %s: %.1f ps, limit %.0f ps" $verdict $name $figure $value $limit]
    if {$value > $limit} {
      set failed 1
    }
  }
}

# Local skew between registers that share a path, as the timer reports it, for comparison.
report_clock_skew -setup -digits 1
exit [expr {$failed ? 2 : 0}]

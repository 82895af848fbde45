# SCAN CHAINS
# Stitched by location after global placement. SCAN_CHAIN_PLAN lists each clock's first chain
# number and chain count, for example "clk_dsp 32 3 clk_fec 35 1". A chain keeps to one clock, so
# it needs no lockup latch. The flops of a clock run in a serpentine over horizontal bands and
# are cut into chains that differ by at most one flop. ASAP7 scan flops have only QN, so each
# flop shifts in the inverse of the one before it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {round(6.48 * $dbu)}]

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 940 "No port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc drives_port {inst} {
  set net [[$inst findITerm QN] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# FLOPS BY CLOCK
array set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    utl::error FLW 941 "Cannot trace the clock of [$inst getName]"
  }
  lassign [$inst getLocation] x y
  lappend flops($root) [list $inst $x $y]
}

# ORDER AND STITCH
set stitched 0
foreach {root first count} $::env(SCAN_CHAIN_PLAN) {
  if {![info exists flops($root)]} {
    utl::error FLW 942 "No scan flops on $root"
  }
  set ordered {}
  foreach item $flops($root) {
    lassign $item inst x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend ordered [list $band $key $inst]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set total [llength $ordered]
  unset flops($root)

  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count)}]
    set members {}
    foreach item [lrange $ordered $start [expr {$start + $length - 1}]] {
      lappend members [lindex $item 2]
    }
    incr start $length

    # The chain ends on a flop that drives no port and is no synchronizer's first stage.
    set last [expr {[llength $members] - 1}]
    while {$last > 0 && ([string match *stage1_q* [[lindex $members $last] getName]]
                         || [drives_port [lindex $members $last]])} {
      incr last -1
    }
    # Where SCAN_END_AT_PORT is set, the chain ends instead on its flop nearest scan_out, which
    # keeps the output's path short in func mode.
    if {[info exists ::env(SCAN_END_AT_PORT)]} {
      set port_box [[$block findBTerm "scan_out\[[expr {$first + $chain}]\]"] getBBox]
      set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
      set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
      set best 1e18
      for {set index 0} {$index < [llength $members]} {incr index} {
        set inst [lindex $members $index]
        if {[string match *stage1_q* [$inst getName]] || [drives_port $inst]} {
          continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$distance < $best} {
          set best $distance
          set last $index
        }
      }
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    set index [expr {$first + $chain}]
    set previous [port_net $block "scan_in\[$index\]"]
    foreach inst $members {
      set shift_in [$inst findITerm SI]
      $shift_in disconnect
      $shift_in connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $output connect $previous
      }
    }

    # The RTL ties the scan output low. The tie cell goes once nothing else reads its net.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
      if {[llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] {
          if {![$iterm isOutputSignal]} {
            incr loads
          }
        }
        if {$loads == 0} {
          foreach iterm [$tied getITerms] {
            odb::dbInst_destroy [$iterm getInst]
          }
          odb::dbNet_destroy $tied
        }
      }
    }
    $scan_out connect $previous
    utl::info FLW 943 "Chain $index on $root: [llength $members] flops"
    incr stitched [llength $members]
  }
}

foreach root [array names flops] {
  utl::error FLW 944 "[llength $flops($root)] scan flops on $root are in no chain"
}
utl::info FLW 945 "Stitched $stitched scan flops"

source flow/common/scan_out_buffers.tcl
buffer_scan_outputs $block
set scan_inputs [buffer_scan_inputs $block]
utl::info FLW 946 "Buffered [expr {[llength $scan_inputs] / 2}] scan inputs"

# Cells added since the floorplan, such as placement buffers, get their supplies here.
global_connect

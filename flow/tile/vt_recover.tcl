# SLVT SHARE OF THE ROUTED TILE
# SLVT is held at or under 32% of the cells at each level (architecture, Libraries). The repairs
# after the tree, at global route and in the routed ECO swap cells to SLVT wherever a path is short,
# and in run tile-10 the routed tile held 32.5% (26,871 of 82,664 cells). On the routed database,
# with the routed wires' own parasitics (flow/common/eco_extract.tcl), SLVT cells with the most
# setup slack at their outputs become their RVT twins until the share is at most VT_SHARE (percent).
# A twin has the same outline and pins, so no cell moves and no net is routed again. Clock cells
# keep their flavour. A swap that leaves the worst setup slack under VT_SETUP_MARGIN (ps), or the
# worst hold slack lower than before, is undone, and the pass stops with an error if the share is
# still over the limit.
source $::env(SCRIPTS_DIR)/load.tcl
source flow/common/eco_lib.tcl
set masters [eco_begin]
set block [ord::get_db_block]
set db [ord::get_db]
set target [expr {([info exists ::env(VT_SHARE)] ? $::env(VT_SHARE) : 31.0) / 100.0}]
set setup_margin [expr {[info exists ::env(VT_SETUP_MARGIN)] ? $::env(VT_SETUP_MARGIN) : 10.0}]
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]

# Cells as scripts/utilization.tcl counts them: no fill, decap or taps.
proc vt_count {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set name [$master getName]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* $name] || [string match FILLER* $name]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

lassign [vt_count $block] cells slvt
set needed [expr {$slvt - int(floor($target * $cells))}]
utl::info FLW 980 [format "SLVT %d of %d cells (%.1f%%), %d to swap for %.1f%%" $slvt $cells \
  [expr {100.0 * $slvt / $cells}] [expr {max($needed, 0)}] [expr {100.0 * $target}]]

# CANDIDATES
# Each SLVT cell that has an RVT twin and no pin on a clock net, with the worst setup slack at its
# outputs, most slack first.
set candidates {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $name]} {
    continue
  }
  set twin [$db findMaster [string range $name 0 end-2]R]
  if {$twin eq "NULL"} {
    continue
  }
  set clock 0
  set slack 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock 1
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set pin [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
  }
  if {!$clock && $slack < 1e9} {
    lappend candidates [list $inst $twin $slack]
  }
}
set candidates [lsort -real -decreasing -index 2 $candidates]
utl::info FLW 981 "[llength $candidates] SLVT cells have an RVT twin and no clock pin"

# SWAPS
# In batches, most slack first. A batch that breaks the setup margin or worsens hold is undone and
# tried again in halves; a single cell that does is skipped.
proc vt_swap_batch {batch setup_floor hold_floor} {
  set undo {}
  foreach entry $batch {
    lassign $entry inst twin
    lappend undo [list $inst [$inst getMaster]]
    $inst swapMaster $twin
  }
  if {[sta::worst_slack_cmd max] >= $setup_floor && [sta::worst_slack_cmd min] >= $hold_floor} {
    return 1
  }
  foreach entry $undo {
    lassign $entry inst master
    $inst swapMaster $master
  }
  return 0
}
# The floors are in seconds, as sta::worst_slack_cmd gives them. The setup floor is the margin, or the
# input's own worst slack where that is lower; hold may not fall by more than 0.1 ps.
set setup_floor [expr {min($setup_margin * 1e-12, $setup_before)}]
set hold_floor [expr {$hold_before - 0.1e-12}]
set swapped 0
set index 0
set batch_size [expr {max($needed / 4, 1)}]
while {$swapped < $needed && $index < [llength $candidates]} {
  set batch [lrange $candidates $index [expr {$index + $batch_size - 1}]]
  if {[vt_swap_batch $batch $setup_floor $hold_floor]} {
    incr swapped [llength $batch]
    incr index [llength $batch]
  } elseif {[llength $batch] > 1} {
    set batch_size [expr {max([llength $batch] / 2, 1)}]
  } else {
    incr index
  }
}
utl::info FLW 982 "$swapped SLVT cells became RVT"

lassign [vt_count $block] cells slvt
set share [expr {100.0 * $slvt / $cells}]
utl::info FLW 983 [format "SLVT %d of %d cells (%.1f%%)" $slvt $cells $share]
eco_report "after the swaps"
if {$slvt > 0.32 * $cells} {
  utl::error FLW 984 [format "SLVT share %.1f%% is over 32%%" $share]
}
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

# Final utilization of sdm_tile and the SLVT share of cells in the tile, the top and the whole block:
#   openroad -no_splash -exit scripts/utilization.tcl     (TILE_ODB, TOP_ODB; final databases by default)
# Exits 1 when it cannot measure and 2 when a figure is over its limit. Seen to fail on a bad input with
#   TILE_ODB=build/missing.odb openroad -no_splash -exit scripts/utilization.tcl

proc fail {message} {
  puts stderr "ERROR: $message"
  exit 1
}

proc read_block {variable default} {
  set path $default
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set path $::env($variable)
  }
  if {![file isfile $path]} {
    fail "$variable: $path does not exist"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    fail "$path is no OpenDB database: $message"
  }
  return [[$db getChip] getBlock]
}

# Cells, area and flavour counts of one level. Fill and decap are CORE SPACER in the kit, and taps
# count in the area but not among the cells, since they have no function.
proc survey {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set found [dict create area 0.0 cells 0 L 0 R 0 SL 0 other {} macros {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {$type eq "CORE_SPACER" || [string match DECAP* $name] || [string match FILLER* $name]} {
      continue
    }
    if {[$master isBlock]} {
      dict lappend found macros $name
      continue
    }
    dict set found area [expr {[dict get $found area] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {$type eq "CORE_WELLTAP"} {
      continue
    }
    dict incr found cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      dict incr found $flavour
    } else {
      dict lappend found other $name
    }
  }
  set core [$block getCoreArea]
  dict set found core [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  if {[dict get $found cells] == 0} {
    fail "[$block getName] holds no standard cell"
  }
  if {[llength [dict get $found other]]} {
    fail "[$block getName]: no flavour for [lrange [lsort -unique [dict get $found other]] 0 4]"
  }
  return $found
}

set failed 0
proc verdict {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    set ::failed 1
  }
}

set tile_block [read_block TILE_ODB build/tile/results/asap7/sdm_tile/base/6_final.odb]
set top_block [read_block TOP_ODB build/top/results/asap7/gabbro_sdm/base/6_final.odb]
if {[$tile_block getName] ne "sdm_tile" || [$top_block getName] ne "gabbro_sdm"} {
  fail "the databases hold [$tile_block getName] and [$top_block getName], not sdm_tile and gabbro_sdm"
}
set tile [survey $tile_block]
set top [survey $top_block]
set copies [llength [lsearch -all -exact [dict get $top macros] sdm_tile]]
if {$copies == 0} {
  fail "gabbro_sdm places no sdm_tile"
}

# UTILIZATION
set utilization [expr {100.0 * [dict get $tile area] / [dict get $tile core]}]
verdict [expr {$utilization <= 52.0}] [format \
  "sdm_tile utilization %.1f%%: %.0f um2 of cells and taps over %.0f um2 of core, limit 52%%" \
  $utilization [dict get $tile area] [dict get $tile core]]

# SLVT SHARE
set whole [dict create cells 0 L 0 R 0 SL 0]
foreach key {cells L R SL} {
  dict set whole $key [expr {$copies * [dict get $tile $key] + [dict get $top $key]}]
}
foreach {level counts} [list sdm_tile $tile "gabbro_sdm own cells" $top "whole block ($copies tiles and top)" $whole] {
  set share [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]
  verdict [expr {$share <= 32.0}] [format \
    "%s SLVT %.1f%%: %d of %d cells (LVT %d, RVT %d), limit 32%%" \
    $level $share [dict get $counts SL] [dict get $counts cells] [dict get $counts L] [dict get $counts R]]
}
exit [expr {$failed ? 2 : 0}]

# Flat timing setup of gabbro_sdm with every sdm_tile as its own netlist and parasitics, sourced by
# flat_sta.tcl and clock_report.tcl from the project's root. Inputs come from the environment:
# CORNER (slow, typical or fast), TOP_NETLIST, TILE_NETLIST, TOP_SPEF, TILE_SPEF, LIB_FILES, MACRO_LIBS, SDC.

proc fail {message} {
  puts stderr "ERROR: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

proc need_file {path what} {
  if {![file isfile $path]} {
    fail "$what $path does not exist"
  }
  return $path
}

# INPUTS
set corner [setting CORNER slow]
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  fail "CORNER is slow, typical or fast, not $corner"
}
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set top_results build/top/results/asap7/gabbro_sdm/base
set tile_results build/tile/results/asap7/sdm_tile/base
set top_netlist [need_file [setting TOP_NETLIST $top_results/6_final.v] "top netlist"]
set tile_netlist [need_file [setting TILE_NETLIST $tile_results/6_final.v] "tile netlist"]
set top_spef [need_file [setting TOP_SPEF build/signoff/gabbro_sdm/parasitics/$kit_corner.spef] "top parasitics"]
set tile_spef [need_file [setting TILE_SPEF build/signoff/sdm_tile/parasitics/$kit_corner.spef] "tile parasitics"]
set sdc_files [setting SDC {flow/top/gabbro_sdm.sdc flow/top/gabbro_sdm_func.sdc}]
foreach sdc $sdc_files {
  need_file $sdc "constraints"
}

# The same list as the platform's WC_NLDM_LIB_FILES or BC_NLDM_LIB_FILES, with LVT, RVT and SLVT.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_files [setting LIB_FILES [lsort [glob -nocomplain \
  $lib_dir/asap7sc7p5t_{AO,OA,SIMPLE}_{LVT,RVT,SLVT}_${kit_corner}_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_{LVT,RVT,SLVT}_${kit_corner}_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_${kit_corner}_nldm_220123.lib]]]
if {[llength $lib_files] != 15} {
  fail "expected 15 Liberty files of the $kit_corner corner, found [llength $lib_files]"
}
# The register file has a typical view only, which serves both corners.
set macro_libs [setting MACRO_LIBS $lib_dir/fakeregfile_32x46.lib]
foreach lib [concat $lib_files $macro_libs] {
  need_file $lib "Liberty file"
}

# LIBRARIES AND NETLISTS
suppress_msg 1212
foreach lib [concat $lib_files $macro_libs] {
  read_liberty $lib
}
read_verilog $tile_netlist
read_verilog $top_netlist
if {[catch {link_design gabbro_sdm} message]} {
  fail "gabbro_sdm does not link: $message"
}
set tiles [get_cells -quiet -filter "ref_name == sdm_tile" *]
if {![llength $tiles]} {
  fail "no sdm_tile instance in $top_netlist"
}
foreach tile $tiles {
  if {[llength [get_cells -quiet [get_full_name $tile]/*]] == 0} {
    fail "[get_full_name $tile] has no cells: $tile_netlist does not define sdm_tile"
  }
}

# PARASITICS
# The top's file comes first. Each tile's file then adds its side of every net that crosses the
# tile's edge to the network that the top made, and a later top read would drop those parts.
proc read_parasitics {path args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
  sta::set_path_divider $divider
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $path} message]
  set log [sta::redirect_string_end]
  sta::set_path_divider /
  if {$failed} {
    fail "$path: $message"
  }
  if {[regexp -line {^.*(not found|rror).*$} $log line]} {
    fail "$path does not fit the netlist: $line"
  }
}
read_parasitics $top_spef
foreach tile $tiles {
  read_parasitics $tile_spef -path [get_full_name $tile]
}

# Drivers with no load need no parasitics, such as the tree's dummy loads and ports left open.
proc load_count {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load]} {
      incr count
    }
  }
  $pins finish
  return $count
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated_count -1
set partial_count -1
set loaded {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated_count]} {
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial_count]} {
    break
  }
  set name [string trim $line]
  if {$unannotated_count < 0 || $name eq ""} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [sta::find_pin [string map {\\ {}} $name]]
  }
  if {$pin eq "NULL" || [load_count $pin]} {
    lappend loaded $name
  }
}
if {$unannotated_count < 0 || $partial_count < 0} {
  fail "report_parasitic_annotation gave no counts"
}
puts [format "Parasitics: %d tiles, %d drivers without a load unannotated, %d loaded unannotated, %d partial" \
  [llength $tiles] [expr {$unannotated_count - [llength $loaded]}] [llength $loaded] $partial_count]
if {[llength $loaded] || $partial_count} {
  puts [join [lrange [split $annotation "\n"] 0 40] "\n"]
  fail "[llength $loaded] loaded drivers have no parasitics and $partial_count have them in part"
}

# CONSTRAINTS
# A power run takes its own, with all activity from simulation.
if {[info exists ::flat_constraints] && !$::flat_constraints} {
  return
}
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The timer counts an endpoint that only a path delay from an unclocked input bounds (the reset
# synchronizers) as unconstrained, so each listed endpoint is timed before it is counted.
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints
set setup_check [sta::redirect_string_end]
set unconstrained {}
set unclocked 0
set section ""
foreach line [split $setup_check "\n"] {
  if {[regexp {There are \d+ (unconstrained endpoints|unclocked)} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$section ne "unconstrained endpoints"} {
    incr unclocked
    continue
  }
  set endpoint [get_pins -quiet $name]
  if {![llength $endpoint]} {
    set endpoint [get_ports -quiet $name]
  }
  set ends [find_timing_paths -to $endpoint -path_delay max -unconstrained -group_path_count 1]
  if {![llength $ends] || [[lindex $ends 0] is_unconstrained]} {
    lappend unconstrained $name
  }
}
if {$unclocked || [llength $unconstrained]} {
  puts $setup_check
  fail "$unclocked registers have no clock and [llength $unconstrained] endpoints no constraint"
}

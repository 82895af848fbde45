set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set name $::env(DESIGN_NAME)
file mkdir $view_dir

# LIBRARIES
# One corner a session. With both loaded, the fast view takes the slow clock-to-output.
source $::env(PLATFORM_TCL)
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(VIEW_SOURCE)

# CONSTRAINTS
# The views are written without the input driving cell, which write_timing_model would
# otherwise add into every arc, the clock's included.
set sdc_in [open $::env(VIEW_SDC) r]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_file $view_dir/${name}_$corner.sdc
set sdc_out [open $sdc_file w]
foreach line [split $sdc_text "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $sdc_out $line
  }
}
close $sdc_out
read_sdc $sdc_file

# CLOCK TREE
# A placed block has no tree, and its unbuffered clock net would put some 3 ns of clock tree path
# into the view. The slow session builds a tree for the views alone, with the block's own settings,
# and the fast session reads it.
source $::env(SET_RC_TCL)
source flow/common/pre_cts.tcl
if {[info exists ::env(VIEW_TREE)]} {
  set_dont_use $::env(DONT_USE_CELLS)
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST)
  write_db $::env(VIEW_TREE)
}
set_propagated_clock [all_clocks]

# PARASITICS
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name ${name}_$corner $view_dir/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$name.lef
}
report_checks -path_delay max -format end -group_path_count 5
report_clock_latency

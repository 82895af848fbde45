# GLOBAL ROUTING LAYERS
# Sourced by the global route's hook and by the ECO before its incremental route.
#
# M7 over the tiles. The tile's abstract obstructs M1 to M6 over its whole area, and the global
# router takes a layer over a macro as unusable when the layer below it is obstructed there and the
# layer above lies outside the routing range. With M7 the top of the range, M7 over the eight tiles
# was blocked: its resources were 1.37 million against 4.10 million with the tile's M6 obstruction
# left out, and in a global-route trial on run top-07's tree database 408 of the 446 north and south
# nets ran along the die edge to a channel or the die's west margin and came back along the spine,
# up to 200 um round (the first buffer of guard_n_in[0] stood at x = 54 um, its pin at 79 um, its
# register at 82 um). M8 therefore joins the range for global routing with no capacity at all, so
# that no route uses it, and M7 over the tiles is free: in the same trial M7's resources rose to
# 2.42 million, the guard nets crossed the tiles on M7 within 21 um of their pins' x, no guide used
# M8 and the wire length fell from 785,281 to 750,228 um. flow/top/post_grt.tcl puts the range back
# to M7 before the database is written, and the ECO does the same before its detailed route, since
# the detailed router takes its top layer from the database.
#
# M7 at full capacity. The platform takes 25% off every layer's capacity for global routing. Over
# the tiles M7 is the only layer left, and the north guard pins stand up to three to a gcell column,
# so with 25% off three guard nets found no M7 track in their column (748 overflows in a trial
# after run top-06).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0
utl::info FLW 926 "Global routing on $::env(MIN_ROUTING_LAYER) to M8 with M7 at full capacity and M8 at none"

# The range that the detailed router and sign-off keep: nothing above M7.
proc grt_layers_restore {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  utl::info FLW 927 "Routing layers back to $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}

# No global route may use a layer above the top's range. The guides are read back from the file
# that the caller names, since the router keeps no Tcl view of them.
proc grt_layers_check {guide_file} {
  set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set above {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
      lappend above [$layer getName]
    }
  }
  set channel [open $guide_file]
  set count 0
  set net ""
  set first ""
  while {[gets $channel line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] == 1 && $fields ne "(" && $fields ne ")"} {
      set net [lindex $fields 0]
    } elseif {[llength $fields] == 5 && [lindex $fields 4] in $above} {
      incr count
      if {$first eq ""} {
        set first $net
      }
    }
  }
  close $channel
  if {$count > 0} {
    utl::error FLW 928 "$count global route guides above $::env(MAX_ROUTING_LAYER), first on net $first"
  }
  utl::info FLW 929 "No global route guide above $::env(MAX_ROUTING_LAYER) in $guide_file"
}

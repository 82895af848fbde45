# M7 AT FULL CAPACITY
# Sourced by the global route's hook and by the ECO before its incremental route.
# The platform takes 25% off every layer's capacity for global routing. Over the tiles M7 is the
# only layer left, and the north guard pins stand up to three to a gcell column, so with 25% off
# three guard nets found no M7 track in their column and were taken over the tile on M3 and M5
# (748 overflows in a global-route trial of this floorplan after run top-06). With M7 at full
# capacity the same placed database routed with no overflow, in 2 minutes instead of 14, and M7
# was 7.5% used. Each of these nets runs straight down its column.
set_global_routing_layer_adjustment M7 0.0
utl::info FLW 926 "M7 global routing adjustment set to 0"

# AFTER GLOBAL ROUTING
# Global routing ran with M8 in its range at no capacity (flow/top/grt_layers.tcl). No guide may
# use it, and the range goes back to M7 before the database is written for the detailed router.
grt_layers_check $::env(RESULTS_DIR)/route.guide
grt_layers_restore

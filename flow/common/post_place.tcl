# SETUP REPAIR AT PLACEMENT
# The stock place stage repairs only slew and capacitance. Repairing setup here, with ideal
# clocks, gives the tree a placement that is already near timing.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 930 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

# SUPPLIES OF NEW CELLS
global_connect

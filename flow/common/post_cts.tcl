# PORT BUDGETS AFTER THE TREE
# The SDC measures the mean clock arrival only once the tree is built, so it is read again
# before timing repair. The flow has erased SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC_FILE)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SUPPLIES OF NEW CELLS
global_connect

# constraints on the built tree
# the port budgets count from the tree's mean arrival, so the SDC is read again now that the tree exists
set ::clock_tree_built 1
source $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement

# timing repair and legal cells
repair_timing_helper
detailed_placement
check_placement -verbose

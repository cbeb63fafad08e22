# After the clock tree: port budgets move to the mean clock arrival, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(PPC_SDC)
repair_timing_helper
detailed_placement

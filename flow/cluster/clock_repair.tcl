# Cluster repair after the clock tree

# Read the constraints against the built tree
# Port budgets count from the mean clock arrival, which exists only now, so
# the SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
estimate_parasitics -placement

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose

# Clock tree settings

# Build the register tree, hang the clock gates on it, then repair with port
# budgets against the tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PARTITION_FLOW)/clock_prepare.tcl
export POST_CTS_TCL = $(PARTITION_FLOW)/clock.tcl

# Hold margin
# Flat timing of a block inside its top reads hold 4 to 6 ps worse than the
# block alone, and extraction read a scan input's hold 15.2 ps below the
# global route's estimate, so the repair keeps 25 ps.
export HOLD_SLACK_MARGIN = 25

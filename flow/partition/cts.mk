# Clock tree settings

# Repair after the tree in clock.tcl, with port budgets against the tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PARTITION_FLOW)/clock_wires.tcl
export POST_CTS_TCL = $(PARTITION_FLOW)/clock.tcl
export HOLD_SLACK_MARGIN = 10

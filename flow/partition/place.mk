# Placement settings

export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PARTITION_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PARTITION_FLOW)/supplies.tcl

# Floorplan settings

# Outline, macros, pins and scan flops by script
export PRE_FLOORPLAN_TCL = $(PARTITION_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(PARTITION_FLOW)/floorplan.tcl
export TAPCELL_TCL = $(PARTITION_FLOW)/tapcell.tcl
export PDN_TCL = $(PARTITION_FLOW)/grid.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Keep-out around each macro
# The row cut that tapcell.tcl makes around each memory, 1 um; the floorplan
# check reads it from here.
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

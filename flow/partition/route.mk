# Routing and finishing settings

# Judge timing and congestion after global routing
export POST_GLOBAL_ROUTE_TCL = $(PARTITION_FLOW)/route_check.tcl

# Stream without the memory's layout
# The kit ships no GDS of the register file, so its cell stays empty.
export GDS_ALLOW_EMPTY = fake.*

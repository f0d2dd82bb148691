# spmv_cluster flow configuration

export DESIGN_NAME = spmv_cluster
export DESIGN_NICKNAME = spmv_cluster
export PLATFORM = asap7
export CLUSTER_FLOW = flow/cluster

# Sources
# The partition enters as a black box with the ports of its RTL, and its
# abstract takes its place from the floorplan on.
export VERILOG_FILES = $(WORK_HOME)/partition/spmv_partition.v \
                       $(filter-out %/sram_1r1w_128x64.sv,$(sort $(wildcard rtl/common/*.sv))) \
                       $(sort $(wildcard rtl/cluster/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = spmv_partition
export SDC_FILE = $(CLUSTER_FLOW)/cluster.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Partition abstract
# The partition flow's abstract when it exists, else a placeholder drawn from
# the planned outline and the RTL's ports. The flow runs at the slow corner,
# so it reads the slow timing view.
PARTITION_ABSTRACT ?= build/partition/abstract
CLUSTER_PLACEHOLDER = $(WORK_HOME)/partition/spmv_partition.lef
export PARTITION_LEF = $(or $(wildcard $(PARTITION_ABSTRACT)/spmv_partition.lef),$(CLUSTER_PLACEHOLDER))
export PARTITION_LIB = $(wildcard $(PARTITION_ABSTRACT)/spmv_partition_slow.lib)
export PARTITION_GDS = $(wildcard build/partition/results/asap7/spmv_partition/base/6_final.gds)

export ADDITIONAL_LEFS = $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(PARTITION_LIB)

# Corners from global route on
# The clock tree is balanced at the slow corner alone, against the slow
# view's insertion delay. Global route and the stages after it are given
# CORNERS = slow fast, so that hold is repaired at the fast corner too.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(PARTITION_ABSTRACT)/spmv_partition_fast.lib)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(wildcard $(PARTITION_ABSTRACT)/spmv_partition_typical.lib)

# Cells kept out
# DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin. The platform sets this
# list later with a plain assignment, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4* DFFLQx4* DFFASRHQNx1*

# Synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Floorplan
# The outline is fixed by the partition pitch. The core stands back two row
# pairs so that the outer rails stay inside the die.
export DIE_AREA = 0 0 650 260
export CORE_AREA = 1.08 1.08 648.92 258.92
export FOOTPRINT_TCL = $(CLUSTER_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(CLUSTER_FLOW)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(CLUSTER_FLOW)/grid.tcl
export FASTROUTE_TCL = $(CLUSTER_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# Routability-driven placement misjudges the channels. A net's box spans
# partitions that only M7 crosses, so the estimate overflows where the router
# would go round through the strips, and the placer diverges. Global routing
# judges congestion instead.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
# Repair drops buffers on long nets where the wire crosses a partition, and
# the nearest row can lie half a partition away.
export DETAIL_PLACEMENT_ARGS = -max_displacement {150 60}
export POST_GLOBAL_PLACE_TCL = $(CLUSTER_FLOW)/scan_stitch.tcl

# Clock tree
# Timing repair waits for the tree, so that port budgets follow it.
export CLUSTER_SDC = $(CLUSTER_FLOW)/cluster.sdc
export PRE_CTS_TCL = $(CLUSTER_FLOW)/clock.tcl
export POST_CTS_TCL = $(CLUSTER_FLOW)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L

# Slew margin
# Global route's wire estimate passed 252 pins that the extracted wires put
# over the Liberty limit in run c06 (worst 552 ps, on long wires to the port
# stages), so repair aims a fifth below that limit.
export SLEW_MARGIN = 20

# Hold margin
# Flat timing read hold inside a block a few picoseconds worse than the block
# alone, and the routed parasitics move it a few more.
export HOLD_SLACK_MARGIN = 10

# Routing and finishing
# M8 and M9 carry only the grid, and the platform gives them no resistance,
# which stops the final report's drop analysis.
export PRE_FINAL_REPORT_TCL = $(CLUSTER_FLOW)/final_layers.tcl
export ADDITIONAL_GDS = $(PARTITION_GDS)
export GDS_ALLOW_EMPTY = fake.*

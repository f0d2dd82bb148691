# spmv_partition flow configuration

export DESIGN_NAME = spmv_partition
export DESIGN_NICKNAME = spmv_partition
export PLATFORM = asap7
export PARTITION_FLOW = flow/partition

# Sources
PARTITION_RTL ?= $(sort $(wildcard rtl/partition/*.sv)) \
                 rtl/common/clock_gate.sv \
                 rtl/common/sram_1r1w_128x64.sv
export VERILOG_FILES = $(PARTITION_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PARTITION_FLOW)/partition.sdc
export PARTITION_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Libraries
# The first threshold voltage named gives the flops and the clock tree. With
# SLVT as well, a third of the mapped cells were SLVT, over the 32% limit.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export MEMORY_LIB_DIR = $(WORK_HOME)/lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MEMORY_LIB_DIR)/fakeregfile_128x64_typical.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIB_DIR)/fakeregfile_128x64_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIB_DIR)/fakeregfile_128x64_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MEMORY_LIB_DIR)/fakeregfile_128x64_typical.lib

# Cells kept out
# DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin. The platform sets this
# list later with a plain assignment, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4* DFFLQx4* DFFASRHQNx1*

# Stage settings
include $(PARTITION_FLOW)/synth.mk
include $(PARTITION_FLOW)/floorplan.mk
include $(PARTITION_FLOW)/place.mk
include $(PARTITION_FLOW)/cts.mk
include $(PARTITION_FLOW)/route.mk

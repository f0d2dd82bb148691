# spmv_partition flow targets
#
# partition-synth, partition-floorplan, partition-place, partition-cts: the flow by stage
# partition-ci: the flow through global placement and its checks
# partition-timing: placed timing at the slow corner in func
# partition-picture: a picture of the placed partition
# partition-abstract: a LEF of the placed partition for the cluster floorplan

PARTITION_FLOW := flow/partition
PARTITION_WORK := build/partition
PARTITION_RESULTS := $(PARTITION_WORK)/results/asap7/spmv_partition/base
PARTITION_STAMPS := $(PARTITION_WORK)/stamps
PARTITION_THREADS := 8

# Run OpenROAD-flow-scripts on the partition
# A fixed thread count keeps the runs repeatable.
PARTITION_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(PARTITION_FLOW)/config.mk \
                 WORK_HOME=$(PARTITION_WORK) \
                 NUM_CORES=$(PARTITION_THREADS) \
                 $(if $(PARTITION_RTL),PARTITION_RTL="$(PARTITION_RTL)")
PARTITION_STAGE = tclsh flow/lib/stage.tcl
PARTITION_SOURCES = $(shell $(PARTITION_ORFS) print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p')
PARTITION_COMMON = $(PARTITION_FLOW)/config.mk flow/lib/flow.tcl $(PARTITION_FLOW)/setup.tcl \
                   $(PARTITION_FLOW)/partition.sdc constraints/partition.func.sdc

.PHONY: partition-lib partition-synth partition-floorplan partition-global-place partition-place \
        partition-cts partition-ci partition-timing partition-picture partition-abstract

# Memory views
# The kit's view of the memory has placeholder power tables. Each corner gets a
# copy without them, so the memory counts only the specification's power.
PARTITION_MEMORY_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
PARTITION_MEMORY_COPIES := $(foreach corner,slow typical fast,$(PARTITION_WORK)/lib/fakeregfile_128x64_$(corner).lib)

partition-lib:
	@$(PARTITION_STAGE) memory-views $(PARTITION_STAMPS)/lib \
	    -in $(PARTITION_MEMORY_LIB) flow/lib/strip_liberty_power.tcl \
	    -out $(PARTITION_MEMORY_COPIES) \
	    -- bash -c 'for copy in $(PARTITION_MEMORY_COPIES); do tclsh flow/lib/strip_liberty_power.tcl $(PARTITION_MEMORY_LIB) $$copy || exit 1; done'

partition-synth: partition-lib
	@$(PARTITION_STAGE) synthesis $(PARTITION_STAMPS)/synth \
	    -in $(PARTITION_STAMPS)/lib $(PARTITION_COMMON) $(PARTITION_FLOW)/synth.mk $(PARTITION_SOURCES) \
	    -set $(PARTITION_SOURCES) \
	    -out $(PARTITION_RESULTS)/1_synth.odb \
	    -- $(PARTITION_ORFS) do-yosys-canonicalize do-yosys do-1_synth

partition-floorplan: partition-synth
	@$(PARTITION_STAGE) floorplan $(PARTITION_STAMPS)/floorplan \
	    -in $(PARTITION_STAMPS)/synth $(PARTITION_COMMON) $(PARTITION_FLOW)/floorplan.mk \
	        $(PARTITION_FLOW)/outline.tcl $(PARTITION_FLOW)/floorplan.tcl $(PARTITION_FLOW)/pins.tcl \
	        $(PARTITION_FLOW)/scan_swap.tcl $(PARTITION_FLOW)/tapcell.tcl $(PARTITION_FLOW)/grid.tcl \
	    -out $(PARTITION_RESULTS)/2_floorplan.odb \
	    -- $(PARTITION_ORFS) do-floorplan

partition-global-place: partition-floorplan
	@$(PARTITION_STAGE) global-placement $(PARTITION_STAMPS)/global_place \
	    -in $(PARTITION_STAMPS)/floorplan $(PARTITION_COMMON) $(PARTITION_FLOW)/place.mk \
	        $(PARTITION_FLOW)/scan_stitch.tcl \
	    -out $(PARTITION_RESULTS)/3_3_place_gp.odb \
	    -- $(PARTITION_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

partition-place: partition-global-place
	@$(PARTITION_STAGE) placement $(PARTITION_STAMPS)/place \
	    -in $(PARTITION_STAMPS)/global_place $(PARTITION_COMMON) $(PARTITION_FLOW)/place.mk \
	        $(PARTITION_FLOW)/supplies.tcl \
	    -out $(PARTITION_RESULTS)/3_place.odb \
	    -- $(PARTITION_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

partition-cts: partition-place
	@$(PARTITION_STAGE) clock-tree $(PARTITION_STAMPS)/cts \
	    -in $(PARTITION_STAMPS)/place $(PARTITION_COMMON) $(PARTITION_FLOW)/cts.mk \
	        $(PARTITION_FLOW)/clock_wires.tcl $(PARTITION_FLOW)/clock.tcl \
	    -out $(PARTITION_RESULTS)/4_cts.odb \
	    -- $(PARTITION_ORFS) do-cts

# Checks for CI
partition-ci: partition-global-place
	$(PARTITION_ORFS) run RUN_SCRIPT=$(PARTITION_FLOW)/checks.tcl RUN_LOG_NAME_STEM=checks

# Placed timing
partition-timing: partition-place
	$(PARTITION_ORFS) run RUN_SCRIPT=$(PARTITION_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=place_timing

# Layout picture
PARTITION_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
                 asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                 asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)

partition-picture: partition-place
	$(PARTITION_ORFS) run RUN_SCRIPT=$(PARTITION_FLOW)/write_def.tcl RUN_LOG_NAME_STEM=write_def
	QT_QPA_PLATFORM=offscreen klayout -z -r $(PARTITION_FLOW)/picture.py \
	    -rd def=$(PARTITION_RESULTS)/3_place.def -rd png=$(PARTITION_WORK)/partition_place.png \
	    -rd lefs="$(PARTITION_LEFS)"

# Abstract for the cluster floorplan
partition-abstract: partition-place
	$(PARTITION_ORFS) run RUN_SCRIPT=$(PARTITION_FLOW)/abstract.tcl RUN_LOG_NAME_STEM=abstract

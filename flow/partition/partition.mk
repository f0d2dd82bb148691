# spmv_partition flow targets
#
# partition-synth, partition-floorplan, partition-place, partition-cts, partition-grt,
# partition-route, partition-final, partition-gds: the flow by stage
# partition-ci: the flow through global placement and its checks
# partition-timing: placed timing at the slow corner in func
# partition-picture: a picture of the routed partition
# partition-abstract: the LEF and a timing view for each corner, for the cluster

PARTITION_FLOW := flow/partition
PARTITION_WORK := build/partition
PARTITION_RESULTS := $(PARTITION_WORK)/results/asap7/spmv_partition/base
PARTITION_STAMPS := $(PARTITION_WORK)/stamps
PARTITION_LOGS := $(PARTITION_WORK)/logs/asap7/spmv_partition/base
PARTITION_REPORTS := $(PARTITION_WORK)/reports/asap7/spmv_partition/base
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
        partition-cts partition-grt partition-route partition-final partition-gds partition-ci \
        partition-timing partition-picture partition-abstract partition-report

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
	        $(PARTITION_FLOW)/clock_prepare.tcl $(PARTITION_FLOW)/clock.tcl \
	    -out $(PARTITION_RESULTS)/4_cts.odb \
	    -- $(PARTITION_ORFS) do-cts

partition-grt: partition-cts
	@$(PARTITION_STAGE) global-route $(PARTITION_STAMPS)/grt \
	    -in $(PARTITION_STAMPS)/cts $(PARTITION_COMMON) $(PARTITION_FLOW)/route.mk \
	        $(PARTITION_FLOW)/route_check.tcl \
	    -out $(PARTITION_RESULTS)/5_1_grt.odb \
	    -- $(PARTITION_ORFS) do-5_1_grt

# Detailed routing waits for a clean global route
partition-route: partition-grt
	@$(PARTITION_STAGE) detailed-route $(PARTITION_STAMPS)/route \
	    -in $(PARTITION_STAMPS)/grt $(PARTITION_COMMON) $(PARTITION_FLOW)/route.mk \
	        $(PARTITION_FLOW)/route_gate.tcl \
	    -out $(PARTITION_RESULTS)/5_route.odb \
	    -- bash -c 'tclsh $(PARTITION_FLOW)/route_gate.tcl $(PARTITION_LOGS)/5_1_grt.log \
	                    $(PARTITION_REPORTS)/5_1_grt_slack.txt \
	                && $(PARTITION_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc'

partition-final: partition-route
	@$(PARTITION_STAGE) final $(PARTITION_STAMPS)/final \
	    -in $(PARTITION_STAMPS)/route $(PARTITION_COMMON) $(PARTITION_FLOW)/route.mk \
	    -out $(PARTITION_RESULTS)/6_final.odb $(PARTITION_RESULTS)/6_final.v $(PARTITION_RESULTS)/6_final.spef \
	    -- $(PARTITION_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

partition-gds: partition-final
	@$(PARTITION_STAGE) gds $(PARTITION_STAMPS)/gds \
	    -in $(PARTITION_STAMPS)/final $(PARTITION_COMMON) $(PARTITION_FLOW)/route.mk \
	    -out $(PARTITION_RESULTS)/6_final.gds \
	    -- $(PARTITION_ORFS) do-gds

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

partition-picture: partition-final
	QT_QPA_PLATFORM=offscreen klayout -z -r $(PARTITION_FLOW)/picture.py \
	    -rd def=$(PARTITION_RESULTS)/6_final.def -rd png=$(PARTITION_WORK)/partition_routed.png \
	    -rd lefs="$(PARTITION_LEFS)"

# Abstract and timing views for the cluster
# Each corner's view is written in a session of its own.
PARTITION_VIEWS := $(foreach corner,slow typical fast,$(PARTITION_WORK)/abstract/spmv_partition_$(corner).lib)

partition-abstract: partition-final
	@$(PARTITION_STAGE) abstract $(PARTITION_STAMPS)/abstract \
	    -in $(PARTITION_STAMPS)/final $(PARTITION_COMMON) $(PARTITION_FLOW)/abstract.tcl \
	    -out $(PARTITION_WORK)/abstract/spmv_partition.lef $(PARTITION_VIEWS) \
	    -- bash -c 'for corner in slow typical fast; do \
	                    $(PARTITION_ORFS) run RUN_SCRIPT=$(PARTITION_FLOW)/abstract.tcl \
	                        RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner || exit 1; \
	                done'

# Routed timing, one session for each mode and corner
partition-report: partition-final
	for mode in func shift; do \
	    for corner in slow fast; do \
	        $(PARTITION_ORFS) run RUN_SCRIPT=$(PARTITION_FLOW)/report_final.tcl \
	            RUN_LOG_NAME_STEM=report_$${mode}_$$corner CORNERS=$$corner PARTITION_MODE=$$mode || exit 1; \
	    done; \
	done

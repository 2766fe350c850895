# Top flow, included by the project's Makefile after flow/slice.mk and run from the project's root.
# Synthesis runs when its inputs are newer than its netlist. Every later stage restarts from the
# database that the stage before it saved, through ORFS's do- targets, so a stage can be repeated
# alone.

TOP_CONFIG = flow/mcr/config.mk
TOP_WORK ?= build/mcr
TOP_RESULTS = $(TOP_WORK)/results/asap7/mcr/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/mcr/base
TOP_SLICE_VIEWS ?= build/views/mcr_slice
TOP_STUB = $(TOP_WORK)/mcr_slice_stub.v
TOP_CHECK_DB ?= $(TOP_RESULTS)/6_final.odb
TOP_IR_DB ?= $(TOP_RESULTS)/3_place.odb
TOP_TIMING_DB ?= $(TOP_RESULTS)/3_place.odb

# DONT_USE_CELLS goes on the command line, because the platform's configuration overwrites it.
TOP_ORFS = env TMPDIR=/tmp $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=4 \
	SLICE_VIEWS=$(TOP_SLICE_VIEWS) SLICE_STUB=$(TOP_STUB) \
	DONT_USE_CELLS='$(TECH_DONT_USE)'

define top_needs
	@test -f $(1) || { echo "top: $(1) is missing, run the stage before this one first"; exit 1; }
endef

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-check top-ir top-timing top-picture \
	top-power-sources ir-feed top-congestion-probe top-congestion-map top-port-clocks

# SLICE STUB
# The netlist must link against exactly the pins of the hardened slice, so the stub is written
# from its slow Liberty view.
$(TOP_STUB): $(TOP_SLICE_VIEWS)/mcr_slice_slow.lib
	@mkdir -p $(@D)
	env TMPDIR=/tmp yosys -q -p "read_liberty -lib $<; write_verilog -noattr -blackboxes $@"

# SYNTHESIS
top-synth: $(TECH_MK) $(TOP_STUB)
	$(TOP_ORFS) synth
	CHECK_ODB=$(TOP_RESULTS)/1_synth.odb $(TOP_ORFS) run RUN_SCRIPT=flow/common/report_cells.tcl \
		RUN_LOG_NAME_STEM=1_cells

# FLOORPLAN, PLACEMENT, CLOCK TREE, ROUTING, FINISH
top-floorplan:
	$(call top_needs,$(TOP_RESULTS)/1_synth.odb)
	$(TOP_ORFS) do-floorplan

top-place:
	$(call top_needs,$(TOP_RESULTS)/2_floorplan.odb)
	$(TOP_ORFS) do-place

top-cts: $(TOP_SLICE_VIEWS)/mcr_slice_slow.tree
	$(call top_needs,$(TOP_RESULTS)/3_place.odb)
	$(TOP_ORFS) do-cts

# Global route and detailed route each run on a pinned thread count, because the routers'
# results depend on it. Global route and its repair gain little from more than 5 threads, so two
# variants can run side by side; detailed routing takes 12.
TOP_GRT_THREADS ?= 5
TOP_DRT_THREADS ?= 12

top-grt:
	$(call top_needs,$(TOP_RESULTS)/4_cts.odb)
	$(TOP_ORFS) NUM_CORES=$(TOP_GRT_THREADS) do-5_1_grt

top-route:
	$(call top_needs,$(TOP_RESULTS)/5_1_grt.odb)
	$(TOP_ORFS) NUM_CORES=$(TOP_DRT_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final:
	$(call top_needs,$(TOP_RESULTS)/5_route.odb)
	$(TOP_ORFS) do-finish
	ECO_ROUTED_DB=$(TOP_RESULTS)/6_eco_routed.odb ECO_SWAPS=$(TOP_RESULTS)/6_eco_swaps.txt \
		ECO_HOLDS=$(TOP_RESULTS)/6_eco_holds.txt \
		ECO_FINAL_DB=$(TOP_RESULTS)/6_final.odb ECO_FINAL_DEF=$(TOP_RESULTS)/6_final.def \
		$(TOP_ORFS) NUM_CORES=$(TOP_DRT_THREADS) run RUN_SCRIPT=flow/mcr/route_eco_apply.tcl \
		RUN_LOG_NAME_STEM=6_eco_apply
	$(TOP_ORFS) do-gds

# CHECKS
# top-check holds a database (TOP_CHECK_DB, the final one unless named) and the flow's settings to
# the floorplan and scan targets. top-ir runs the flow's own static IR analysis with the slices
# loaded; without the slice's power figure it fails unless SLICE_POWER_ESTIMATE_MW is given.
top-check:
	$(call top_needs,$(TOP_CHECK_DB))
	CHECK_DB=$(TOP_CHECK_DB) $(TOP_ORFS) run RUN_SCRIPT=flow/checks/floorplan.tcl RUN_LOG_NAME_STEM=check

top-ir:
	$(call top_needs,$(TOP_IR_DB))
	IR_DB=$(TOP_IR_DB) $(TOP_ORFS) run RUN_SCRIPT=flow/mcr/ir.tcl RUN_LOG_NAME_STEM=ir

# REPORTS
top-timing:
	$(call top_needs,$(TOP_TIMING_DB))
	TIMING_DB=$(TOP_TIMING_DB) $(TOP_ORFS) run RUN_SCRIPT=flow/mcr/timing.tcl RUN_LOG_NAME_STEM=timing

# IR FEED POINTS
# top-ir writes the bump feed points that sign-off reads; ir-feed holds that table to the bump
# pattern of the integration notes, on the database's own M9 straps.
IR_FEED_TOML ?= signoff/mcr_power.toml

top-power-sources: top-ir
	cp $(TOP_REPORTS)/power_sources.toml $(IR_FEED_TOML)

ir-feed:
	$(call top_needs,$(TOP_IR_DB))
	IR_FEED_DB=$(TOP_IR_DB) IR_FEED_TOML=$(IR_FEED_TOML) openroad -no_init -no_splash -exit flow/checks/ir_feed.tcl

# LAYOUT PICTURE
TOP_PICTURE_DB ?= $(TOP_RESULTS)/6_final.odb

# PORT REGISTER CLOCKS
# top-port-clocks reports the clock arrival at the registers on port paths at a stage before
# routing, with placement parasitics, against a window of 5% of the period around their mean.
# It also sets the slices' register mean (clock pin plus the slice's own tree, from the routed
# slice) against the top's, one corner to a session (TOP_PORT_CLOCKS_CORNER, slow or fast).
TOP_PORT_CLOCKS_STAGE ?= 4_cts
# It fails when a port register lies outside the window or the slices miss the balance.
TOP_PORT_CLOCKS_CORNER ?= slow
TOP_PORT_CLOCKS_TREE ?= $(TOP_SLICE_VIEWS)/mcr_slice_$(TOP_PORT_CLOCKS_CORNER).tree
top-port-clocks: $(TOP_PORT_CLOCKS_TREE)
	$(call top_needs,$(TOP_RESULTS)/$(TOP_PORT_CLOCKS_STAGE).odb)
	PORT_CLOCKS_STAGE=$(TOP_PORT_CLOCKS_STAGE) PORT_CLOCKS_CLOCK=core_clk PORT_CLOCKS_WINDOW_PS=47.15 \
		PORT_CLOCKS_TREE=$(TOP_PORT_CLOCKS_TREE) PORT_CLOCKS_BALANCE_PS=10 \
		$(TOP_ORFS) NUM_CORES=1 CORNERS=$(TOP_PORT_CLOCKS_CORNER) run RUN_SCRIPT=flow/mcr/port_clocks.tcl \
		RUN_LOG_NAME_STEM=port_clocks_$(TOP_PORT_CLOCKS_CORNER); status=$$?; \
	grep '^port_clocks:' $(TOP_WORK)/logs/asap7/mcr/base/port_clocks_$(TOP_PORT_CLOCKS_CORNER).log; exit $$status

top-picture:
	$(call top_needs,$(TOP_PICTURE_DB))
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(TOP_PICTURE_DB) PICTURE_OUT=build/mcr.png \
		PICTURE_RESOLUTION=0.5 openroad -no_init -no_splash -exit flow/common/picture.tcl

# CONGESTION MAP
# top-congestion-probe routes the tree database globally, allowed to end congested, and
# top-congestion-map draws its report over the slices and sums it by region.
TOP_CONGESTION_REPORT ?= $(TOP_REPORTS)/congestion_probe.rpt
TOP_CONGESTION_DB ?= $(TOP_RESULTS)/4_cts.odb

top-congestion-probe:
	$(call top_needs,$(TOP_CONGESTION_DB))
	@mkdir -p $(TOP_REPORTS)
	PROBE_DB=$(TOP_CONGESTION_DB) PROBE_REPORT=$(TOP_CONGESTION_REPORT) MIN_ROUTING_LAYER=$(TECH_MCR_MIN_LAYER) \
		MAX_ROUTING_LAYER=$(TECH_MCR_MAX_LAYER) MIN_CLK_ROUTING_LAYER=$(TECH_MCR_MIN_CLOCK_LAYER) \
		openroad -no_init -no_splash -threads 2 -exit flow/mcr/congestion_probe.tcl

top-congestion-map:
	$(call top_needs,$(TOP_CONGESTION_REPORT))
	OUTLINE_DB=$(TOP_CONGESTION_DB) OUTLINE_OUT=$(TOP_WORK)/outlines.txt \
		openroad -no_init -no_splash -exit flow/common/slice_outlines.tcl
	python3 flow/common/congestion_map.py $(TOP_CONGESTION_REPORT) $(TOP_WORK)/outlines.txt $(TOP_WORK)/congestion.ppm
	convert $(TOP_WORK)/congestion.ppm -colors 32 PNG8:build/mcr_congestion.png
	python3 flow/common/congestion_regions.py $(TOP_CONGESTION_REPORT) $(TOP_WORK)/outlines.txt > $(TOP_WORK)/congestion_regions.txt
	cat $(TOP_WORK)/congestion_regions.txt

# Slice flow, included by the project's Makefile and run from the project's root.
# Each stage restarts from the previous stage's database. A stage runs again when the content of
# its inputs changes (a hash stamp per stage), not when a file is only touched: OpenROAD-flow-scripts
# is called through its do- targets, which do not look at dates.

FLOW_HOME ?= /opt/orfs/flow

TECH_DIR = build/tech
TECH_MK = $(TECH_DIR)/asap7.mk

SLICE_CONFIG = flow/mcr_slice/config.mk
SLICE_WORK = build/flow
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/mcr_slice/base
SLICE_LOGS = $(SLICE_WORK)/logs/asap7/mcr_slice/base
SLICE_STAMPS = $(SLICE_WORK)/stamps/mcr_slice
SLICE_VIEWS = build/views/mcr_slice
SLICE_SIGNOFF = build/signoff/mcr_slice

-include $(TECH_MK)

# DONT_USE_CELLS goes on the command line, because the platform's configuration overwrites it.
SLICE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) \
	DONT_USE_CELLS='$(TECH_DONT_USE)'

.PHONY: slice-abstract-early tech slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-abstract \
	slice-power slice-vt-check slice-picture slice-stamp-force

# TECHNOLOGY SET-UP
tech: $(TECH_MK)

$(TECH_MK): flow/setup/tech_setup.tcl
	tclsh flow/setup/tech_setup.tcl $(FLOW_HOME)/platforms/asap7 $(TECH_DIR)

# STAMPS
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes. The
# configuration is cut at the stage's section, so a later stage's settings don't rerun it, and its
# comment lines are left out. Each make writes its own temporary file, because two makes that
# shared one (top-port-clocks at both corners side by side) once rewrote a stamp and rebuilt the
# slice from its floorplan.
slice-stamp-force:

slice_config_upto = awk '/^\# $(1)$$$$/ { exit } !/^\#/ { print }' $(SLICE_CONFIG)

define slice_stamp
$(SLICE_STAMPS)/$(1).sha: slice-stamp-force $(TECH_MK)
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; { $(call slice_config_upto,$(2)); cat $(TECH_MK) $(3); } | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1): inputs changed"; fi
endef

SLICE_RTL = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SLICE_CONFIG) \
	WORK_HOME=$(SLICE_WORK) print-VERILOG_FILES 2>/dev/null | sed -n 's/^VERILOG_FILES: //p')

$(eval $(call slice_stamp,yosys,FLOORPLAN,$$(SLICE_RTL)))
$(eval $(call slice_stamp,constraints,FLOORPLAN,flow/mcr_slice/mcr_slice.sdc))
$(eval $(call slice_stamp,floorplan,PLACEMENT,flow/mcr_slice/outline.tcl flow/mcr_slice/floorplan.tcl \
	flow/mcr_slice/pdn.tcl flow/common/scan_swap.tcl flow/common/layer_rc.tcl))
$(eval $(call slice_stamp,place,CLOCK TREE,flow/mcr_slice/pins.tcl flow/common/scan_stitch.tcl))
$(eval $(call slice_stamp,cts,ROUTING,flow/common/cts_pre.tcl flow/common/cts_post.tcl flow/common/vt_share.tcl))
$(eval $(call slice_stamp,route,FINISH,flow/common/grt_post.tcl flow/common/vt_share.tcl))
$(eval $(call slice_stamp,final,NONE,flow/common/final_pre.tcl))

# SYNTHESIS
slice-synth: $(SLICE_RESULTS)/1_synth.odb

$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_STAMPS)/yosys.sha
	TMPDIR=/tmp $(SLICE_ORFS) do-yosys-canonicalize do-yosys

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_STAMPS)/constraints.sha
	cp flow/mcr_slice/mcr_slice.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_ORFS) do-1_synth
	CHECK_ODB=$(SLICE_RESULTS)/1_synth.odb $(SLICE_ORFS) run RUN_SCRIPT=flow/common/report_cells.tcl RUN_LOG_NAME_STEM=1_cells

# FLOORPLAN, PLACEMENT, CLOCK TREE, ROUTING, FINISH
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place: $(SLICE_RESULTS)/3_place.odb
slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-final: $(SLICE_RESULTS)/6_final.gds

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(SLICE_STAMPS)/floorplan.sha
	$(SLICE_ORFS) do-floorplan

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_STAMPS)/place.sha
	$(SLICE_ORFS) do-place

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(SLICE_STAMPS)/cts.sha
	$(SLICE_ORFS) do-cts

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/4_cts.odb $(SLICE_STAMPS)/route.sha
	$(SLICE_ORFS) do-route

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/5_route.odb $(SLICE_STAMPS)/final.sha
	$(SLICE_ORFS) do-finish
	$(SLICE_ORFS) do-gds

# ABSTRACT VIEWS
# One session a corner, from the constraints without a driver on the clock port.
slice-abstract: $(SLICE_VIEWS)/mcr_slice.lef $(SLICE_VIEWS)/mcr_slice_slow.lib $(SLICE_VIEWS)/mcr_slice_fast.lib \
	$(SLICE_VIEWS)/mcr_slice_typical.lib

$(SLICE_VIEWS)/mcr_slice_%.lib: $(SLICE_RESULTS)/6_final.gds flow/common/abstract.tcl flow/mcr_slice/mcr_slice.sdc
	@mkdir -p $(@D)
	SLICE_ABSTRACT=1 ABSTRACT_CORNER=$* ABSTRACT_OUT=$(SLICE_VIEWS) \
		$(SLICE_ORFS) run RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$*

# The slow corner's session writes the LEF too
$(SLICE_VIEWS)/mcr_slice.lef: $(SLICE_VIEWS)/mcr_slice_slow.lib
	@test -f $@

# The slice's own tree delay at one corner (mean, least and most), for the top's tree balance
$(SLICE_VIEWS)/mcr_slice_%.tree: $(SLICE_RESULTS)/6_final.gds flow/mcr_slice/tree_mean.tcl flow/mcr_slice/mcr_slice.sdc
	@mkdir -p $(@D)
	SLICE_ABSTRACT=1 TREE_CORNER=$* TREE_OUT=$(SLICE_VIEWS) \
		$(SLICE_ORFS) run RUN_SCRIPT=flow/mcr_slice/tree_mean.tcl RUN_LOG_NAME_STEM=tree_mean_$*

# EARLY VIEWS
# Views of an earlier stage (4_cts by default), for the top's floorplan work while the slice
# routes. Figures of the top that rest on them are estimates, and its records say so.
SLICE_EARLY_STAGE ?= 4_cts
SLICE_EARLY_VIEWS = build/views_early/mcr_slice

slice-abstract-early: $(SLICE_RESULTS)/$(SLICE_EARLY_STAGE).odb
	@mkdir -p $(SLICE_EARLY_VIEWS)
	for corner in slow fast typical; do \
		SLICE_ABSTRACT=1 ABSTRACT_CORNER=$$corner ABSTRACT_OUT=$(SLICE_EARLY_VIEWS) ABSTRACT_STAGE=$(SLICE_EARLY_STAGE) \
			$(SLICE_ORFS) run RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_early_$$corner || exit 1; \
	done

# SLICE POWER
# The top's own IR analysis loads each slice with the power that the slice's sign-off run measured.
slice-power: $(SLICE_VIEWS)/mcr_slice_power.txt

$(SLICE_VIEWS)/mcr_slice_power.txt: $(SLICE_SIGNOFF)/report.json flow/common/slice_power.py
	python3 flow/common/slice_power.py $< $@

# CELL COUNTS AND SLVT SHARE
# slice-vt-check holds a database (SLICE_CHECK_ODB, the placed one by default) to the SLVT cap.
SLICE_CHECK_ODB ?= $(SLICE_RESULTS)/3_place.odb

slice-vt-check:
	CHECK_ODB=$(SLICE_CHECK_ODB) $(SLICE_ORFS) run RUN_SCRIPT=flow/common/report_cells.tcl RUN_LOG_NAME_STEM=vt_check

# LAYOUT PICTURE
slice-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(SLICE_RESULTS)/6_final.odb PICTURE_OUT=build/mcr_slice.png \
		PICTURE_RESOLUTION=0.2 openroad -no_init -no_splash -exit flow/common/picture.tcl

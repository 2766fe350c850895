# Flat timing across the hierarchy, included by the project's Makefile after flow/top.mk.
# Both netlists are written from the routed databases, every slice instance gets the slice's
# extracted parasitics, and each mode and corner is timed in its own OpenSTA session, together
# with the slice alone for comparison. Every run starts from an empty FLAT_WORK.

FLAT_WORK ?= build/flat_timing
FLAT_SLICE_DB ?= $(SLICE_RESULTS)/6_final.odb
FLAT_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
FLAT_SDC ?= flow/mcr/mcr.sdc
FLAT_SLICE_SDC ?= flow/mcr_slice/mcr_slice.sdc
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast

# The flow's own SPEF beside a database serves when it is not older than the database; otherwise
# OpenRCX extracts one. estimate takes the top's parasitics from its placement instead, which only
# serves while the top is not routed: such a run always fails.
FLAT_TOP_PARASITICS ?= extract

# A flat session takes about 3.5 GB and 7 minutes on one thread, so two run side by side.
FLAT_JOBS ?= 2
FLAT_TIMEOUT ?= 3600

# Drivers with a load but no parasitics. A few may stand, such as a tie cell abutting its load.
FLAT_UNANNOTATED_MAX ?= 10

FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	$(FLAT_WORK)/flat_$(mode)_$(corner).txt $(FLAT_WORK)/alone_$(mode)_$(corner).txt))

# The slice flow's Liberty lists, which hold the SRAMs' views too
flat_libs = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SLICE_CONFIG) \
	WORK_HOME=$(SLICE_WORK) print-$(1)_LIB_FILES 2>/dev/null | sed -n 's/^$(1)_LIB_FILES: //p')
FLAT_slow_LIBS = $(call flat_libs,SLOW)
FLAT_fast_LIBS = $(call flat_libs,FAST)

FLAT_OPENROAD = env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	FLAT_RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	timeout $(FLAT_TIMEOUT) openroad -no_init -no_splash -threads 3 -exit flow/checks/flat_views.tcl

.PHONY: flat-timing flat-views flat-top-views flat-slice-views flat-sessions

flat-timing:
	rm -rf $(FLAT_WORK)
	@mkdir -p $(FLAT_WORK)
	-$(MAKE) --no-print-directory -k flat-views
	-$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) flat-sessions
	@FLAT_WORK=$(FLAT_WORK) FLAT_MODES='$(FLAT_MODES)' FLAT_CORNERS='$(FLAT_CORNERS)' \
		FLAT_TOP_DB=$(FLAT_TOP_DB) FLAT_SLICE_DB=$(FLAT_SLICE_DB) FLAT_SDC=$(FLAT_SDC) \
		tclsh flow/checks/flat_summary.tcl

# NETLISTS AND PARASITICS
# flat_level DATABASE LEVEL PARASITICS LAYER_RC: the netlist, and a link to the flow's SPEF when
# it is current, else a new one (an estimate takes the level's own layer RC).
define flat_level
	@test -f $(1) || { echo "flat views: FAIL $(1) is missing" | tee $(FLAT_WORK)/$(2)_views.log; exit 1; }
	@echo "flat views: $(2) from $(1)"
	@spef=$(basename $(1)).spef; \
	if [ "$(3)" = extract ] && [ -f $$spef ] && [ ! $$spef -ot $(1) ]; then \
		ln -sf $(abspath $(basename $(1)).spef) $(FLAT_WORK)/$(2).spef; \
		echo "flat views: $(2) parasitics from $$spef" > $(FLAT_WORK)/$(2)_parasitics.txt; \
		parasitics=none; \
	else \
		echo "flat views: $(2) parasitics $(3) from $(1)" > $(FLAT_WORK)/$(2)_parasitics.txt; \
		parasitics=$(3); \
	fi; \
	FLAT_DB=$(1) FLAT_NETLIST=$(FLAT_WORK)/$(2).v FLAT_SPEF=$(FLAT_WORK)/$(2).spef FLAT_PARASITICS=$$parasitics \
		FLAT_LAYER_RC=$(4) \
		FLAT_LIB_FILES='$(FLAT_slow_LIBS) $(TOP_SLICE_VIEWS)/mcr_slice_slow.lib' \
		$(FLAT_OPENROAD) > $(FLAT_WORK)/$(2)_views.log 2>&1 \
		|| { grep -h "FAIL\|ERROR\|Error" $(FLAT_WORK)/$(2)_views.log; echo "flat views: FAIL $(2) (see $(FLAT_WORK)/$(2)_views.log)"; exit 1; }
endef

flat-views: flat-top-views flat-slice-views

flat-top-views:
	$(call flat_level,$(FLAT_TOP_DB),top,$(FLAT_TOP_PARASITICS),flow/mcr/layer_rc.tcl)

flat-slice-views:
	$(call flat_level,$(FLAT_SLICE_DB),slice,extract,flow/common/layer_rc.tcl)

# SESSIONS
# One mode and one corner a session: with several corners loaded, a clock's latency mixes them.
flat-sessions: $(FLAT_SESSIONS)

flat_mode = $(word 2,$(subst _, ,$(basename $(notdir $(1)))))
flat_corner = $(word 3,$(subst _, ,$(basename $(notdir $(1)))))

$(FLAT_WORK)/flat_%.txt:
	@echo "flat timing: flat session $(call flat_mode,$@) $(call flat_corner,$@)"
	@FLAT_MODE=$(call flat_mode,$@) FLAT_CORNER=$(call flat_corner,$@) FLAT_REPORT=$@ \
		FLAT_ENDPOINTS=$(basename $@).endpoints FLAT_TOP=mcr FLAT_BLOCK=mcr_slice \
		FLAT_PARASITICS_LABEL="$$(cat $(FLAT_WORK)/top_parasitics.txt $(FLAT_WORK)/slice_parasitics.txt 2>/dev/null)" \
		FLAT_LIB_FILES='$(FLAT_$(call flat_corner,$@)_LIBS)' FLAT_NETLISTS='$(FLAT_WORK)/top.v $(FLAT_WORK)/slice.v' \
		FLAT_SPEF=$(FLAT_WORK)/top.spef FLAT_BLOCK_SPEF=$(FLAT_WORK)/slice.spef FLAT_SDC=$(FLAT_SDC) \
		FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) \
		timeout $(FLAT_TIMEOUT) sta -no_splash -threads 1 -exit flow/checks/flat_timing.tcl > $(basename $@).log 2>&1

$(FLAT_WORK)/alone_%.txt:
	@echo "flat timing: slice alone session $(call flat_mode,$@) $(call flat_corner,$@)"
	@FLAT_MODE=$(call flat_mode,$@) FLAT_CORNER=$(call flat_corner,$@) FLAT_REPORT=$@ \
		FLAT_ENDPOINTS=$(basename $@).endpoints FLAT_TOP=mcr_slice FLAT_BLOCK= \
		FLAT_PARASITICS_LABEL="$$(cat $(FLAT_WORK)/slice_parasitics.txt 2>/dev/null)" \
		FLAT_LIB_FILES='$(FLAT_$(call flat_corner,$@)_LIBS)' FLAT_NETLISTS=$(FLAT_WORK)/slice.v \
		FLAT_SPEF=$(FLAT_WORK)/slice.spef FLAT_BLOCK_SPEF= FLAT_SDC=$(FLAT_SLICE_SDC) \
		FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) \
		timeout $(FLAT_TIMEOUT) sta -no_splash -threads 1 -exit flow/checks/flat_timing.tcl > $(basename $@).log 2>&1

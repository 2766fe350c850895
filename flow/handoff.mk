# SETTINGS
# The databases' defaults come from flow/slice.mk and flow/top.mk, so the Makefile includes this
# file after them.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_LEVELS ?= mcr_slice mcr
HANDOFF_RUN ?=
HANDOFF_THREADS ?= 4
HANDOFF_TIMEOUT ?= 7200

# The databases' folders; another work folder's run is handed off by naming its folder here.
HANDOFF_mcr_slice_RESULTS ?= $(SLICE_RESULTS)
HANDOFF_mcr_RESULTS ?= $(TOP_RESULTS)

HANDOFF_mcr_slice_CONFIG = $(SLICE_CONFIG)
HANDOFF_mcr_CONFIG = $(TOP_CONFIG)
HANDOFF_mcr_slice_SDC = flow/mcr_slice/mcr_slice.sdc
HANDOFF_mcr_SDC = flow/mcr/mcr.sdc
HANDOFF_MODES ?= func shift
HANDOFF_CORNERS ?= slow typical fast
HANDOFF_RCX_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

.PHONY: handoff handoff-level handoff-manifest

# LIBERTY AND LEF LISTS
# Taken from each level's flow configuration. The top's lists hold the slice views that it was
# built with (TOP_SLICE_VIEWS). The flow has no typical list, so it is the kit's typical cells and
# the level's macros at their typical view.
handoff_print = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(HANDOFF_$(1)_CONFIG) \
	WORK_HOME=$(HANDOFF_WORK)/orfs SLICE_VIEWS=$(TOP_SLICE_VIEWS) print-$(2) 2>/dev/null | sed -n 's/^$(2): //p')
HANDOFF_mcr_slice_TYPICAL_MACROS = $(call handoff_print,mcr_slice,ADDITIONAL_LIBS)
HANDOFF_mcr_TYPICAL_MACROS = $(TOP_SLICE_VIEWS)/mcr_slice_typical.lib
handoff_libs = $(if $(filter typical,$(2)),$(call handoff_print,$(1),TC_NLDM_LIB_FILES) $(HANDOFF_$(1)_TYPICAL_MACROS),\
	$(call handoff_print,$(1),$(if $(filter slow,$(2)),SLOW,FAST)_LIB_FILES))
handoff_lefs = $(call handoff_print,$(1),TECH_LEF) $(call handoff_print,$(1),SC_LEF) $(call handoff_print,$(1),ADDITIONAL_LEFS)

HANDOFF_OPENROAD = timeout $(HANDOFF_TIMEOUT) openroad -no_init -no_splash -exit

# VIEWS
# The folder is emptied first, so it never mixes two runs. A level whose database is missing
# fails the target, and no manifest is written.
handoff:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: name the run that made the databases, e.g. HANDOFF_RUN=slice-8"; exit 1; }
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)/logs
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/logs
	@for level in $(HANDOFF_LEVELS); do \
		$(MAKE) --no-print-directory handoff-level HANDOFF_LEVEL=$$level || exit 1; \
	done
	$(MAKE) --no-print-directory handoff-manifest

# One level: the views session first, then the Liberty and SDC sessions side by side on one
# thread each.
HANDOFF_LEVEL ?= mcr_slice
HANDOFF_DB_DIR = $(HANDOFF_$(HANDOFF_LEVEL)_RESULTS)
HANDOFF_LEVEL_FILES = $(addprefix $(HANDOFF_DIR)/$(HANDOFF_LEVEL),.gds .v _pg.v .lef \
	$(foreach corner,slow typical fast,_$(corner).lib) $(foreach mode,func shift,_$(mode).sdc))

handoff-level:
	@for name in 6_final.odb 6_final.gds; do \
		test -f $(HANDOFF_DB_DIR)/$$name || { echo "handoff: $(HANDOFF_LEVEL): $(HANDOFF_DB_DIR)/$$name is missing"; exit 1; }; \
	done
	$(MAKE) --no-print-directory -j $(HANDOFF_THREADS) $(HANDOFF_LEVEL_FILES)

$(HANDOFF_DIR)/$(HANDOFF_LEVEL).gds:
	cp $(HANDOFF_DB_DIR)/6_final.gds $@

$(HANDOFF_DIR)/$(HANDOFF_LEVEL).spef:
	@echo "handoff: $(HANDOFF_LEVEL) netlists, SPEF and LEF"
	@HANDOFF_DESIGN=$(HANDOFF_LEVEL) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB_DIR)/6_final.odb \
		HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) $(HANDOFF_OPENROAD) -threads $(HANDOFF_THREADS) flow/handoff/views.tcl \
		> $(HANDOFF_WORK)/logs/$(HANDOFF_LEVEL)_views.log 2>&1 \
		|| { tail -n 5 $(HANDOFF_WORK)/logs/$(HANDOFF_LEVEL)_views.log; echo "handoff: $(HANDOFF_LEVEL) views failed"; exit 1; }

# The views session writes both netlists and the LEF too
$(HANDOFF_DIR)/$(HANDOFF_LEVEL).v $(HANDOFF_DIR)/$(HANDOFF_LEVEL)_pg.v $(HANDOFF_DIR)/$(HANDOFF_LEVEL).lef: \
	$(HANDOFF_DIR)/$(HANDOFF_LEVEL).spef
	@test -f $@

$(HANDOFF_DIR)/$(HANDOFF_LEVEL)_%.lib: $(HANDOFF_DIR)/$(HANDOFF_LEVEL).spef
	@echo "handoff: $(HANDOFF_LEVEL) $* Liberty"
	@HANDOFF_DESIGN=$(HANDOFF_LEVEL) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB_DIR)/6_final.odb \
		HANDOFF_CORNER=$* HANDOFF_LIB_FILES='$(call handoff_libs,$(HANDOFF_LEVEL),$*)' HANDOFF_SDC=$(HANDOFF_$(HANDOFF_LEVEL)_SDC) \
		$(HANDOFF_OPENROAD) -threads 1 flow/handoff/liberty.tcl > $(HANDOFF_WORK)/logs/$(HANDOFF_LEVEL)_$*_lib.log 2>&1 \
		|| { tail -n 5 $(HANDOFF_WORK)/logs/$(HANDOFF_LEVEL)_$*_lib.log; echo "handoff: $(HANDOFF_LEVEL) $* Liberty failed"; exit 1; }

$(HANDOFF_DIR)/$(HANDOFF_LEVEL)_%.sdc: $(HANDOFF_DIR)/$(HANDOFF_LEVEL).spef
	@echo "handoff: $(HANDOFF_LEVEL) $* SDC"
	@HANDOFF_DESIGN=$(HANDOFF_LEVEL) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB_DIR)/6_final.odb \
		HANDOFF_MODE=$* HANDOFF_SDC=$(HANDOFF_$(HANDOFF_LEVEL)_SDC) \
		HANDOFF_SLOW_LIB_FILES='$(call handoff_libs,$(HANDOFF_LEVEL),slow)' \
		HANDOFF_FAST_LIB_FILES='$(call handoff_libs,$(HANDOFF_LEVEL),fast)' \
		$(HANDOFF_OPENROAD) -threads 1 flow/handoff/sdc.tcl > $(HANDOFF_WORK)/logs/$(HANDOFF_LEVEL)_$*_sdc.log 2>&1 \
		|| { tail -n 5 $(HANDOFF_WORK)/logs/$(HANDOFF_LEVEL)_$*_sdc.log; echo "handoff: $(HANDOFF_LEVEL) $* SDC failed"; exit 1; }

# MANIFEST
handoff-manifest:
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RUN='$(HANDOFF_RUN)' HANDOFF_LEVELS='$(HANDOFF_LEVELS)' \
		$(foreach level,$(HANDOFF_LEVELS),HANDOFF_$(level)_RESULTS=$(HANDOFF_$(level)_RESULTS)) \
		tclsh flow/handoff/manifest.tcl

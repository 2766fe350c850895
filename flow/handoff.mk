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

# The top's LEF leaves the sensor keep-out free, and the floorplan's geometry script places it
HANDOFF_mcr_GEOMETRY = flow/mcr/geometry.tcl
HANDOFF_KEEPOUT_LEVELS = $(foreach level,$(HANDOFF_LEVELS),$(if $(HANDOFF_$(level)_GEOMETRY),$(level)))

HANDOFF_MODES ?= func shift
HANDOFF_CORNERS ?= slow typical fast
HANDOFF_RCX_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

.PHONY: handoff handoff-level handoff-manifest handoff-check handoff-check-sessions handoff-check-bad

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
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))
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
# thread each. The SDC is resolved per mode and corner, because the port budgets' reference
# register is chosen in a session of one corner, as in sign-off.
HANDOFF_LEVEL ?= mcr_slice
HANDOFF_DB_DIR = $(HANDOFF_$(HANDOFF_LEVEL)_RESULTS)
HANDOFF_LEVEL_FILES = $(addprefix $(HANDOFF_DIR)/$(HANDOFF_LEVEL),.gds .v _pg.v .lef \
	$(foreach corner,slow typical fast,_$(corner).lib) \
	$(foreach mode,func shift,$(foreach corner,slow typical fast,_$(mode)_$(corner).sdc)))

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
		HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) HANDOFF_GEOMETRY=$(HANDOFF_$(HANDOFF_LEVEL)_GEOMETRY) $(HANDOFF_OPENROAD) -threads $(HANDOFF_THREADS) flow/handoff/views.tcl \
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
	@echo "handoff: $(HANDOFF_LEVEL) $(subst _, ,$*) SDC"
	@HANDOFF_DESIGN=$(HANDOFF_LEVEL) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB_DIR)/6_final.odb \
		HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_SDC=$(HANDOFF_$(HANDOFF_LEVEL)_SDC) \
		HANDOFF_LIB_FILES='$(call handoff_libs,$(HANDOFF_LEVEL),$(call handoff_corner,$*))' \
		$(HANDOFF_OPENROAD) -threads 1 flow/handoff/sdc.tcl > $(HANDOFF_WORK)/logs/$(HANDOFF_LEVEL)_$*_sdc.log 2>&1 \
		|| { tail -n 5 $(HANDOFF_WORK)/logs/$(HANDOFF_LEVEL)_$*_sdc.log; echo "handoff: $(HANDOFF_LEVEL) $(subst _, ,$*) SDC failed"; exit 1; }

# MANIFEST
handoff-manifest:
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RUN='$(HANDOFF_RUN)' HANDOFF_LEVELS='$(HANDOFF_LEVELS)' \
		$(foreach level,$(HANDOFF_LEVELS),HANDOFF_$(level)_RESULTS=$(HANDOFF_$(level)_RESULTS)) \
		tclsh flow/handoff/manifest.tcl

# READ-BACK
# Every view is read back once, in sessions of one thread side by side, and the summary compares
# their figures: the LEF and GDS against the database's outline and pins, the Liberty against its
# ports, the netlist with power pins against its instances, the top's LEF against the sensor
# keep-out, and each mode and corner timed three ways (see flow/handoff/readback.tcl). A session
# that gives no result fails the check.
HANDOFF_CHECK_DIR = $(HANDOFF_WORK)/check
HANDOFF_TOLERANCE_PS ?= 1
HANDOFF_PYTHON ?= $(PYTHON_EXE)

HANDOFF_CHECK_SESSIONS = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_CHECK_DIR)/$(level)_,\
	layout.txt gds.txt power.txt \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(foreach side,flow database netlist,$(mode)_$(corner)_$(side).txt))))) \
	$(foreach level,$(HANDOFF_KEEPOUT_LEVELS),$(HANDOFF_CHECK_DIR)/$(level)_keepout.txt)

handoff-check:
	rm -rf $(HANDOFF_CHECK_DIR)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	-@$(MAKE) --no-print-directory -k -j $(HANDOFF_THREADS) handoff-check-sessions
	@HANDOFF_DIR=$(HANDOFF_DIR) READBACK_DIR=$(HANDOFF_CHECK_DIR) READBACK_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
		HANDOFF_LEVELS='$(HANDOFF_LEVELS)' HANDOFF_MODES='$(HANDOFF_MODES)' HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
		HANDOFF_KEEPOUT_LEVELS='$(HANDOFF_KEEPOUT_LEVELS)' tclsh flow/handoff/readback_summary.tcl

handoff-check-sessions: $(HANDOFF_CHECK_SESSIONS)

# The check must fail on a damaged copy of the views: the slice's with a pin taken out (pin) and
# the top's with the sensor keep-out covered again (keepout)
HANDOFF_BAD_CASES ?= pin keepout

handoff-check-bad:
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_BAD_CASES='$(HANDOFF_BAD_CASES)' tests/cases/handoff/run.sh

HANDOFF_READBACK = timeout $(HANDOFF_TIMEOUT) openroad -no_init -no_splash -exit -threads 1 flow/handoff/readback.tcl

# handoff_database_session LEVEL MODE_CORNER SIDE: one mode and corner timed on the database
define handoff_database_session
	@echo "handoff-check: $(1) $(subst _, ,$(2)) on the database ($(3))"
	@READBACK_DESIGN=$(1) READBACK_STEP=timing READBACK_OUT=$@ HANDOFF_DIR=$(HANDOFF_DIR) READBACK_SIDE=$(3) \
		READBACK_MODE=$(call handoff_mode,$(2)) READBACK_CORNER=$(call handoff_corner,$(2)) \
		READBACK_DB=$(HANDOFF_$(1)_RESULTS)/6_final.odb \
		READBACK_SDC=$(HANDOFF_$(1)_SDC) READBACK_LIB_FILES='$(call handoff_libs,$(1),$(call handoff_corner,$(2)))' \
		$(HANDOFF_READBACK) > $(basename $@).log 2>&1
endef

define handoff_check_level
$(HANDOFF_CHECK_DIR)/$(1)_layout.txt:
	@echo "handoff-check: $(1) LEF and Liberty"
	@READBACK_DESIGN=$(1) READBACK_STEP=layout READBACK_OUT=$$@ READBACK_PORTS=$(HANDOFF_CHECK_DIR)/$(1)_ports.txt \
		READBACK_DB=$(HANDOFF_$(1)_RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF_DIR) \
		$(HANDOFF_READBACK) > $$(basename $$@).log 2>&1

$(HANDOFF_CHECK_DIR)/$(1)_gds.txt: $(HANDOFF_CHECK_DIR)/$(1)_layout.txt
	@echo "handoff-check: $(1) GDS"
	@READBACK_DESIGN=$(1) READBACK_OUT=$$@ READBACK_PORTS=$(HANDOFF_CHECK_DIR)/$(1)_ports.txt HANDOFF_DIR=$(HANDOFF_DIR) \
		timeout $(HANDOFF_TIMEOUT) $(HANDOFF_PYTHON) flow/handoff/readback_gds.py > $$(basename $$@).log 2>&1

$(HANDOFF_CHECK_DIR)/$(1)_keepout.txt:
	@echo "handoff-check: $(1) LEF against the sensor keep-out"
	@READBACK_DESIGN=$(1) READBACK_STEP=keepout READBACK_OUT=$$@ READBACK_DB=$(HANDOFF_$(1)_RESULTS)/6_final.odb \
		READBACK_GEOMETRY=$(HANDOFF_$(1)_GEOMETRY) HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_READBACK) > $$(basename $$@).log 2>&1

$(HANDOFF_CHECK_DIR)/$(1)_power.txt:
	@echo "handoff-check: $(1) netlist with power pins"
	@READBACK_DESIGN=$(1) READBACK_STEP=power READBACK_OUT=$$@ HANDOFF_DIR=$(HANDOFF_DIR) \
		READBACK_LEF_FILES='$$(call handoff_lefs,$(1))' $(HANDOFF_READBACK) > $$(basename $$@).log 2>&1

$(HANDOFF_CHECK_DIR)/$(1)_%_flow.txt:
	$$(call handoff_database_session,$(1),$$*,flow)

$(HANDOFF_CHECK_DIR)/$(1)_%_database.txt:
	$$(call handoff_database_session,$(1),$$*,database)

$(HANDOFF_CHECK_DIR)/$(1)_%_netlist.txt:
	@echo "handoff-check: $(1) $$(subst _, ,$$*) on the netlist"
	@READBACK_DESIGN=$(1) READBACK_STEP=timing READBACK_OUT=$$@ HANDOFF_DIR=$(HANDOFF_DIR) READBACK_SIDE=netlist \
		READBACK_MODE=$$(call handoff_mode,$$*) READBACK_CORNER=$$(call handoff_corner,$$*) \
		READBACK_LIB_FILES='$$(call handoff_libs,$(1),$$(call handoff_corner,$$*))' \
		timeout $(HANDOFF_TIMEOUT) sta -no_splash -threads 1 -exit flow/handoff/readback.tcl > $$(basename $$@).log 2>&1
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_check_level,$(level))))

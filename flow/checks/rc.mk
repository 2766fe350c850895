# RC CORRELATION AND STAGE MARGINS
# Included by the project's Makefile after flow/slice.mk and flow/top.mk. rc-correlation reads one
# run's stage databases in RC_DB_DIR (never writes there) and fails when the layer RC or the
# stage margins miss their targets. For the top: make rc-correlation RC_DESIGN=mcr
RC_DESIGN ?= mcr_slice
RC_OUT ?= build/rc/$(RC_DESIGN)
RC_THREADS ?= 3
RC_TIMEOUT ?= 3600
RC_PYTHON ?= $(or $(PYTHON_EXE),python3)

ifeq ($(RC_DESIGN),mcr)
RC_CONFIG = $(TOP_CONFIG)
RC_DB_DIR ?= $(TOP_RESULTS)
RC_LEVEL_ARGS = SLICE_VIEWS=$(TOP_SLICE_VIEWS) SLICE_STUB=$(TOP_STUB)
RC_LAYER_FILE ?= flow/mcr/layer_rc.tcl
else ifeq ($(RC_DESIGN),mcr_slice)
RC_CONFIG = $(SLICE_CONFIG)
RC_DB_DIR ?= $(SLICE_RESULTS)
RC_LEVEL_ARGS =
RC_LAYER_FILE ?= flow/common/layer_rc.tcl
else
$(error RC_DESIGN must be mcr_slice or mcr)
endif

# The session's own folders go under RC_OUT, so the run's logs and results stay untouched.
RC_ORFS = timeout $(RC_TIMEOUT) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(RC_CONFIG) WORK_HOME=$(RC_OUT)/work NUM_CORES=$(RC_THREADS) \
	DONT_USE_CELLS='$(TECH_DONT_USE)' $(RC_LEVEL_ARGS)

rc_stage = RC_STAGE=$(1) RC_DB=$(RC_DB_DIR)/$(2) RC_LAYER_FILE=$(RC_LAYER_FILE) RC_OUT=$(RC_OUT) \
	$(RC_ORFS) run RUN_SCRIPT=flow/checks/rc_correlation.tcl RUN_LOG_NAME_STEM=rc_$(1)

.PHONY: rc-correlation

rc-correlation:
	rm -rf $(RC_OUT)/place $(RC_OUT)/cts $(RC_OUT)/grt $(RC_OUT)/final $(RC_OUT)/rc_correlation.txt
	@mkdir -p $(RC_OUT)
	$(call rc_stage,final,6_final.odb)
	$(call rc_stage,grt,5_1_grt.odb)
	$(call rc_stage,cts,4_cts.odb)
	$(call rc_stage,place,3_place.odb)
	$(RC_PYTHON) flow/checks/rc_correlation.py $(RC_OUT) --design $(RC_DESIGN) \
		--layer-file $(RC_LAYER_FILE) --fitted $(RC_OUT)/layer_rc_fitted.tcl \
		--report $(RC_OUT)/rc_correlation.txt

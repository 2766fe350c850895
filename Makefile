# Abrasion-MCR build. Every target runs from the repository's root.

.PHONY: all bench mutants coverage function ci ci-slice ci-top signoff slice-signoff top-signoff top-all own-checks model clean

all: bench

include flow/slice.mk
include flow/top.mk
include flow/checks/checks.mk
include flow/checks/flat_timing.mk
include flow/checks/rc.mk
include flow/handoff.mk
include murphi/model.mk

SIGNOFF_JOBS ?= 8

# FUNCTION
bench:
	signoff run signoff/mcr.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/mcr.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

coverage:
	signoff run signoff/mcr.toml --only coverage --out build/signoff/coverage

function:
	signoff run signoff/mcr.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# CONTINUOUS INTEGRATION
# The slice is the main partition: CI takes it through global placement, holds the placed
# database to the floorplan and scan targets, and runs the early checks on it. The top is
# judged early on its synthesized netlist.
ci-slice: slice-place
	CHECK_DB=$(SLICE_RESULTS)/3_place.odb $(SLICE_ORFS) run RUN_SCRIPT=flow/checks/floorplan.tcl RUN_LOG_NAME_STEM=check
	signoff run signoff/mcr_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out build/signoff/slice_early

# The slice's views come only from a routed slice, so CI synthesizes the top against a black box
# whose ports yosys reads from the slice's RTL.
CI_TOP_WORK = build/ci_mcr
CI_TOP_NETLIST = $(CI_TOP_WORK)/results/asap7/mcr/base/1_2_yosys.v
CI_SLICE_STUB = $(CI_TOP_WORK)/mcr_slice_stub.v
CI_MACRO_LIBS = $(foreach lib,fakeram_256x128 fakeram7_256x34 fakeregfile_64x64 asap7sc7p5t_SEQ_RVT_SS_nldm_220123,\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(lib).lib)

$(CI_SLICE_STUB): $(shell tclsh flow/common/rtl_files.tcl rtl mcr_slice)
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "read_liberty -lib $(CI_MACRO_LIBS); read_slang $^ --top mcr_slice; \
		hierarchy -top mcr_slice; blackbox =mcr_slice; write_verilog -noattr -blackboxes $@.all"
	{ echo '(* blackbox *)'; awk '/^module mcr_slice\(/,/^endmodule/' $@.all; } > $@
	grep -q 'output \[287:0\] out_flit' $@

ci-top: $(TECH_MK) $(CI_SLICE_STUB)
	env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/mcr/config.mk \
		WORK_HOME=$(CI_TOP_WORK) NUM_CORES=4 SLICE_STUB=$(CI_SLICE_STUB) ADDITIONAL_LIBS= ADDITIONAL_LEFS= \
		DONT_USE_CELLS='$(TECH_DONT_USE)' do-yosys-canonicalize do-yosys
	signoff run signoff/mcr.toml --early $(CI_TOP_NETLIST) --out build/signoff/top_early

ci: function ci-slice ci-top keepout-settings
	@echo "ci: 5 passed, 0 failed"

# SIGN-OFF
# `make -k -j2 signoff` rebuilds both levels to GDS from the checkout, runs the sign-off command on
# each and then the project's own checks. The top's run reads the slice's run for its power and
# its levels check. With -j2 the slice's sign-off runs beside the top's flow, and the project's
# checks beside the top's sign-off; each flow stage is still one make job (-j1 in SLICE_ORFS,
# TOP_ORFS and RC_ORFS), so stages never run side by side.
TOP_SIGNOFF = build/signoff/mcr

slice-signoff: slice-final slice-abstract
	signoff run signoff/mcr_slice.toml -j $(SIGNOFF_JOBS) --out $(SLICE_SIGNOFF)

top-all: slice-abstract
	$(MAKE) --no-print-directory top-synth
	$(MAKE) --no-print-directory top-floorplan
	$(MAKE) --no-print-directory top-place
	$(MAKE) --no-print-directory top-cts
	$(MAKE) --no-print-directory top-grt
	$(MAKE) --no-print-directory top-route
	$(MAKE) --no-print-directory top-final

top-signoff: top-all
	signoff run signoff/mcr.toml -j $(SIGNOFF_JOBS) --out $(TOP_SIGNOFF)

# Every check runs even when one before it fails, and the target fails if any of them failed (on
# top-37 the correlation checks did not run after flat timing failed).
own-checks: top-all
	@status=0; \
	$(MAKE) --no-print-directory -k flat-timing scan-shift four-state ir-feed slice-vt-check top-check || status=1; \
	$(MAKE) --no-print-directory rc-correlation RC_DESIGN=mcr_slice || status=1; \
	$(MAKE) --no-print-directory rc-correlation RC_DESIGN=mcr || status=1; \
	if [ $$status -ne 0 ]; then echo "own-checks: at least one check failed"; fi; \
	exit $$status

signoff: slice-signoff top-signoff own-checks

clean:
	rm -rf build/flow build/mcr build/ci_mcr build/signoff build/tech build/model

# Project checks outside signoff, included by the project's Makefile and run from the project's root.
# Each *-bad target runs its check on a broken input and passes only when the check fails there.

.PHONY: scan-shift scan-shift-bad four-state four-state-bad keepout-settings floorplan-check-bad

# SCAN SHIFT
# The slice's database gives the slice's own chains and the netlist of all eight instances in the top.
SCAN_SHIFT_SLICE_DB ?= build/flow/results/asap7/mcr_slice/base/6_final.odb
SCAN_SHIFT_TOP_DB ?= build/mcr/results/asap7/mcr/base/6_final.odb
SCAN_SHIFT_WORK ?= build/scan_shift

scan-shift:
	python3 flow/checks/scan_shift.py --slice-db $(SCAN_SHIFT_SLICE_DB) --top-db $(SCAN_SHIFT_TOP_DB) \
		--work $(SCAN_SHIFT_WORK) --threads 4

scan-shift-bad:
	SLICE_DB=$(SCAN_SHIFT_SLICE_DB) SCAN_SHIFT_WORK=$(SCAN_SHIFT_WORK) tests/cases/scan_shift/run.sh

# FOUR-STATE RUN
FOUR_STATE_WORK ?= build/four_state

four-state:
	FOUR_STATE_WORK=$(FOUR_STATE_WORK) tests/four_state/run.sh

four-state-bad:
	FOUR_STATE_WORK=$(FOUR_STATE_WORK) tests/cases/four_state/run.sh

# KEEP-OUT SETTINGS
# The top's floorplan hooks from its flow configuration, run on the ports of the top's RTL with no
# slice placed, must keep the sensor keep-out clear. This needs no top layout, so CI runs it.
KEEPOUT_WORK ?= build/keepout
KEEPOUT_FLOW_ARGS ?=

keepout-settings: $(TECH_MK)
	@mkdir -p $(KEEPOUT_WORK)
	TMPDIR=/tmp yosys -q -p "read_liberty -lib $(CI_MACRO_LIBS); \
		read_slang -D SYNTHESIS --ignore-assertions $$(tclsh flow/mcr/top_rtl.tcl rtl) $$(tclsh flow/common/rtl_files.tcl rtl mcr_slice) --top mcr; \
		hierarchy -top mcr; blackbox =mcr; write_verilog -noattr -blackboxes $(KEEPOUT_WORK)/rtl_modules.v"
	awk '/^module mcr\(/,/^endmodule/' $(KEEPOUT_WORK)/rtl_modules.v > $(KEEPOUT_WORK)/mcr_ports.v
	KEEPOUT_PORTS=$(KEEPOUT_WORK)/mcr_ports.v KEEPOUT_DB=$(KEEPOUT_WORK)/keepout.odb env TMPDIR=/tmp \
		$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
		WORK_HOME=$(KEEPOUT_WORK) NUM_CORES=2 $(KEEPOUT_FLOW_ARGS) \
		run RUN_SCRIPT=flow/checks/keepout_settings.tcl RUN_LOG_NAME_STEM=keepout

# FLOORPLAN CHECK CASES
# Stand-in tops built on the keep-out settings database, a broken copy of the placed top, broken
# keep-out settings and scan stand-ins with lock-up latches. FLOORPLAN_CASES selects the cases.
FLOORPLAN_CASE_WORK ?= build/floorplan_cases

floorplan-check-bad:
	FLOORPLAN_CASE_WORK=$(FLOORPLAN_CASE_WORK) FLOORPLAN_CASES='$(FLOORPLAN_CASES)' tests/cases/floorplan_check/run.sh

# Project checks outside signoff, included by the project's Makefile and run from the project's root.
# Each *-bad target runs its check on a broken input and passes only when the check fails there.

.PHONY: scan-shift scan-shift-bad four-state four-state-bad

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

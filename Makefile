# Winnipeg-PSC: top-level targets
SHELL := /bin/bash
export TMPDIR ?= /tmp
PYTHON ?= python3
CONFIG := signoff/psc_chip.toml

.PHONY: all ci check-function check-faults check-early check-floorplan cases signoff clean

all: place

include flow/flow.mk
-include flow/views.mk
include scripts/checks.mk
-include model/murphi/model.mk
include tests/reset/reset.mk

# expected data from the reference model
cases:
	$(PYTHON) tests/cases/gen_cases.py

# sign-off groups that need only the sources
check-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

# constraints and taps on the placed database
check-early: $(FLOW_OUT)/place_global.odb
	signoff run $(CONFIG) --early $(FLOW_OUT)/place_global.odb -j 4

# floorplan and scan targets, and the checker's own failure on a bad input
check-floorplan: $(FLOW_OUT)/place_global.odb
	openroad -python -exit scripts/check_floorplan.py $(FLOW_OUT)/place_global.odb flow/floorplan.cfg
	openroad -python -exit scripts/check_floorplan.py $(FLOW_OUT)/place_global.odb tests/cases/floorplan_bad.cfg \
	  > $(FLOW_OUT)/reports/check_floorplan_bad.txt 2>&1; test $$? -eq 1
	grep -q 'FAIL  settings       bank3 pins north' $(FLOW_OUT)/reports/check_floorplan_bad.txt

# planted faults that a test must catch
check-faults:
	signoff run $(CONFIG) --only faults -j 4 --out build/signoff/faults

# sign-off function checks beside the flow, then the checks on the placed database
ci:
	$(MAKE) -j 2 check-function place_global
	$(MAKE) check-faults check-early check-floorplan check-reset check-reset-bad

# the whole flow to GDS and its picture, then the sign-off command and the
# project's own layout, reset and scan checks, each run whatever the others
# gave, and the stage times. make -n runs every line that names $(MAKE),
# so the checks' make is named through CHECKS_MAKE and make -n starts no
# sign-off.
CHECKS_MAKE = $(MAKE)
signoff: picture
	status=0; signoff run $(CONFIG) -D flow=$(FLOW_OUT) --record || status=1; \
	$(CHECKS_MAKE) check-layout check-layout-bad check-reset check-reset-bad clock-report || status=1; \
	$(PYTHON) scripts/stage_times.py $(FLOW_OUT)/stage_times.csv; exit $$status

clean:
	rm -rf build/*

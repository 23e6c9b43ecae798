# FUYUE-ETDFE build and check targets
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: all test ci model-test cases bench mutants four-state power-up early floorplan-check signoff clean

all: test

# Tests that need only the sources
test: model-test bench four-state power-up

model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

bench:
	$(SIGNOFF) run signoff/etdfe_top.toml --only lock,design,bench --out build/signoff/bench-top

mutants:
	$(SIGNOFF) run signoff/etdfe_top.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/mutants-top
	$(SIGNOFF) run signoff/etdfe_chain.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/mutants-chain

four-state:
	bash scripts/four_state_reset.sh

power-up:
	bash scripts/power_up.sh

-include flow/flow.mk
-include flow/top_repair.mk
-include flow/handoff.mk
-include scripts/measure.mk
-include scripts/scan_shift.mk
-include scripts/bus_plan.mk

# Both levels to GDS, the sign-off command at each, and the project's own
# checks. It takes hours and runs outside CI.
signoff:
	bash scripts/signoff.sh

# CI: every check that fits in a landing
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*

# raintree build and checks

SHELL := /bin/bash
export TMPDIR := /tmp
PYTHON ?= python3
JOBS ?= 8

.PHONY: all ci model cases bench bench-retrack xcheck early layout signoff clean

all: ci

# reference model and its vectors
model:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

# testbench, coverage, mutants, design files and lock, through the sign-off command
bench:
	signoff run signoff/raintree.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/ci/raintree-function

-include flow/flow.mk

# four-state reset check in Icarus
xcheck:
	bash scripts/run_xcheck.sh

# retrack tested in place by the top's bench
bench-retrack:
	signoff run signoff/retrack.toml --only lock,design,bench -j $(JOBS) --out build/ci/retrack-function

# constraints and taps of each level before routing
early: ci-flow synth-raintree
	signoff run signoff/retrack.toml --early build/retrack/6_detail_place.odb -j $(JOBS) --out build/ci/retrack-early
	signoff run signoff/raintree.toml --early build/raintree/synth/1_2_yosys.v -j $(JOBS) --out build/ci/raintree-early

# checks that run on every landing
ci: model xcheck bench bench-retrack early figures-test flat-timing-test check_floorplan_core_test \
    check_routing_test pad-list-test bond-diagram-test handoff-test workload-gates-test

# full sign-off of each level, retrack first, then the checks of the
# project's own across both levels
layout: gds-retrack views-final gds-raintree timing-retrack timing-raintree

signoff: signoff-levels
	$(MAKE) timing-retrack timing-raintree ports scan-shift clock-tree flat-timing figures \
	    check_routing-retrack check_routing-raintree

# Start a level's sign-off only once both levels stand to GDS, and one level
# at a time. The command gives each mutant proof a fixed 20 s of CPU, and
# the partition's proof of mutant 19 needs 15.6 to 20.7 s of it with the
# machine to itself, so any layout stage beside it can push it over.
.PHONY: signoff-levels signoff-partition
signoff-partition: gds-retrack views-final gds-raintree
	signoff run signoff/retrack.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/retrack

signoff-levels: signoff-partition
	signoff run signoff/raintree.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/raintree

signoff-%:
	signoff run signoff/$*.toml -j $(JOBS) --out build/signoff/$*

-include tests/scan/scan.mk
-include tests/flat/flat.mk
-include tests/figures/figures.mk
-include tests/floorplan/floorplan.mk
-include tests/handoff/pads.mk
-include tests/handoff/handoff.mk
-include tests/gates/gates.mk

clean:
	rm -rf build/ci

# raintree build and checks

SHELL := /bin/bash
export TMPDIR := /tmp
PYTHON ?= python3
JOBS ?= 8

.PHONY: all ci model cases bench early signoff clean

all: ci

# reference model and its vectors
model:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

# testbench, design files and lock, through the sign-off command
bench:
	signoff run signoff/raintree.toml --only lock,design,bench,mutants -j $(JOBS) --out build/ci/raintree-function

-include flow/flow.mk

# checks that run on every landing
ci: model bench ci-flow

signoff: signoff-retrack signoff-raintree

clean:
	rm -rf build/ci

# Workload on the final netlists of both levels

GATES_DIR     ?= build/gates
GATES_TOP     ?= $(FLOW_BUILD)/raintree/final/6_final.v
GATES_BLOCK   ?= $(FLOW_BUILD)/retrack/final/6_final.v
GATES_THREADS ?= 3

.PHONY: workload-gates workload-gates-test

workload-gates:
	/usr/bin/time -f 'workload-gates: %e s wall, peak %M kB' \
	    $(PYTHON) scripts/workload_gates.py --top $(GATES_TOP) --block $(GATES_BLOCK) \
	    --out $(GATES_DIR) --threads $(GATES_THREADS)
	$(PYTHON) scripts/performance.py $(GATES_DIR)/workload.log

# A missing netlist must stop it before the build.
workload-gates-test:
	@mkdir -p $(GATES_DIR)-test
	@echo "workload-gates-test: no netlists"
	@status=0; $(PYTHON) scripts/workload_gates.py --top $(GATES_DIR)-test/none.v --block $(GATES_DIR)-test/none.v \
	    --out $(GATES_DIR)-test > $(GATES_DIR)-test/missing.log 2>&1 || status=$$?; \
	cat $(GATES_DIR)-test/missing.log; \
	if [ $$status -ne 2 ] || ! grep -q "^gates: ERROR missing .*none.v" $(GATES_DIR)-test/missing.log; then \
	    echo "workload-gates-test: FAIL, exit $$status, expected 2 and the missing netlist named"; exit 1; \
	fi
	@echo "workload-gates-test: PASS, it stopped on the missing netlist"

# Views for chip integration

HANDOFF_DIR  ?= build/handoff
HANDOFF_RUNS ?= $(FLOW_BUILD)/signoff
HANDOFF_RUN_raintree ?= $(HANDOFF_RUNS)/raintree
HANDOFF_RUN_retrack  ?= $(HANDOFF_RUNS)/retrack
HANDOFF_TEST  = $(HANDOFF_DIR)-test

.PHONY: handoff handoff-test

handoff:
	$(PYTHON) scripts/handoff.py --build $(FLOW_BUILD) --run-raintree $(HANDOFF_RUN_raintree) \
	    --run-retrack $(HANDOFF_RUN_retrack) --out $(HANDOFF_DIR)

# An empty build folder must stop it before anything is written.
handoff-test:
	@rm -rf $(HANDOFF_TEST)
	@mkdir -p $(HANDOFF_TEST)/empty
	@echo "handoff-test: an empty flow build folder"
	@status=0; $(PYTHON) scripts/handoff.py --build $(HANDOFF_TEST)/empty --out $(HANDOFF_TEST)/out \
	    > $(HANDOFF_TEST)/empty.log 2>&1 || status=$$?; \
	grep -E "missing|ERROR" $(HANDOFF_TEST)/empty.log | tail -3; \
	if [ $$status -ne 2 ] || ! grep -q "^handoff: missing .*/raintree/final/6_final.gds" $(HANDOFF_TEST)/empty.log \
	        || ! grep -q "^handoff: ERROR [0-9]* inputs are missing" $(HANDOFF_TEST)/empty.log; then \
	    echo "handoff-test: FAIL, exit $$status, expected 2 and the chip GDS reported missing"; exit 1; \
	fi; \
	if [ -e $(HANDOFF_TEST)/out ]; then echo "handoff-test: FAIL, it wrote $(HANDOFF_TEST)/out"; exit 1; fi
	@echo "handoff-test: PASS, it refused the empty folder and wrote nothing"

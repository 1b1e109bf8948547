# Stricter antenna reading of the chip's GDS (scripts/antenna_strict.py)

ANTENNA_DIR ?= build/antenna
ANTENNA_GDS ?= $(FLOW_BUILD)/raintree/final/6_final.gds

.PHONY: antenna-strict antenna-strict-test

# about 25 minutes on one core for the chip
antenna-strict:
	/usr/bin/time -f 'antenna-strict: %e s wall, peak %M kB' \
	    $(PYTHON) scripts/antenna_strict.py --gds $(ANTENNA_GDS) --top raintree --out $(ANTENNA_DIR)

# Each case must give its exit status: within the allowance 0, over it or
# another rule 1, an unreadable value or a missing report 2.
antenna-strict-test:
	@set -e; for pair in within:0 over:1 other:1 unreadable:2 missing:2; do \
	    case=$${pair%%:*}; want=$${pair##*:}; status=0; \
	    $(PYTHON) scripts/antenna_strict.py --report tests/cases/antenna/$$case.lyrdb > /dev/null 2>&1 || status=$$?; \
	    if [ $$status -ne $$want ]; then \
	        echo "antenna-strict-test: FAIL, case $$case gave exit $$status, expected $$want"; exit 1; \
	    fi; \
	    echo "antenna-strict-test: case $$case exit $$status as expected"; \
	done
	@echo "antenna-strict-test: PASS"

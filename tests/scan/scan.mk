# Scan shift simulation

PYTHON ?= python3

SCAN_TOP   ?= build/raintree/final/6_final.v
SCAN_BLOCK ?= build/retrack/final/6_final.v
SCAN_SHIFT  = $(PYTHON) scripts/scan_shift.py --top $(SCAN_TOP) --block $(SCAN_BLOCK)

.PHONY: scan-shift scan-shift-test scan-netlists-placed scan-shift-placed

# every chain of the final netlists
scan-shift:
	$(SCAN_SHIFT) --out build/scan/shift

# the same netlists with chain 2 cut, which must fail
scan-shift-test:
	$(SCAN_SHIFT) --out build/scan/cut --cut 2

# netlists written from the placed databases, for use before the final stage
scan-netlists-placed:
	@mkdir -p build/scan/placed
	SCAN_LEVEL=retrack SCAN_DB=build/retrack/6_detail_place.odb SCAN_NETLIST=build/scan/placed/retrack.v \
	    openroad -exit -no_init -threads 1 scripts/scan/write_netlist.tcl
	SCAN_LEVEL=raintree SCAN_DB=build/raintree/6_detail_place.odb SCAN_NETLIST=build/scan/placed/raintree.v \
	    SCAN_BLOCK_LEF=build/retrack/views/retrack.lef \
	    openroad -exit -no_init -threads 1 scripts/scan/write_netlist.tcl

scan-shift-placed: scan-netlists-placed
	$(MAKE) --no-print-directory -f tests/scan/scan.mk scan-shift \
	    SCAN_TOP=build/scan/placed/raintree.v SCAN_BLOCK=build/scan/placed/retrack.v

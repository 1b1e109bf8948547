# Core size check on small floorplans

CORE_SIZE_TEST  ?= build/check_floorplan_core_test
CORE_SIZE_CASES  = tests/cases/check_floorplan
CORE_SIZE_LEF    = $(FLOW_HOME)/platforms/ihp-sg13g2/lef

.PHONY: check_floorplan_core_test

# one case: name, level, floorplan, expected exit status, expected line
define core_size_case
	@status=0; scripts/check_floorplan.py $(2) --core-size-only --config $(CORE_SIZE_CASES)/$(2).mk \
	    --floorplan $(CORE_SIZE_CASES)/$(3).def \
	    --lef $(CORE_SIZE_LEF)/sg13g2_tech.lef $(CORE_SIZE_LEF)/sg13g2_stdcell.lef $(CORE_SIZE_CASES)/blocks.lef \
	    > $(CORE_SIZE_TEST)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq $(4) ] && grep -q '$(5)' $(CORE_SIZE_TEST)/$(1).log; then \
	    echo "check_floorplan_core_test: $(1) PASS, exit $$status"; echo pass >> $(CORE_SIZE_TEST)/results; \
	else \
	    echo "check_floorplan_core_test: $(1) FAIL, exit $$status, expected $(4) and '$(5)'"; \
	    echo fail >> $(CORE_SIZE_TEST)/results; \
	fi
endef

# a good core passes, one too large or too small fails on its figure
check_floorplan_core_test:
	@rm -rf $(CORE_SIZE_TEST)
	@mkdir -p $(CORE_SIZE_TEST)
	$(call core_size_case,retrack,retrack,retrack,0,^PASS  core size: cells and macros fill 52.0%)
	$(call core_size_case,retrack_low_edge,retrack,retrack_low_edge,0,^PASS  core size: cells and macros fill 50.0%)
	$(call core_size_case,retrack_high_edge,retrack,retrack_high_edge,0,^PASS  core size: cells and macros fill 54.0%)
	$(call core_size_case,retrack_oversized,retrack,retrack_oversized,1,^FAIL  core size: cells and macros fill 49.9%)
	$(call core_size_case,retrack_undersized,retrack,retrack_undersized,1,^FAIL  core size: cells and macros fill 54.1%)
	$(call core_size_case,raintree,raintree,raintree,0,^PASS  core size: the top.s cells and SRAMs fill 52.1%)
	$(call core_size_case,raintree_oversized,raintree,raintree_oversized,1,^FAIL  core size: the top.s cells and SRAMs fill 45.0%)
	$(call core_size_case,raintree_undersized,raintree,raintree_undersized,1,^FAIL  core size: the top.s cells and SRAMs fill 61.4%)
	$(call core_size_case,raintree_without_partition,raintree,retrack,2,^ERROR .*holds 0 instances of retrack)
	@passed=$$(grep -c pass $(CORE_SIZE_TEST)/results); failed=$$(grep -c fail $(CORE_SIZE_TEST)/results); \
	echo "check_floorplan_core_test: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

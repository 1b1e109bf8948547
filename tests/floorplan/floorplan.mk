# Floorplan and routing checks on small cases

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

# routing layer check on small routed tops

ROUTING_TEST ?= build/check_routing_test
ROUTING_LEFS  = $(foreach name,sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70,$(CORE_SIZE_LEF)/$(name).lef)

.PHONY: check_routing_test

# last line and one line of the report that each case must give
routing_pass = check_routing: raintree PASS (no signal wire, via or pin above Metal5 outside the pads)
routing_end_clean          = $(routing_pass)
routing_line_clean         = signal pins above Metal5: 1, 1 on their own pads
routing_end_supply_stripe  = $(routing_pass)
routing_line_supply_stripe = supply wires by layer: Metal1 2, TopMetal1 1, TopMetal2 1
routing_end_signal_wire    = check_routing: raintree FAIL (1 signal net routed above Metal5)
routing_line_signal_wire   = FAIL  net n_mid: 1 wire on TopMetal1, first at (260.00, 367.50) um
routing_end_signal_via     = check_routing: raintree FAIL (1 signal net routed above Metal5)
routing_line_signal_via    = FAIL  net n_mid: 1 TopVia1 via up to TopMetal1, first at (260.00, 360.00) um
routing_end_special_signal  = check_routing: raintree FAIL (1 signal net routed above Metal5)
routing_line_special_signal = FAIL  net n_mid: 1 wire on TopMetal2, first at (260.00, 380.00) um
routing_end_pin_off_pad    = check_routing: raintree FAIL (1 signal pin above Metal5 off the pads)
routing_line_pin_off_pad   = FAIL  pin adc_clk: on TopMetal2 at (300.00, 106.50) um, off its own pad
routing_end_unrouted       = check_routing: raintree FAIL (no routed signal wire in $(CORE_SIZE_CASES)/routing_unrouted.def)
routing_line_unrouted      = signal nets routed: 0
routing_end_missing        = check_routing: raintree FAIL (cannot read $(CORE_SIZE_CASES)/routing_missing.def: no such file)
routing_line_missing       = ERROR cannot read $(CORE_SIZE_CASES)/routing_missing.def: no such file

# one case: name, expected exit status
define routing_case
	@status=0; scripts/check_routing.py raintree --db $(CORE_SIZE_CASES)/routing_$(1).def --lef $(ROUTING_LEFS) \
	    > $(ROUTING_TEST)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq $(2) ] && [ "$$(tail -n 1 $(ROUTING_TEST)/$(1).log)" = '$(routing_end_$(1))' ] \
	        && grep -qxF '$(routing_line_$(1))' $(ROUTING_TEST)/$(1).log; then \
	    echo "check_routing_test: $(1) PASS, exit $$status"; echo pass >> $(ROUTING_TEST)/results; \
	else \
	    echo "check_routing_test: $(1) FAIL, exit $$status, expected $(2) with '$(routing_line_$(1))' and last '$(routing_end_$(1))'"; \
	    tail -n 3 $(ROUTING_TEST)/$(1).log; echo fail >> $(ROUTING_TEST)/results; \
	fi
endef

# Clean routing and a supply grid on the top metals pass, and so does the
# port's pin on its bond pad, which the sign-off command counts as routing.
# A signal wire, via, special stripe or pin above Metal5 fails, and a top
# without signal routing or a missing file stops the check.
check_routing_test:
	@rm -rf $(ROUTING_TEST)
	@mkdir -p $(ROUTING_TEST)
	$(call routing_case,clean,0)
	$(call routing_case,supply_stripe,0)
	$(call routing_case,signal_wire,1)
	$(call routing_case,signal_via,1)
	$(call routing_case,special_signal,1)
	$(call routing_case,pin_off_pad,1)
	$(call routing_case,unrouted,2)
	$(call routing_case,missing,2)
	@passed=$$(grep -c pass $(ROUTING_TEST)/results); failed=$$(grep -c fail $(ROUTING_TEST)/results); \
	echo "check_routing_test: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

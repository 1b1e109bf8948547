# Pad list and bond diagram

PAD_DB        ?= build/raintree/final/6_final.odb
PAD_RUN       ?=
HANDOFF_BUILD ?= build/handoff
HANDOFF_TEST   = $(HANDOFF_BUILD)/test
# the first Python that has the KLayout module, for the picture
BOND_PYTHON   ?= $(firstword $(foreach python,$(PYTHON_EXE) python3 /usr/bin/python3,\
                     $(if $(shell $(python) -c 'import klayout.lay' 2>/dev/null && echo yes),$(python))) python3)
PAD_CASES      = tests/cases/pad_list
BOND_CASES     = tests/cases/bond
PAD_LEF        = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
comma         := ,

.PHONY: pad-list bond-diagram pad-list-test bond-diagram-test

# Give the run and commit that made the database in PAD_RUN, for example
# make pad-list PAD_DB=... PAD_RUN='run R10, flow of commit 49fce2b'.
pad-list:
	@echo "pad-list: $(PAD_DB)"
	scripts/pad_list.py $(PAD_DB) --output doc/pads.csv --run '$(PAD_RUN)'

bond-diagram:
	@mkdir -p doc/pictures
	$(BOND_PYTHON) scripts/bond_diagram.py doc/pads.csv --output doc/bond.csv --picture doc/pictures/bond_diagram.png

# one case: name, expected exit status, expected line, command
define handoff_case
	@status=0; $(4) > $(HANDOFF_TEST)/$@/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq $(2) ] && grep -q '$(3)' $(HANDOFF_TEST)/$@/$(1).log; then \
	    echo "$@: $(1) PASS, exit $$status"; echo pass >> $(HANDOFF_TEST)/$@/results; \
	else \
	    echo "$@: $(1) FAIL, exit $$status, expected $(2) and '$(3)'"; echo fail >> $(HANDOFF_TEST)/$@/results; \
	fi
endef

define handoff_summary
	@passed=$$(grep -c pass $(HANDOFF_TEST)/$@/results); failed=$$(grep -c fail $(HANDOFF_TEST)/$@/results); \
	echo "$@: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]
endef

PAD_LIST_OPTIONS = --output $(HANDOFF_TEST)/pad-list-test/pads.csv \
                   --lef $(PAD_LEF)/sg13g2_tech.lef $(PAD_LEF)/sg13g2_io.lef $(PAD_LEF)/bondpad_70x70.lef

# the pad list passes a whole ring and refuses each bad one
pad-list-test:
	@rm -rf $(HANDOFF_TEST)/$@ && mkdir -p $(HANDOFF_TEST)/$@
	$(call handoff_case,pad_list_ring,0,^pad_list: 66 pads written,\
	    scripts/pad_list.py $(PAD_CASES)/ring.def $(PAD_LIST_OPTIONS))
	$(call handoff_case,pad_list_missing,1,^FAIL  65 pads$(comma) expected 66,\
	    scripts/pad_list.py $(PAD_CASES)/missing.def $(PAD_LIST_OPTIONS))
	$(call handoff_case,pad_list_unbonded,1,^FAIL  pad u_pad_cmd_clk (cmd_clk) has 0 bond pads,\
	    scripts/pad_list.py $(PAD_CASES)/unbonded.def $(PAD_LIST_OPTIONS))
	$(call handoff_case,pad_list_no_port,1,^FAIL  pad u_pad_rst_n (sg13g2_IOPadIn) has no port,\
	    scripts/pad_list.py $(PAD_CASES)/no_port.def $(PAD_LIST_OPTIONS))
	$(call handoff_case,pad_list_overlap,1,^FAIL  pads u_pad_res_data_0 and u_pad_res_data_1 overlap,\
	    scripts/pad_list.py $(PAD_CASES)/overlap.def $(PAD_LIST_OPTIONS))
	$(handoff_summary)

BOND_CASE = $(BOND_PYTHON) scripts/bond_diagram.py --output $(HANDOFF_TEST)/bond-diagram-test/bond.csv \
            --picture $(HANDOFF_TEST)/bond-diagram-test/bond_diagram.png

# the bond check passes a ring of at most 17 pads an edge and refuses each bad one
bond-diagram-test:
	@rm -rf $(HANDOFF_TEST)/$@ && mkdir -p $(HANDOFF_TEST)/$@
	$(call handoff_case,bond_balanced,0,^PASS  spacing: closest 97.0 um,$(BOND_CASE) $(BOND_CASES)/balanced.csv)
	$(call handoff_case,bond_small_die,1,^FAIL  length: longest 2$(comma)714 um,$(BOND_CASE) $(BOND_CASES)/small_die.csv)
	$(call handoff_case,bond_large_die,1,^FAIL  die: 4$(comma)700.0 um,$(BOND_CASE) $(BOND_CASES)/large_die.csv)
	$(call handoff_case,bond_current_ring,1,^FAIL  pad angle: worst 73.3 deg,$(BOND_CASE) $(BOND_CASES)/current_ring.csv)
	$(call handoff_case,bond_unread,2,^ERROR .*unread.csv:5: cannot read,$(BOND_CASE) $(BOND_CASES)/unread.csv)
	$(handoff_summary)

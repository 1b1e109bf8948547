# Flat timing of both levels

FLAT_DIR     ?= build/flat
FLAT_THREADS ?= 2
FLAT_CORNERS ?= slow fast
FLAT_MODES   ?= func shift

# The final netlists with extracted parasitics, or a stage database of each
# level (6_detail_place, 7_cts) with wires estimated from the placement.
FLAT_SOURCE ?= final

# final netlists, and the folders of sign-off's extraction by corner
FLAT_TOP_NETLIST          ?= build/raintree/final/6_final.v
FLAT_PARTITION_NETLIST    ?= build/retrack/final/6_final.v
FLAT_TOP_PARASITICS       ?= build/signoff/raintree/parasitics
FLAT_PARTITION_PARASITICS ?= build/signoff/retrack/parasitics
flat_corner_file = $$(case $(1) in (slow) echo slow_1p08V_125C;; (fast) echo fast_1p32V_m40C;; (*) echo typ_1p20V_25C;; esac)

ifeq ($(FLAT_SOURCE),final)
FLAT_NETLISTS = $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST)
flat_spefs    = $(FLAT_TOP_PARASITICS)/$(call flat_corner_file,$(1)).spef \
                $(FLAT_PARTITION_PARASITICS)/$(call flat_corner_file,$(1)).spef
FLAT_VIEWS    =
FLAT_OUT      = $(FLAT_DIR)
else
FLAT_STAGE_DIR = $(FLAT_DIR)/$(FLAT_SOURCE)
FLAT_NETLISTS  = $(FLAT_STAGE_DIR)/raintree.v $(FLAT_STAGE_DIR)/retrack.v
flat_spefs     = $(FLAT_STAGE_DIR)/raintree.spef $(FLAT_STAGE_DIR)/retrack.spef
FLAT_VIEWS     = $(foreach level,raintree retrack,$(FLAT_STAGE_DIR)/$(level).v $(FLAT_STAGE_DIR)/$(level).spef)
FLAT_OUT       = $(FLAT_STAGE_DIR)
endif

# Before the tree is built the clock is one unbuffered net, so the timing
# run takes ideal clocks. The clock tree report always propagates them.
FLAT_TIMING_CLOCKS = $(if $(filter 5_global_place 6_detail_place,$(FLAT_SOURCE)),ideal,propagated)

FLAT_STA = /usr/bin/time -f '%e s, peak %M kB' sta -no_init -no_splash -threads $(FLAT_THREADS) -exit

.PHONY: flat-timing clock-tree clock-tree-test flat-timing-test

# one session for each mode and corner, then the comparison with the budgets
flat-timing: $(FLAT_VIEWS)
	@mkdir -p $(FLAT_OUT)/logs
	@set -o pipefail; for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        echo "flat-timing: $$mode mode at the $$corner corner"; \
	        FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SPEFS="$(call flat_spefs,$$corner)" \
	            FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_CLOCKS=$(FLAT_TIMING_CLOCKS) FLAT_OUT=$(FLAT_OUT) \
	            $(FLAT_STA) scripts/flat_timing.tcl 2>&1 | tee $(FLAT_OUT)/logs/timing_$${mode}_$$corner.log \
	            || exit 1; \
	    done; \
	done
	python3 scripts/flat/compare_budget.py --figures $(FLAT_OUT) \
	    --sessions $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner))) \
	    --summary $(FLAT_OUT)/summary.txt

# insertion, skew and forwarded clocks in normal operation, each corner alone
clock-tree: $(FLAT_VIEWS)
	@mkdir -p $(FLAT_OUT)/logs
	@set -o pipefail; status=0; for corner in $(FLAT_CORNERS); do \
	    echo "clock-tree: $$corner corner"; \
	    FLAT_MODE=func FLAT_CORNER=$$corner FLAT_SPEFS="$(call flat_spefs,$$corner)" \
	        FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_CLOCKS=propagated FLAT_OUT=$(FLAT_OUT) \
	        $(FLAT_STA) scripts/clock_tree_report.tcl 2>&1 | tee $(FLAT_OUT)/logs/clock_tree_$$corner.log \
	        || status=1; \
	done; exit $$status

# The report must refuse a skew limit of 0.1 ns and a clock cut at its pad.
clock-tree-test: $(FLAT_VIEWS)
	@mkdir -p $(FLAT_DIR)/test
	@for case in skew_limit:"FAIL clk skew .* max 0.100 ns" clock_cut:"FAIL clk reaches no register or SRAM clock pin"; do \
	    name=$${case%%:*}; expected=$${case#*:}; \
	    echo "clock-tree-test: $$name"; \
	    if FLAT_CASE=tests/cases/flat/$$name.case FLAT_MODE=func FLAT_CORNER=slow \
	            FLAT_SPEFS="$(call flat_spefs,slow)" FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_CLOCKS=propagated \
	            FLAT_OUT=$(FLAT_DIR)/test $(FLAT_STA) scripts/clock_tree_report.tcl \
	            > $(FLAT_DIR)/test/clock_tree_$$name.log 2>&1; then \
	        echo "clock-tree-test: FAIL, the report passed $$name"; exit 1; \
	    fi; \
	    grep -q "$$expected" $(FLAT_DIR)/test/clock_tree_$$name.log \
	        || { echo "clock-tree-test: FAIL, $$name failed for another reason"; \
	             tail -20 $(FLAT_DIR)/test/clock_tree_$$name.log; exit 1; }; \
	    grep "$$expected" $(FLAT_DIR)/test/clock_tree_$$name.log; \
	    echo "clock-tree-test: PASS, the report refused $$name"; \
	done

# The comparison must pass figures inside the budgets, refuse them against a
# partition budget of 0.2 ns, report a row that misses its budget, and fail
# on a row of the sheet that has no flat figure.
FLAT_COMPARE = python3 scripts/flat/compare_budget.py --sessions func_slow

flat-timing-test:
	@mkdir -p $(FLAT_DIR)/test
	@echo "flat-timing-test: figures inside every budget"
	@$(FLAT_COMPARE) shift_slow --figures tests/cases/flat/figures \
	    --summary $(FLAT_DIR)/test/inside.txt > $(FLAT_DIR)/test/inside.log 2>&1 \
	    || { echo "flat-timing-test: FAIL, figures inside the budgets were refused"; cat $(FLAT_DIR)/test/inside.log; exit 1; }
	@echo "flat-timing-test: the same figures against a partition budget of 0.2 ns"
	@if $(FLAT_COMPARE) --figures tests/cases/flat/figures --partition-budget tests/cases/flat/tight_boundary.toml \
	        --summary $(FLAT_DIR)/test/tight.txt > $(FLAT_DIR)/test/tight.log 2>&1; then \
	    echo "flat-timing-test: FAIL, the comparison passed a 0.2 ns budget"; exit 1; \
	fi
	@grep -q "^MISS func_slow inputs: 1 take more than 0.20 ns outside, fit_start 0.950 ns" $(FLAT_DIR)/test/tight.log \
	    || { echo "flat-timing-test: FAIL, the comparison failed for another reason"; cat $(FLAT_DIR)/test/tight.log; exit 1; }
	@echo "flat-timing-test: PASS, the comparison refused it"
	@echo "flat-timing-test: res_data held 0.2 ns too short"
	@status=0; $(FLAT_COMPARE) --figures tests/cases/flat/row_miss \
	    --summary $(FLAT_DIR)/test/row_miss.txt > $(FLAT_DIR)/test/row_miss.log 2>&1 || status=$$?; \
	test $$status -eq 1 || { echo "flat-timing-test: FAIL, exit $$status on a row that misses"; exit 1; }
	@grep -q "^func  *slow  *result link  *hold  *-1.11  *-0.91  *-0.20 .*MISS$$" $(FLAT_DIR)/test/row_miss.log \
	    && grep -q "^MISS func_slow res hold: flat -0.910 ns" $(FLAT_DIR)/test/row_miss.log \
	    || { echo "flat-timing-test: FAIL, the row's miss is not reported"; cat $(FLAT_DIR)/test/row_miss.log; exit 1; }
	@grep "MISS$$" $(FLAT_DIR)/test/row_miss.log
	@echo "flat-timing-test: PASS, the miss is reported"
	@echo "flat-timing-test: no flat figure for the status setup row"
	@status=0; $(FLAT_COMPARE) --figures tests/cases/flat/missing_row \
	    --summary $(FLAT_DIR)/test/missing_row.txt > $(FLAT_DIR)/test/missing_row.log 2>&1 || status=$$?; \
	test $$status -eq 2 || { echo "flat-timing-test: FAIL, exit $$status on a row with no figure"; exit 1; }
	@grep -q "^UNMATCHED func_slow status setup: no flat figure" $(FLAT_DIR)/test/missing_row.log \
	    || { echo "flat-timing-test: FAIL, the comparison failed for another reason"; cat $(FLAT_DIR)/test/missing_row.log; exit 1; }
	@grep "NO FIGURE$$" $(FLAT_DIR)/test/missing_row.log
	@echo "flat-timing-test: PASS, the row with no figure failed"

# Copy a level's stage database once. It is not a prerequisite, so that
# this fragment never starts the flow. Remove the copy to take a newer one.
$(FLAT_DIR)/%.odb:
	@test -f build/$(notdir $*)/$(notdir $(*D)).odb || { echo "flat: missing build/$(notdir $*)/$(notdir $(*D)).odb"; exit 1; }
	@mkdir -p $(@D)
	cp build/$(notdir $*)/$(notdir $(*D)).odb $@

FLAT_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
FLAT_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(foreach sram,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
        RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist,$(FLAT_SRAM_LIB)/$(sram)_slow_1p08V_125C.lib)

# netlist and estimated wires of a level's stage database
$(FLAT_DIR)/%.v $(FLAT_DIR)/%.spef &: $(FLAT_DIR)/%.odb scripts/flat/placed_views.tcl
	FLAT_DB=$< FLAT_NETLIST=$(FLAT_DIR)/$*.v FLAT_SPEF=$(FLAT_DIR)/$*.spef \
	    FLAT_LIBS="$(FLAT_SLOW_LIBS) $(if $(filter raintree,$(notdir $*)),build/retrack/views/retrack_slow.lib)" \
	    openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat/placed_views.tcl

# Figures that sign-off does not measure

FIGURES_BUILD ?= build/figures
FIGURES_CASES  = tests/cases/figures
FIGURES_TEST   = $(FIGURES_BUILD)/test
FIGURES_LEF    = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SIGNOFF_RUNS  ?= build/signoff

# the sign-off run's workload log, else the one of make bench, else the bench runner's
WORKLOAD_LOGS = $(SIGNOFF_RUNS)/raintree/bench/run.test=workload.log \
                build/ci/raintree-function/bench/run.test=workload.log \
                build/bench/logs/test_workload.log
WORKLOAD_LOG  = $(firstword $(wildcard $(WORKLOAD_LOGS)) $(firstword $(WORKLOAD_LOGS)))

.PHONY: figures figures-test

# Copy each level's database first, because a flow run rewrites it for several minutes.
figures:
	@mkdir -p $(FIGURES_BUILD)
	@for level in retrack raintree; do \
	    source=build/$$level/final/6_final.odb; \
	    [ -f $$source ] || source=build/$$level/6_detail_place.odb; \
	    echo "figures: copying $$source"; \
	    cp $$source $(FIGURES_BUILD)/$$level.odb || exit 2; \
	    echo "$$level database: $$source" > $(FIGURES_BUILD)/$$level.source; \
	    echo "figures: copying build/$$level/2_floorplan.odb"; \
	    cp build/$$level/2_floorplan.odb $(FIGURES_BUILD)/$${level}_floorplan.odb || exit 2; \
	    echo "$$level floorplan: build/$$level/2_floorplan.odb" >> $(FIGURES_BUILD)/$$level.source; \
	done
	@status=0; \
	echo "figures: utilization"; \
	final=""; \
	if grep -q /6_final.odb $(FIGURES_BUILD)/retrack.source && grep -q /6_final.odb $(FIGURES_BUILD)/raintree.source; then \
	    final="--top-final $(FIGURES_BUILD)/raintree.odb --partition-final $(FIGURES_BUILD)/retrack.odb"; \
	fi; \
	scripts/utilization.py --top $(FIGURES_BUILD)/raintree_floorplan.odb --partition $(FIGURES_BUILD)/retrack_floorplan.odb $$final \
	    2>&1 | tee $(FIGURES_BUILD)/utilization.log; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	echo "figures: static drop of both levels"; \
	scripts/ir_share.py --top $(SIGNOFF_RUNS)/raintree --partition $(SIGNOFF_RUNS)/retrack \
	    2>&1 | tee $(FIGURES_BUILD)/ir_share.log; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	echo "figures: strap current"; \
	rm -f $(FIGURES_BUILD)/strap_current.log; \
	for level in retrack raintree; do \
	    scripts/strap_current.py --db $(FIGURES_BUILD)/$$level.odb --run $(SIGNOFF_RUNS)/$$level --label $$level \
	        2>&1 | tee -a $(FIGURES_BUILD)/strap_current.log; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	echo "figures: latency and throughput from $(WORKLOAD_LOG)"; \
	scripts/performance.py '$(WORKLOAD_LOG)' 2>&1 | tee $(FIGURES_BUILD)/performance.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	{ cat $(FIGURES_BUILD)/retrack.source $(FIGURES_BUILD)/raintree.source; \
	  echo "sign-off runs: $(SIGNOFF_RUNS)"; echo "workload log: $(WORKLOAD_LOG)"; \
	  for name in utilization ir_share strap_current performance; do \
	      echo; grep -E '^(PASS|FAIL|ERROR|NOTE)|^[a-z_]+: (PASS|FAIL|ERROR)$$|^(chip|raintree|retrack)' $(FIGURES_BUILD)/$$name.log; \
	  done; } > $(FIGURES_BUILD)/summary.txt; \
	echo "figures: summary in $(FIGURES_BUILD)/summary.txt"; \
	exit $$status

# one case: name, expected exit status, expected line, command
define figures_case
	@status=0; $(4) > $(FIGURES_TEST)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq $(2) ] && grep -q '$(3)' $(FIGURES_TEST)/$(1).log; then \
	    echo "figures-test: $(1) PASS, exit $$status"; echo pass >> $(FIGURES_TEST)/results; \
	else \
	    echo "figures-test: $(1) FAIL, exit $$status, expected $(2) and '$(3)'"; echo fail >> $(FIGURES_TEST)/results; \
	fi
endef

# utilization cases, each with a top and a partition of its own
UTILIZATION_CASES = $(FIGURES_CASES)/utilization
UTILIZATION_RUN   = scripts/utilization.py \
    --top-settings $(UTILIZATION_CASES)/top.mk --partition-settings $(UTILIZATION_CASES)/partition.mk \
    --lef $(FIGURES_LEF)/sg13g2_tech.lef $(FIGURES_LEF)/sg13g2_stdcell.lef $(FIGURES_LEF)/sg13g2_io.lef \
    $(FIGURES_LEF)/bondpad_70x70.lef $(UTILIZATION_CASES)/blocks.lef

# each script passes a good input and refuses a bad one
figures-test:
	@rm -rf $(FIGURES_TEST)
	@mkdir -p $(FIGURES_TEST)
	$(call figures_case,utilization_good,0,^PASS  top: 52.0%,\
	    $(UTILIZATION_RUN) --top $(UTILIZATION_CASES)/top.def --partition $(UTILIZATION_CASES)/partition.def)
	$(call figures_case,utilization_top_oversized,1,^FAIL  top: 47.9%,\
	    $(UTILIZATION_RUN) --top $(UTILIZATION_CASES)/top_under.def --partition $(UTILIZATION_CASES)/partition.def)
	$(call figures_case,utilization_top_undersized,1,^FAIL  top: 58.2%,\
	    $(UTILIZATION_RUN) --top $(UTILIZATION_CASES)/top_over.def --partition $(UTILIZATION_CASES)/partition.def)
	$(call figures_case,utilization_top_far,1,^FAIL  top: 48.3%,\
	    $(UTILIZATION_RUN) --top $(UTILIZATION_CASES)/top_far.def --partition $(UTILIZATION_CASES)/partition.def)
	$(call figures_case,utilization_partition_oversized,1,^FAIL  part: 38.9%,\
	    $(UTILIZATION_RUN) --top $(UTILIZATION_CASES)/top.def --partition $(UTILIZATION_CASES)/partition_under.def)
	$(call figures_case,utilization_partition_undersized,1,^FAIL  part: 62.6%,\
	    $(UTILIZATION_RUN) --top $(UTILIZATION_CASES)/top.def --partition $(UTILIZATION_CASES)/partition_over.def)
	$(call figures_case,utilization_no_partition,2,^ERROR .*holds 0 instances of part,\
	    $(UTILIZATION_RUN) --top $(UTILIZATION_CASES)/partition.def --partition $(UTILIZATION_CASES)/partition.def)
	$(call figures_case,ir_share_good,0,^PASS  chip VDD: 2.750%,\
	    scripts/ir_share.py --top $(FIGURES_CASES)/ir/top --partition $(FIGURES_CASES)/ir/retrack)
	$(call figures_case,ir_share_over,1,^FAIL  chip VDD: 3.250%,\
	    scripts/ir_share.py --top $(FIGURES_CASES)/ir/top --partition $(FIGURES_CASES)/ir/retrack_over)
	$(call figures_case,ir_share_unread,2,^ERROR .*VSS.voltage.csv:4: cannot read,\
	    scripts/ir_share.py --top $(FIGURES_CASES)/ir/top --partition $(FIGURES_CASES)/ir/retrack_unread)
	$(call figures_case,strap_current_good,0,^PASS  grid VDD TopMetal1: 0.909,\
	    scripts/strap_current.py --db $(FIGURES_CASES)/straps/grid.def --run $(FIGURES_CASES)/straps/pass --label grid)
	$(call figures_case,strap_current_over,1,^FAIL  grid VDD TopMetal1: 1.061,\
	    scripts/strap_current.py --db $(FIGURES_CASES)/straps/grid.def --run $(FIGURES_CASES)/straps/over --label grid)
	$(call figures_case,strap_current_off_grid,2,^ERROR .*1 of 4 segments lie on no wire,\
	    scripts/strap_current.py --db $(FIGURES_CASES)/straps/grid.def --run $(FIGURES_CASES)/straps/off_grid --label grid)
	$(call figures_case,strap_current_other_database,2,^ERROR .*is not among the files that the run,\
	    scripts/strap_current.py --db $(FIGURES_CASES)/straps/grid.def --run $(FIGURES_CASES)/ir/top --label grid)
	$(call figures_case,performance_good,0,^PASS  latency_cycles: 19002 cycles = 158.3 us,\
	    scripts/performance.py $(FIGURES_CASES)/performance/workload.log)
	$(call figures_case,performance_slow_echo,1,^FAIL  echo_cycles: 6104 cycles,\
	    scripts/performance.py $(FIGURES_CASES)/performance/slow_echo.log)
	$(call figures_case,performance_unread,2,^ERROR .*cannot read the figure line,\
	    scripts/performance.py $(FIGURES_CASES)/performance/unread_figure.log)
	@passed=$$(grep -c pass $(FIGURES_TEST)/results); failed=$$(grep -c fail $(FIGURES_TEST)/results); \
	echo "figures-test: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

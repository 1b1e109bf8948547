# Physical flow through detailed placement

FLOW_BUILD   ?= build
# Every stage runs on eight threads, since placement, the tree and routing
# depend on the thread count and a rebuild must repeat them exactly.
override FLOW_THREADS := 8
FLOW_LEVELS   = retrack raintree

DESIGN_JSON_retrack  ?= designs/retrack.json
DESIGN_JSON_raintree ?= designs/raintree.json

STAMP = flow/stamp.sh
STAGE = $(MAKE) --no-print-directory -f flow/stage.mk FLOW_BUILD=$(FLOW_BUILD) THREADS=$(FLOW_THREADS)
ORFS  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(FLOW_THREADS) FLOW_VARIANT=base

FLOW_COMMON = flow/stage.mk flow/stamp.sh flow/load.tcl flow/checks.tcl flow/stitch.tcl flow/buffers.tcl
level_config = flow/$(1)/config.mk $(wildcard constraints/$(1)*.sdc)
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/$(2).tcl)

.PHONY: FORCE
FORCE:

.SECONDARY:

# synthesis
$(FLOW_BUILD)/%/synth/1_synth.stamp: FORCE
	@$(STAMP) $@ flow/$*/config.mk $(wildcard flow/$*/synth_*.tcl) flow/design_files.py $(DESIGN_JSON_$*) \
	    $(shell python3 flow/design_files.py $(DESIGN_JSON_$*))

$(FLOW_BUILD)/%/synth/1_2_yosys.v: $(FLOW_BUILD)/%/synth/1_synth.stamp
	@echo "flow: $* synthesis"
	@mkdir -p $(FLOW_BUILD)/$*/logs
	/usr/bin/time -f 'synth wall %e s, peak %M kB' -o $(FLOW_BUILD)/$*/logs/synth.time \
	    $(ORFS) DESIGN_CONFIG=flow/$*/config.mk DESIGN_JSON=$(DESIGN_JSON_$*) \
	    WORK_HOME=$(FLOW_BUILD)/$*/orfs do-yosys-canonicalize do-yosys
	cp $(FLOW_BUILD)/$*/orfs/results/ihp-sg13g2/$*/base/1_2_yosys.v $@
	cp $(FLOW_BUILD)/$*/orfs/reports/ihp-sg13g2/$*/base/synth_stat.txt $(FLOW_BUILD)/$*/synth/synth_stat.txt
	@cat $(FLOW_BUILD)/$*/logs/synth.time

# physical stages, each from the database before it, rerun when the
# content of an input changes
define physical_stage
$$(FLOW_BUILD)/%/$(1)_$(2).stamp: $$(FLOW_BUILD)/%/$(3) FORCE
	@$$(STAMP) $$@ $$< $$(FLOW_COMMON) $$(call level_config,$$*) $$(call stage_script,$$*,$(2)) \
	    flow/$$*/physical.mk $$(wildcard flow/$$*/*.txt flow/$$*/*.tcl) $$(EXTRA_$(2)_$$*) THREADS=$$(FLOW_THREADS)

$$(FLOW_BUILD)/%/$(1)_$(2).odb: $$(FLOW_BUILD)/%/$(1)_$(2).stamp
	@$$(STAGE) LEVEL=$$* STAGE=$(2) DESIGN_JSON=$$(DESIGN_JSON_$$*)
endef

$(eval $(call physical_stage,2,floorplan,synth/1_2_yosys.v))
$(eval $(call physical_stage,3,scan,2_floorplan.odb))
$(eval $(call physical_stage,4,pdn,3_scan.odb))
$(eval $(call physical_stage,5,global_place,4_pdn.odb))
$(eval $(call physical_stage,6,detail_place,5_global_place.odb))

# clock tree and routing stages, with settings and hooks of their own, so
# that a change to them leaves the placement alone
define route_stage
$$(FLOW_BUILD)/%/$(1)_$(2).stamp: $$(FLOW_BUILD)/%/$(3) FORCE
	@$$(STAMP) $$@ $$< $$(FLOW_COMMON) $$(call level_config,$$*) flow/$(2).tcl flow/$$*/route.mk \
	    $$(wildcard flow/$$*/route/*) $$(EXTRA_$(2)_$$*) THREADS=$$(FLOW_THREADS)

$$(FLOW_BUILD)/%/$(1)_$(2).odb: $$(FLOW_BUILD)/%/$(1)_$(2).stamp
	@$$(STAGE) LEVEL=$$* STAGE=$(2) DESIGN_JSON=$$(DESIGN_JSON_$$*)
endef

$(eval $(call route_stage,7,cts,6_detail_place.odb))
$(eval $(call route_stage,8,global_route,7_cts.odb))
$(eval $(call route_stage,9,detail_route,8_global_route.odb))
EXTRA_global_route_retrack = flow/diodes.tcl
EXTRA_global_route_raintree = flow/diodes.tcl
EXTRA_eco_retrack = flow/extract.tcl flow/spef.tcl flow/eco_plan.tcl flow/diodes.tcl $(wildcard flow/retrack/eco/*)
EXTRA_eco_raintree = flow/extract.tcl flow/spef.tcl flow/eco_plan.tcl flow/diodes.tcl flow/retrack/eco/each_pass.tcl $(wildcard flow/raintree/eco/*)
$(eval $(call route_stage,10,eco,9_detail_route.odb))

# the top places retrack from the abstract of its placed database
RETRACK_VIEWS = $(foreach view,retrack.lef retrack_slow.lib retrack_fast.lib retrack_typ.lib,$(FLOW_BUILD)/retrack/views/$(view))

$(FLOW_BUILD)/retrack/views/views.stamp: $(FLOW_BUILD)/retrack/6_detail_place.odb FORCE
	@$(STAMP) $@ $< $(FLOW_COMMON) $(call level_config,retrack) flow/retrack/physical.mk flow/abstract.tcl flow/abstract_antenna.py

$(RETRACK_VIEWS) &: $(FLOW_BUILD)/retrack/views/views.stamp
	@for corner in slow fast typ; do \
	    $(STAGE) LEVEL=retrack STAGE=abstract CORNERS=$$corner DESIGN_JSON=$(DESIGN_JSON_retrack) || exit 1; \
	done

# views of the clocked partition, for the top's tree and routing
RETRACK_CTS_VIEWS = $(foreach view,retrack.lef retrack_slow.lib retrack_fast.lib retrack_typ.lib retrack_clock.txt,$(FLOW_BUILD)/retrack/views_cts/$(view))

$(FLOW_BUILD)/retrack/views_cts/views.stamp: $(FLOW_BUILD)/retrack/7_cts.odb FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $< $(FLOW_COMMON) $(call level_config,retrack) flow/retrack/route.mk flow/abstract.tcl flow/abstract_antenna.py

$(RETRACK_CTS_VIEWS) &: $(FLOW_BUILD)/retrack/views_cts/views.stamp
	@for corner in slow fast typ; do \
	    $(STAGE) LEVEL=retrack STAGE=abstract CORNERS=$$corner ABSTRACT_SOURCE=7_cts \
	        ABSTRACT_DIR=$(FLOW_BUILD)/retrack/views_cts DESIGN_JSON=$(DESIGN_JSON_retrack) || exit 1; \
	done

# final database, netlist, parasitics and GDS of a routed level
$(FLOW_BUILD)/%/final/final.stamp: $(FLOW_BUILD)/%/10_eco.odb FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $< $(FLOW_COMMON) $(call level_config,$*) flow/final.tcl flow/extract.tcl flow/$*/route.mk THREADS=$(FLOW_THREADS)

$(FLOW_BUILD)/%/final/6_final.odb: $(FLOW_BUILD)/%/final/final.stamp
	@$(STAGE) LEVEL=$* STAGE=final DESIGN_JSON=$(DESIGN_JSON_$*)

$(FLOW_BUILD)/%/final/gds.stamp: $(FLOW_BUILD)/%/final/6_final.odb FORCE
	@$(STAMP) $@ $< flow/gds.sh $(EXTRA_gds_$*)

$(FLOW_BUILD)/%/final/6_final.gds: $(FLOW_BUILD)/%/final/gds.stamp
	@/usr/bin/time -f 'gds wall %e s, peak %M kB' -o $(FLOW_BUILD)/$*/logs/gds.time \
	    flow/gds.sh $* $$($(MAKE) --no-print-directory -s -f flow/stage.mk LEVEL=$* lefs)

# views of the routed partition, with its extracted parasitics, for sign-off at the top
RETRACK_FINAL_VIEWS = $(foreach view,retrack.lef retrack_slow.lib retrack_fast.lib retrack_typ.lib,$(FLOW_BUILD)/retrack/final/$(view))

$(FLOW_BUILD)/retrack/final/views.stamp: $(FLOW_BUILD)/retrack/final/6_final.odb FORCE
	@$(STAMP) $@ $< $(FLOW_BUILD)/retrack/final/6_final.spef $(FLOW_COMMON) flow/abstract.tcl flow/abstract_antenna.py

$(RETRACK_FINAL_VIEWS) &: $(FLOW_BUILD)/retrack/final/views.stamp
	@for corner in slow fast typ; do \
	    $(STAGE) LEVEL=retrack STAGE=abstract CORNERS=$$corner ABSTRACT_SOURCE=final/6_final \
	        ABSTRACT_SPEF=$(FLOW_BUILD)/retrack/final/6_final.spef \
	        ABSTRACT_DIR=$(FLOW_BUILD)/retrack/final DESIGN_JSON=$(DESIGN_JSON_retrack) || exit 1; \
	done

# routed timing of a level, one corner a session
$(FLOW_BUILD)/%/final/timing.stamp: $(FLOW_BUILD)/%/final/6_final.odb FORCE
	@$(STAMP) $@ $< $(FLOW_BUILD)/$*/final/6_final.spef $(FLOW_COMMON) $(call level_config,$*) \
	    flow/final_report.tcl flow/$*/route.mk $(EXTRA_timing_$*)

$(FLOW_BUILD)/%/final/timing.txt: $(FLOW_BUILD)/%/final/timing.stamp
	@for corner in slow fast; do \
	    $(STAGE) LEVEL=$* STAGE=final_report CORNERS=$$corner DESIGN_JSON=$(DESIGN_JSON_$*) || exit 1; \
	done
	@for corner in slow fast; do \
	    sed "s/^/$$corner /" $(FLOW_BUILD)/$*/reports/10_final_$${corner}_timing.txt; \
	done > $@
	@cat $@

EXTRA_timing_raintree = $(RETRACK_FINAL_VIEWS)
$(FLOW_BUILD)/raintree/final/timing.stamp: $(RETRACK_FINAL_VIEWS)

EXTRA_cts_raintree = $(RETRACK_CTS_VIEWS)
$(FLOW_BUILD)/raintree/7_cts.stamp: $(RETRACK_CTS_VIEWS)
EXTRA_gds_retrack = flow/fill_activ.py flow/fill_metal.py flow/outline.py
EXTRA_gds_raintree = $(FLOW_BUILD)/retrack/final/6_final.gds flow/fill_activ.py flow/fill_metal.py flow/outline.py
$(FLOW_BUILD)/raintree/final/gds.stamp: $(FLOW_BUILD)/retrack/final/6_final.gds

EXTRA_floorplan_raintree = $(RETRACK_VIEWS)
$(FLOW_BUILD)/raintree/2_floorplan.stamp: $(RETRACK_VIEWS)

# targets by stage, for both levels or one
.PHONY: synth floorplan global_place place views
synth: $(foreach level,$(FLOW_LEVELS),synth-$(level))
floorplan: $(foreach level,$(FLOW_LEVELS),floorplan-$(level))
global_place: $(foreach level,$(FLOW_LEVELS),global_place-$(level))
place: $(foreach level,$(FLOW_LEVELS),place-$(level))
views: $(RETRACK_VIEWS)

synth-%: $(FLOW_BUILD)/%/synth/1_2_yosys.v ;
floorplan-%: $(FLOW_BUILD)/%/2_floorplan.odb ;
scan-%: $(FLOW_BUILD)/%/3_scan.odb ;
pdn-%: $(FLOW_BUILD)/%/4_pdn.odb ;
global_place-%: $(FLOW_BUILD)/%/5_global_place.odb ;
place-%: $(FLOW_BUILD)/%/6_detail_place.odb ;
cts-%: $(FLOW_BUILD)/%/7_cts.odb ;
global_route-%: $(FLOW_BUILD)/%/8_global_route.odb ;
detail_route-%: $(FLOW_BUILD)/%/9_detail_route.odb ;
eco-%: $(FLOW_BUILD)/%/10_eco.odb ;
final-%: $(FLOW_BUILD)/%/final/6_final.odb ;
gds-%: $(FLOW_BUILD)/%/final/6_final.gds ;
views-final: $(RETRACK_FINAL_VIEWS)
timing-%: $(FLOW_BUILD)/%/final/timing.txt ;

# floorplan and scan targets of a placed level
.PHONY: check_floorplan check_floorplan_test ci-flow
check_floorplan: $(foreach level,$(FLOW_LEVELS),check_floorplan-$(level))

check_floorplan-%: $(FLOW_BUILD)/%/6_detail_place.odb
	scripts/check_floorplan.py $* --build $(FLOW_BUILD)

# the check must refuse signals routed above Metal5
check_floorplan_test:
	@echo "check_floorplan_test: a settings file that routes signals on TopMetal1"
	@if scripts/check_floorplan.py retrack --settings-only \
	        --config tests/cases/check_floorplan/top_layer_topmetal1.mk > $(FLOW_BUILD)/check_floorplan_test.log 2>&1; then \
	    echo "check_floorplan_test: FAIL, the check passed a bad routing layer"; exit 1; \
	fi
	@grep -q "^FAIL  routing layers" $(FLOW_BUILD)/check_floorplan_test.log \
	    || { echo "check_floorplan_test: FAIL, the check failed for another reason"; cat $(FLOW_BUILD)/check_floorplan_test.log; exit 1; }
	@echo "check_floorplan_test: PASS, the check refused it"

# the partition through detailed placement, with the floorplan check on it
# The halos are kept only from legalization on, so the check reads the
# detailed placement.
ci-flow: check_floorplan_test $(FLOW_BUILD)/retrack/6_detail_place.odb
	scripts/check_floorplan.py retrack --build $(FLOW_BUILD) --db $(FLOW_BUILD)/retrack/6_detail_place.odb

# slow-corner timing of a placed level in normal operation, in a session of its own
report-%: $(FLOW_BUILD)/%/6_detail_place.odb
	@$(STAGE) LEVEL=$* STAGE=report CORNERS=slow SDC_FILE=constraints/$*_func.sdc DESIGN_JSON=$(DESIGN_JSON_$*)

# antennas on the partition's boundary nets of the top, as the global
# router's repair found them and in the final layout
.PHONY: partition-antennas
partition-antennas: $(FLOW_BUILD)/raintree/final/6_final.odb $(RETRACK_FINAL_VIEWS)
	@lefs="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $$($(MAKE) --no-print-directory -s -f flow/stage.mk LEVEL=raintree STAGE=final_report FLOW_BUILD=$(FLOW_BUILD) lefs)"; \
	for state in before_repair final; do \
	    echo "partition-antennas: $$state"; \
	    from=""; \
	    if [ $$state = before_repair ]; then from=$(FLOW_BUILD)/raintree/reports/8_global_route_antennas_before_repair.txt; fi; \
	    env ANTENNA_LEFS="$$lefs" ANTENNA_DEF=$(FLOW_BUILD)/raintree/final/6_final.def \
	    ANTENNA_REPORT=$(FLOW_BUILD)/raintree/reports/partition_antennas_$$state.txt $${from:+ANTENNA_FROM=$$from} \
	    openroad -no_init -no_splash -threads 4 -exit scripts/partition_antennas.tcl 2>&1 \
	        | tee $(FLOW_BUILD)/raintree/reports/partition_antennas_$$state.log | grep '^partition_antennas' || exit 1; \
	    grep -q "^partition_antennas: .* boundary nets" $(FLOW_BUILD)/raintree/reports/partition_antennas_$$state.log || exit 1; \
	done

# the forwarded outputs' and the changed units' setup and hold, at each corner
PORTS_VIEWS = BLOCK_LEFS=$(FLOW_BUILD)/retrack/views_cts/retrack.lef BLOCK_SLOW_LIBS=$(FLOW_BUILD)/retrack/final/retrack_slow.lib \
    BLOCK_FAST_LIBS=$(FLOW_BUILD)/retrack/final/retrack_fast.lib BLOCK_TYP_LIBS=$(FLOW_BUILD)/retrack/final/retrack_typ.lib

# signal routing layers of each routed level
.PHONY: check_routing check_routing-retrack check_routing-raintree
check_routing: check_routing-retrack check_routing-raintree

# Make applies no pattern rule to a phony target, so each level has its own.
check_routing-retrack: $(FLOW_BUILD)/retrack/final/6_final.odb
	scripts/check_routing.py retrack --db $<

check_routing-raintree: $(FLOW_BUILD)/raintree/final/6_final.odb
	scripts/check_routing.py raintree --db $<

.PHONY: ports
ports: $(FLOW_BUILD)/raintree/final/6_final.odb $(RETRACK_FINAL_VIEWS)
	@for corner in slow typ fast; do \
	    $(STAGE) LEVEL=raintree STAGE=ports SCRIPT=flow/raintree/ports.tcl CORNERS=$$corner \
	        PORTS_DB=final/6_final PORTS_LABEL=final DESIGN_JSON=$(DESIGN_JSON_raintree) $(PORTS_VIEWS) > /dev/null || exit 1; \
	done
	@awk 'FNR == 1 { file += 1; next } { slack[$$1, file] = $$2 " " $$3; if (file == 1) order[++rows] = $$1 } \
	    END { printf "%-52s %17s %17s %17s\n", "endpoint, setup and hold", "slow", "typ", "fast"; \
	          for (row = 1; row <= rows; row += 1) { printf "%-52s", order[row]; \
	              for (file = 1; file <= 3; file += 1) printf " %17s", ((order[row], file) in slack ? slack[order[row], file] : "- -"); \
	              printf "\n" } }' \
	    $(foreach corner,slow typ fast,$(FLOW_BUILD)/raintree/reports/ports_final_$(corner).txt) \
	    | tee $(FLOW_BUILD)/raintree/reports/ports.txt

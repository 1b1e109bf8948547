# Functional ECO of release 1.2's top

# The top of release 1.3 is laid out from its own RTL, so no make file
# includes these rules. They ran from flow/flow.mk, with the start built
# from designs/raintree_start.json, up to release 1.2.

# Functional ECO of the routed top: the new RTL is synthesized alone, the
# changed registers' cones are copied into the final database, and the
# patched top gets a database, netlist, parasitics and GDS of its own.
PATCH        = $(FLOW_BUILD)/raintree/patch
PATCH_DESIGN = designs/raintree.json
PATCH_LIBS   = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

$(PATCH)/synth/synth.stamp: FORCE
	@$(STAMP) $@ flow/raintree/config.mk $(wildcard flow/raintree/synth_*.tcl) flow/design_files.py $(PATCH_DESIGN) \
	    $(shell python3 flow/design_files.py $(PATCH_DESIGN))

$(PATCH)/synth/1_2_yosys.v: $(PATCH)/synth/synth.stamp
	@echo "flow: raintree synthesis of the new RTL"
	$(ORFS) DESIGN_CONFIG=flow/raintree/config.mk DESIGN_JSON=$(PATCH_DESIGN) WORK_HOME=$(PATCH)/orfs \
	    do-yosys-canonicalize do-yosys > $(PATCH)/synth/synth.log 2>&1 || { tail -20 $(PATCH)/synth/synth.log; exit 1; }
	cp $(PATCH)/orfs/results/ihp-sg13g2/raintree/base/1_2_yosys.v $@

$(PATCH)/plan.stamp: $(PATCH)/synth/1_2_yosys.v FORCE
	@$(STAMP) $@ $< flow/patch_cones.py flow/raintree/patch/registers.txt

$(PATCH)/plan.tcl: $(PATCH)/plan.stamp
	python3 flow/patch_cones.py $(PATCH)/synth/1_2_yosys.v $@ --registers flow/raintree/patch/registers.txt \
	    $(foreach lib,$(PATCH_LIBS),--lib $(lib))

$(PATCH)/patch.stamp: $(FLOW_BUILD)/raintree/final/6_final.odb $(PATCH)/plan.tcl $(RETRACK_FINAL_VIEWS) FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/raintree/final/6_final.odb $(PATCH)/plan.tcl $(FLOW_COMMON) $(call level_config,raintree) \
	    flow/raintree/patch/patch.tcl flow/raintree/patch/patch_final.tcl flow/extract.tcl flow/raintree/route.mk \
	    THREADS=$(FLOW_THREADS)

PATCH_VIEWS = BLOCK_LEFS=$(FLOW_BUILD)/retrack/views_cts/retrack.lef BLOCK_SLOW_LIBS=$(FLOW_BUILD)/retrack/final/retrack_slow.lib \
    BLOCK_FAST_LIBS=$(FLOW_BUILD)/retrack/final/retrack_fast.lib BLOCK_TYP_LIBS=$(FLOW_BUILD)/retrack/final/retrack_typ.lib

$(FLOW_BUILD)/raintree/11_patch.odb: $(PATCH)/patch.stamp
	@$(STAGE) LEVEL=raintree STAGE=patch SCRIPT=flow/raintree/patch/patch.tcl DESIGN_JSON=$(DESIGN_JSON_raintree) $(PATCH_VIEWS)

$(PATCH)/6_final.odb: $(FLOW_BUILD)/raintree/11_patch.odb
	@$(STAGE) LEVEL=raintree STAGE=patch_final SCRIPT=flow/raintree/patch/patch_final.tcl DESIGN_JSON=$(DESIGN_JSON_raintree) $(PATCH_VIEWS)

$(PATCH)/gds.stamp: $(PATCH)/6_final.odb $(FLOW_BUILD)/retrack/final/6_final.gds FORCE
	@$(STAMP) $@ $(PATCH)/6_final.odb $(PATCH)/6_final.def flow/gds.sh $(EXTRA_gds_raintree)

$(PATCH)/6_final.gds: $(PATCH)/gds.stamp
	@/usr/bin/time -f 'gds wall %e s, peak %M kB' -o $(FLOW_BUILD)/raintree/logs/patch_gds.time \
	    env GDS_DIR=$(PATCH) flow/gds.sh raintree $$($(MAKE) --no-print-directory -s -f flow/stage.mk LEVEL=raintree lefs)

.PHONY: patch
patch: $(PATCH)/6_final.gds


# One OpenROAD stage of one level

include flow/$(LEVEL)/config.mk
include flow/$(LEVEL)/physical.mk
-include flow/$(LEVEL)/route.mk

export LEVEL
export STAGE
export FLOW_BUILD
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)

# pictures are drawn without a display
export QT_QPA_PLATFORM = offscreen

LEVEL_BUILD = $(FLOW_BUILD)/$(LEVEL)
SCRIPT      = $(firstword $(wildcard flow/$(LEVEL)/$(STAGE).tcl) flow/$(STAGE).tcl)

.PHONY: run
run:
	@mkdir -p $(LEVEL_BUILD)/logs $(LEVEL_BUILD)/reports
	@echo "flow: $(LEVEL) $(STAGE) with $(THREADS) threads"
	@set -o pipefail; /usr/bin/time -f '$(STAGE) wall %e s, peak %M kB' -o $(LEVEL_BUILD)/logs/$(STAGE).time \
	    openroad -no_init -no_splash -threads $(THREADS) -exit $(SCRIPT) 2>&1 \
	    | tee $(LEVEL_BUILD)/logs/$(STAGE).log
	@cat $(LEVEL_BUILD)/logs/$(STAGE).time

# macro views that the GDS merge takes cells from
.PHONY: lefs
lefs:
	@echo $(ADDITIONAL_LEFS) $(BLOCK_LEFS)

# tsn_controller build

BUILD ?= build
THREADS ?= 4
TOP := tsn_controller
export BUILD THREADS TOP

.PHONY: all views sim model synth floorplan place cts route finish eco picture signoff ci check-floorplan clean

all: views

include tools/tools.mk
-include mk/model.mk
-include mk/sim.mk
-include mk/synth.mk
-include mk/flow.mk
-include mk/views.mk
-include mk/lef.mk
-include mk/scan_description.mk
-include mk/integration.mk
-include mk/checks.mk
-include mk/ci.mk
-include mk/signoff.mk
-include mk/power.mk

clean:
	rm -rf $(BUILD)/*

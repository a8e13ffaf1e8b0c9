# Abstract of the block for chip integration, and its check against the DEF

BUILD ?= build
PNR_DIR ?= $(BUILD)/pnr
FINAL_STAGE ?= 6_eco
VIEWS_DIR ?= $(BUILD)/views
PYTHON_EXE ?= python3

.PHONY: check-lef check-outline

$(VIEWS_DIR)/$(TOP).lef: $(PNR_DIR)/$(FINAL_STAGE).odb flow/abstract.tcl flow/abstract_lef.py
	@mkdir -p $(@D) $(PNR_DIR)/logs
	$(FLOW_ENV) FLOW_STAGE=$(FINAL_STAGE) FLOW_ABSTRACT=$@ PYTHON_EXE=$(PYTHON_EXE) taskset -c $(FLOW_CPUS) \
	  $(PNR_RUN) flow/abstract.tcl > $(PNR_DIR)/logs/abstract.log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/logs/abstract.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "no abstract written, see $(PNR_DIR)/logs/abstract.log"; exit 1; }

check-lef:
	@$(PYTHON_EXE) scripts/checks/lef_vs_def.py --lef $(VIEWS_DIR)/$(TOP).lef --def $(PNR_DIR)/$(FINAL_STAGE).def

# The outline and pins against release 1.0's abstract, which the chip's floorplan holds
check-outline:
	@$(PYTHON_EXE) scripts/checks/outline_compare.py tests/cases/outline/release_1_0.lef $(VIEWS_DIR)/$(TOP).lef

# Scan description of the block for test generation, traced from the final netlist

BUILD ?= build
PYTHON ?= python3
PNR_DIR ?= $(BUILD)/pnr
FINAL_STAGE ?= 6_eco
VIEWS_DIR ?= $(BUILD)/views
CHECK_DIR ?= $(BUILD)/checks

SCAN_DESCRIPTION := $(VIEWS_DIR)/$(TOP)_scan.txt

.PHONY: check-scan-description

$(VIEWS_DIR)/$(TOP)_scan.txt: $(PNR_DIR)/$(FINAL_STAGE).v scripts/views/scan_description.py scripts/checks/scan_flush.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/views/scan_description.py --netlist $< --out $@

# Compared with a fresh flush run of the same netlist. The description is read as it is and never rebuilt here, so
# an edited one is judged as edited.
check-scan-description: check-scan
	@for file in $(SCAN_DESCRIPTION) $(CHECK_DIR)/scan/plan.txt $(CHECK_DIR)/scan/shift.log $(CHECK_CHAINS); do \
	  if [ ! -s "$$file" ]; then echo "FAIL missing input $$file"; exit 1; fi; \
	done
	$(PYTHON) scripts/checks/scan_description.py --description $(SCAN_DESCRIPTION) \
	  --plan $(CHECK_DIR)/scan/plan.txt --log $(CHECK_DIR)/scan/shift.log --chains $(CHECK_CHAINS)

# Pin and clock tables of the integration notes, generated from the final layout and our timing reports

BUILD ?= build
PYTHON ?= python3
PNR_DIR ?= $(BUILD)/pnr
CHECK_DIR ?= $(BUILD)/checks
FINAL_STAGE ?= 6_eco
VIEWS_DIR ?= $(BUILD)/views

INTEGRATION_DEF ?= $(PNR_DIR)/$(FINAL_STAGE).def
INTEGRATION_RECORD ?= runs/reset_trees_run22.rst
INTEGRATION_COPIES = doc/generated/pins.rst doc/generated/clocks.rst

.PHONY: integration-tables check-integration-tables

# The tables are always rewritten. They take a second, and naming the DEF as a prerequisite would pull in the
# layout stages that make it.
define integration_tables
	@mkdir -p $(1)
	$(PYTHON) scripts/views/pin_table.py $(INTEGRATION_DEF) $(1)/$(TOP)_pins.rst
	$(PYTHON) scripts/views/clock_insertion.py $(CHECK_DIR)/targets_slow.txt $(CHECK_DIR)/targets_fast.txt \
	  --sdc constraints/func.sdc --record $(INTEGRATION_RECORD) --output $(1)/$(TOP)_clocks.rst
endef

integration-tables:
	$(call integration_tables,$(VIEWS_DIR))
	@echo "integration tables in $(VIEWS_DIR)"

check-integration-tables:
	$(call integration_tables,$(BUILD)/integration_check)
	@status=0; \
	for pair in pins:$(word 1,$(INTEGRATION_COPIES)) clocks:$(word 2,$(INTEGRATION_COPIES)); do \
	  fresh=$(BUILD)/integration_check/$(TOP)_$${pair%%:*}.rst; committed=$${pair#*:}; \
	  if diff -u $$committed $$fresh > $(BUILD)/integration_check/$${pair%%:*}.diff; then \
	    echo "PASS $$committed equals a fresh table"; \
	  else \
	    head -n 20 $(BUILD)/integration_check/$${pair%%:*}.diff; \
	    echo "FAIL $$committed differs from a fresh table ($(BUILD)/integration_check/$${pair%%:*}.diff)"; status=1; \
	  fi; \
	done; exit $$status

# Power by group, unit and register word from sign-off's per-instance table

POWER_TABLE ?= $(SIGNOFF_OUT)/power/instances.tsv
POWER_NETLIST ?= $(BUILD)/pnr/6_eco.v
POWER_STAGE ?= 6_eco

.PHONY: power-groups power-stage check-power-table

power-groups:
	mkdir -p $(BUILD)/reports
	python3 scripts/reports/power_groups.py $(POWER_TABLE) $(POWER_NETLIST) > $(BUILD)/reports/power_groups.txt
	head -12 $(BUILD)/reports/power_groups.txt

# Sign-off's power check alone on an earlier stage's database, for judging a change before routing
power-stage:
	signoff run $(SIGNOFF_CONFIG) --only power -D stage=$(POWER_STAGE) -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/power_$(POWER_STAGE)
	python3 scripts/reports/power_groups.py $(BUILD)/signoff/power_$(POWER_STAGE)/power/instances.tsv \
	  $(BUILD)/pnr/$(POWER_STAGE).v > $(BUILD)/reports/power_groups_$(POWER_STAGE).txt

# The script on a small table and netlist, against its expected output
check-power-table:
	python3 scripts/reports/power_groups.py tests/cases/power/instances.tsv tests/cases/power/netlist.v \
	  | diff tests/cases/power/expected.txt - && echo "power table: PASS"

# Setup and hold of every clock gate's enable, at both corners in both modes
.PHONY: report-gate-enables
report-gate-enables:
	@mkdir -p $(CHECK_DIR)
	@for mode in func shift; do for corner in slow fast; do \
	  if [ $$corner = slow ]; then spef=$(CHECK_SPEF_SLOW); else spef=$(CHECK_SPEF_FAST); fi; \
	  if [ $$mode = func ]; then sdc=$(CHECK_SDC); else sdc=$(CHECK_SDC_SHIFT); fi; \
	  name=gate_enables_$${mode}_$$corner; \
	  CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_DB=$(CHECK_DB) CHECK_SPEF=$$spef CHECK_SDC=$$sdc \
	  CHECK_OUT=$(CHECK_DIR)/$$name.txt \
	  timeout $(CHECK_TIMEOUT) taskset -c $(CHECK_CPUS) $(TIMER) scripts/reports/gate_enables.tcl \
	    > $(CHECK_DIR)/$$name.log 2>&1 \
	    || { tail -n 5 $(CHECK_DIR)/$$name.log; echo "FAIL the timer stopped at the $$corner corner in $$mode"; exit 1; }; \
	  grep '^worst' $(CHECK_DIR)/$$name.txt; \
	done; done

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

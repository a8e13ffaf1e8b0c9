# Continuous integration: sign-off's function checks, the flow through global placement and the checks on it

CI_DIR = $(BUILD)/ci
SIGNOFF_CONFIG = signoff/tsn_controller.toml
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

# Each step logs to $(CI_DIR)/STEP.log and records pass or fail; the summary counts them.
define ci_step
	@mkdir -p $(CI_DIR)
	@printf '%-22s ' $(1); \
	if ( $(2) ) > $(CI_DIR)/$(1).log 2>&1; then echo pass; echo "$(1) pass" >> $(CI_DIR)/results.txt; \
	else echo FAIL; echo "$(1) fail" >> $(CI_DIR)/results.txt; tail -n 15 $(CI_DIR)/$(1).log | sed 's/^/    /'; fi
endef

.PHONY: ci ci-steps

ci:
	@rm -rf $(CI_DIR)
	@$(MAKE) --no-print-directory ci-steps
	@passed=$$(grep -c ' pass$$' $(CI_DIR)/results.txt || true); failed=$$(grep -c ' fail$$' $(CI_DIR)/results.txt || true); \
	echo "$$passed passed, $$failed failed"; test "$$failed" -eq 0

ci-steps:
	$(call ci_step,signoff_function,signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) -j $(THREADS) --out $(BUILD)/signoff_ci)
	$(call ci_step,verify_failure,$(MAKE) verify-failure)
	$(call ci_step,synthesis,$(MAKE) synth)
	$(call ci_step,placement,$(MAKE) place)
	$(call ci_step,constraints,python3 scripts/checks/constraints.py $(BUILD)/pnr/reports --mode func constraints/func.sdc --mode shift constraints/shift.sdc)
	$(call ci_step,supply,python3 scripts/checks/supply.py $(BUILD)/pnr/2_place.def --grid-report $(BUILD)/pnr/reports/2_place.grid.rpt --macros $(SRAM_MACROS))
	$(call ci_step,macros,python3 scripts/checks/macros.py $(BUILD)/pnr/2_place.def --count 9)
	$(call ci_step,floorplan,python3 scripts/checks/listed_misses.py scripts/checks/floorplan_misses.txt python3 scripts/checks/floorplan_check.py $(BUILD)/pnr/2_place.def)
	$(call ci_step,equivalence,$(MAKE) equiv-place)
	$(call ci_step,signoff_early,signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/pnr/2_place.def -j $(THREADS) --out $(BUILD)/signoff_early)
	$(call ci_step,check_selftest,$(MAKE) check-selftest)
	$(call ci_step,model_selftest,python3 model/tsn_model.py selftest)

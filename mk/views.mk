# Hand-off views of the block, gathered from the final layout

BUILD ?= build
PYTHON ?= python3
PNR_DIR ?= $(BUILD)/pnr
FINAL_STAGE ?= 6_eco
VIEWS_DIR ?= $(BUILD)/views
CHECK_DIR ?= $(BUILD)/checks
TIMING_MODEL_DIR ?= $(BUILD)/timing_model
VIEW_CORNERS = slow typ fast

# Small views, committed in views/ and compared with fresh ones by sign-off
VIEW_SMALL = \
  $(VIEWS_DIR)/$(TOP).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib) \
  $(VIEWS_DIR)/$(TOP)_func.sdc \
  $(VIEWS_DIR)/$(TOP)_shift.sdc \
  $(VIEWS_DIR)/$(TOP)_chip_side.sdc \
  $(VIEWS_DIR)/$(TOP)_scan.txt \
  $(VIEWS_DIR)/rgmii_lanes.rst

# Large views, rebuilt and checksummed
VIEW_LARGE = \
  $(VIEWS_DIR)/$(TOP).gds \
  $(VIEWS_DIR)/$(TOP).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)

.PHONY: views views-commit check-model check-model-ports

views: $(VIEW_SMALL) $(VIEW_LARGE)
	@cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEW_LARGE)) > SHA256SUMS
	@cat $(VIEWS_DIR)/SHA256SUMS
	@echo "views of $(FINAL_STAGE) in $(VIEWS_DIR)"

# Copies the small views into views/ for a release commit
views-commit: $(VIEW_SMALL)
	@mkdir -p views
	cp $(VIEW_SMALL) views/

$(VIEWS_DIR)/$(TOP).gds: $(PNR_DIR)/$(FINAL_STAGE).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(PNR_DIR)/$(FINAL_STAGE).odb
	@mkdir -p $(@D)
	sed '1s|^// generated-by: .*|// Netlist of $(TOP), written by make views from the $(FINAL_STAGE) layout|' \
	  $(PNR_DIR)/$(FINAL_STAGE).v > $@

$(VIEWS_DIR)/$(TOP)_%.spef: $(PNR_DIR)/$(FINAL_STAGE).%.spef
	@mkdir -p $(@D)
	cp $< $@

# The timing models say where they come from in place of the router's own first line, and their host stream and
# AXI4-Lite checks are raised to the safe side against the specified port driver of the corner.
VIEW_DRIVER_LIB_slow = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
VIEW_DRIVER_LIB_typ = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
VIEW_DRIVER_LIB_fast = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

$(VIEWS_DIR)/$(TOP)_%.lib: $(PNR_DIR)/$(FINAL_STAGE).%.lib flow/model_margin.py
	@mkdir -p $(@D)
	sed '1s|^/\* generated-by: .*\*/$$|/* Timing model of $(TOP) at the $* corner, written by make views (flow/views.tcl, flow/model_margin.py) from the $(FINAL_STAGE) layout */|' \
	  $< > $@
	@head -1 $@ | grep -q 'make views' || { echo "FAIL $@ kept its first line"; exit 1; }
	$(PYTHON) flow/model_margin.py --model $@ --driver-lib $(VIEW_DRIVER_LIB_$*) --driver sg13g2_buf_4

# Constraints by mode, as sign-off reads them, and those of the chip around the timing model
$(VIEWS_DIR)/$(TOP)_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Per-lane tables at both corners, from our own timing reports
$(VIEWS_DIR)/rgmii_lanes.rst: $(CHECK_DIR)/targets_slow.txt $(CHECK_DIR)/targets_fast.txt scripts/checks/report_targets.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/checks/report_targets.py lanes $(CHECK_DIR)/targets_slow.txt $(CHECK_DIR)/targets_fast.txt \
	  --table $@

$(CHECK_DIR)/targets_slow.txt $(CHECK_DIR)/targets_fast.txt:
	$(MAKE) --no-print-directory check-timing-reports

# Timing model check
# The model of each corner is timed alone in a chip-side wrapper and compared with the flat per-lane tables. The
# check reads the views as they are and never rebuilds them, so an edited model is judged as edited.
MODEL_INPUTS = $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP)_fast.lib $(VIEWS_DIR)/rgmii_lanes.rst \
  $(CHECK_DIR)/targets_slow.txt $(CHECK_DIR)/targets_fast.txt

# $(call model_session,CORNER,CELL_CORNER,MODEL_OR_EMPTY,OUT,CLOCK_ANCHORS)
define model_session
	rm -f $(4)
	CHECK_CORNER=$(1) CHECK_CELL_CORNER=$(2) CHECK_WRAPPER=$(TIMING_MODEL_DIR)/wrapper.v \
	  CHECK_INSERTION="$$(sed -n 's/^$(1) //p' $(or $(5),$(TIMING_MODEL_DIR)/insertion.txt))" \
	  $(if $(3),CHECK_MODEL=$(3) CHECK_SDC=constraints/chip_side.sdc,CHECK_DB=$(CHECK_DB) \
	  CHECK_SPEF=$(PNR_DIR)/$(FINAL_STAGE).$(1).spef CHECK_SDC=$(CHECK_SDC)) CHECK_OUT=$(4) \
	  timeout $(CHECK_TIMEOUT) taskset -c $(CHECK_CPUS) $(TIMER) scripts/checks/model_timing.tcl > $(4:.txt=.log) 2>&1 \
	  || { tail -n 5 $(4:.txt=.log); echo "FAIL the timer stopped on $(4)"; exit 1; }
endef

check-model:
	$(call require,$(MODEL_INPUTS))
	@mkdir -p $(TIMING_MODEL_DIR)
	$(PYTHON) scripts/checks/model_wrapper.py --liberty $(VIEWS_DIR)/$(TOP)_slow.lib --out $(TIMING_MODEL_DIR)/wrapper.v
	$(PYTHON) scripts/checks/model_check.py insertion --slow $(CHECK_DIR)/targets_slow.txt \
	  --fast $(CHECK_DIR)/targets_fast.txt > $(TIMING_MODEL_DIR)/insertion.txt
	$(call model_session,slow,slow_1p08V_125C,$(VIEWS_DIR)/$(TOP)_slow.lib,$(TIMING_MODEL_DIR)/model_slow.txt)
	$(call model_session,fast,fast_1p32V_m40C,$(VIEWS_DIR)/$(TOP)_fast.lib,$(TIMING_MODEL_DIR)/model_fast.txt)
	$(PYTHON) scripts/checks/model_check.py lanes --slow $(TIMING_MODEL_DIR)/model_slow.txt \
	  --fast $(TIMING_MODEL_DIR)/model_fast.txt --table $(VIEWS_DIR)/rgmii_lanes.rst

# Every host stream and AXI4-Lite port, model against the flat layout
# The flat sessions run first, because the model is timed from the reference registers that they report.
MODEL_PESSIMISM ?= scripts/checks/model_pessimism.txt

check-model-ports: check-model
	$(call require,$(CHECK_DB) $(PNR_DIR)/$(FINAL_STAGE).slow.spef $(PNR_DIR)/$(FINAL_STAGE).fast.spef $(MODEL_PESSIMISM))
	$(call model_session,slow,slow_1p08V_125C,,$(TIMING_MODEL_DIR)/flat_slow.txt)
	$(call model_session,fast,fast_1p32V_m40C,,$(TIMING_MODEL_DIR)/flat_fast.txt)
	$(PYTHON) scripts/checks/model_check.py references --slow $(TIMING_MODEL_DIR)/flat_slow.txt \
	  --fast $(TIMING_MODEL_DIR)/flat_fast.txt > $(TIMING_MODEL_DIR)/references.txt
	$(call model_session,slow,slow_1p08V_125C,$(VIEWS_DIR)/$(TOP)_slow.lib,$(TIMING_MODEL_DIR)/ports_slow.txt,$(TIMING_MODEL_DIR)/references.txt)
	$(call model_session,fast,fast_1p32V_m40C,$(VIEWS_DIR)/$(TOP)_fast.lib,$(TIMING_MODEL_DIR)/ports_fast.txt,$(TIMING_MODEL_DIR)/references.txt)
	$(PYTHON) scripts/checks/model_check.py ports --slow $(TIMING_MODEL_DIR)/ports_slow.txt \
	  --fast $(TIMING_MODEL_DIR)/ports_fast.txt --flat-slow $(TIMING_MODEL_DIR)/flat_slow.txt \
	  --flat-fast $(TIMING_MODEL_DIR)/flat_fast.txt --pessimism $(MODEL_PESSIMISM)

# Reference registers of the host stream and AXI4-Lite budgets, sign-off's against ours
# Both pins are timed on LAYOUT with sign-off's own parasitics, once with the kit's cell libraries as our flat session
# reads them and once with the flow platform's as sign-off reads them. The margin is the views' own.
SIGNOFF_DIR ?= $(SIGNOFF_OUT)
LAYOUT ?= $(CHECK_DB)
REFERENCE_DIR ?= $(BUILD)/reference_spread
REFERENCE_MARGIN_PS ?= $(shell sed -n 's/.*"--reference-margin-ps".*default=\([0-9.]*\).*/\1/p' flow/model_margin.py)
REFERENCE_WINDOW_PS ?= 2
REFERENCE_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
REFERENCE_PLATFORM_LIBS ?= $(FLOW_PLATFORM)/lib
reference_timing = $(SIGNOFF_DIR)/timing/func/$(lastword $(subst :, ,$(1)))

.PHONY: report-reference-spread
report-reference-spread:
	$(call require,$(LAYOUT) $(CHECK_SDC) $(foreach pair,$(REFERENCE_CORNERS),\
	  $(SIGNOFF_DIR)/parasitics/$(lastword $(subst :, ,$(pair))).spef \
	  $(call reference_timing,$(pair))/effective.sdc $(call reference_timing,$(pair))/sta.tsv))
	@mkdir -p $(REFERENCE_DIR)
	@for pair in $(REFERENCE_CORNERS); do \
	  corner=$${pair%%:*}; signoff_corner=$${pair#*:}; \
	  $(PYTHON) scripts/reports/reference_spread.py picks $(SIGNOFF_DIR)/timing/func/$$signoff_corner/effective.sdc \
	    > $(REFERENCE_DIR)/signoff_$$corner.txt || { cat $(REFERENCE_DIR)/signoff_$$corner.txt; exit 1; }; \
	  for libraries in kit platform; do \
	    cell_libs=; \
	    if [ $$libraries = platform ]; then cell_libs=CHECK_CELL_LIB_DIR=$(REFERENCE_PLATFORM_LIBS); fi; \
	    name=$${libraries}_$$corner; \
	    env $$cell_libs CHECK_CORNER=$$corner CHECK_DB=$(LAYOUT) CHECK_SPEF=$(SIGNOFF_DIR)/parasitics/$$signoff_corner.spef \
	    CHECK_SDC=$(CHECK_SDC) CHECK_OUT=$(REFERENCE_DIR)/$$name.txt \
	    REFERENCE_SIGNOFF_PINS="$$(cat $(REFERENCE_DIR)/signoff_$$corner.txt)" \
	    timeout $(CHECK_TIMEOUT) taskset -c $(CHECK_CPUS) $(TIMER) scripts/reports/reference_spread.tcl \
	      > $(REFERENCE_DIR)/$$name.log 2>&1 \
	      || { tail -n 5 $(REFERENCE_DIR)/$$name.log; echo "FAIL the timer stopped on $$name"; exit 1; }; \
	    echo "timed $$name"; \
	  done; \
	done
	@$(PYTHON) scripts/reports/reference_spread.py judge --margin "$(REFERENCE_MARGIN_PS)" \
	  --window $(REFERENCE_WINDOW_PS) $(foreach pair,$(REFERENCE_CORNERS),--corner $(firstword $(subst :, ,$(pair))) \
	  $(REFERENCE_DIR)/kit_$(firstword $(subst :, ,$(pair))).txt \
	  $(REFERENCE_DIR)/platform_$(firstword $(subst :, ,$(pair))).txt \
	  $(call reference_timing,$(pair))/effective.sdc $(call reference_timing,$(pair))/sta.tsv) \
	  > $(REFERENCE_DIR)/verdict.txt; status=$$?; cat $(REFERENCE_DIR)/verdict.txt; exit $$status

# Synthesis and equivalence

DESIGN_JSON ?= design.json
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SYNTH_PARAMETERS ?=

KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS ?= RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SYNTH_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SYNTH_LEFS = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)

SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk mk/synth.mk

.PHONY: synth equiv equiv-place FORCE

synth: $(SYNTH_NETLIST)

# Inputs by content
# The stamp is rewritten only when the hash of the inputs changes, so a touched but unchanged file rebuilds nothing.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ echo "top $(TOP)"; echo "parameters $(SYNTH_PARAMETERS)"; echo "libraries $(SYNTH_LIBS)"; \
	  sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_FILE_LIST=$(SYNTH_DIR)/files.f SYNTH_SDC=constraints/func.sdc \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_THREADS=$(THREADS) $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cp constraints/func.sdc $(SYNTH_DIR)/$(TOP).sdc
	cat $(SYNTH_DIR)/reports/cells.txt

# Equivalence with the RTL
EQUIV_CLOCKS = clk_core clk_bus clk_tx rxc_a rxc_b scan_clk
EQUIV_DIR = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/equiv
PLACED_NETLIST ?= $(BUILD)/pnr/2_place.v

equiv: $(EQUIV_DIR)/synth/passed

$(EQUIV_DIR)/synth/passed: $(SYNTH_NETLIST)
	$(call equivalence,$(EQUIV_DIR)/synth,$(abspath $(SYNTH_NETLIST)),$(abspath $(SYNTH_DIR)/stages),)
	touch $@

# The placed netlist carries the scan chains, which are compared with scan_en held low.
equiv-place: $(EQUIV_DIR)/place/passed

$(EQUIV_DIR)/place/passed: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(call equivalence,$(EQUIV_DIR)/place,$(abspath $(PLACED_NETLIST)),$(abspath $(SYNTH_DIR)/stages),scan_out)
	touch $@

# Equivalence with an earlier release: its netlist, synthesized from its own commit, against ours, register by
# register. Registers that now sit behind a clock gate pair with their old selves through the gate's enable.
RELEASE_BASE ?= 3f7127b
RELEASE_DIR = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/release_$(RELEASE_BASE)

.PHONY: equiv-release

equiv-release: $(EQUIV_DIR)/release/passed

$(RELEASE_DIR)/synth/$(TOP).v:
	rm -rf $(RELEASE_DIR)/tree
	mkdir -p $(RELEASE_DIR)/tree
	git archive $(RELEASE_BASE) | tar -x -C $(RELEASE_DIR)/tree
	$(MAKE) -C $(RELEASE_DIR)/tree synth BUILD=$(RELEASE_DIR) THREADS=$(THREADS)

$(EQUIV_DIR)/release/passed: $(RELEASE_DIR)/synth/$(TOP).v $(SYNTH_NETLIST)
	$(call equivalence_paired,$(EQUIV_DIR)/release,$(RELEASE_DIR)/synth/$(TOP).v,$(abspath $(SYNTH_NETLIST)))
	touch $@

# Floorplan to finished layout. PNR_RUN (tools/tools.mk) runs one Tcl script
# of the flow and exits, and each stage keeps its database in $(PNR_DIR).

BUILD ?= build
PNR_DIR ?= $(BUILD)/pnr
FLOW_NETLIST ?= $(BUILD)/synth/tsn_controller.v
FLOW_SDC ?= $(BUILD)/synth/tsn_controller.sdc
FLOW_SDC_SHIFT ?= constraints/shift.sdc
THREADS ?= 4
FLOW_CPUS ?= 0-$(shell expr $(THREADS) - 1)
OPENROAD ?= openroad
PYTHON_EXE ?= python3

# The layout that is handed off and signed off: the ECO round on the finished
# layout (5_final with FINAL_STAGE=5_final)
FINAL_STAGE ?= 6_eco

# Options of the router's own for the tree builder come from tools/tools.mk.
PNR_CTS_OPTIONS ?=

FLOW_ENV = FLOW_SETTINGS=flow/settings.tcl FLOW_DIR=flow FLOW_RESULTS=$(PNR_DIR) \
  FLOW_REPORTS=$(PNR_DIR)/reports FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
  FLOW_SDC_SHIFT=$(FLOW_SDC_SHIFT) FLOW_CTS_OPTIONS="$(PNR_CTS_OPTIONS)"

# Kit views for the GDS merge
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MACROS ?= RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
GDS_LEFS = $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
GDS_CELLS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)
# The SRAM layouts hold a few bit-cell kit cells that are empty by design.
GDS_ALLOW_EMPTY = RM_IHPSG13_[12]P_BITKIT_.*

# Settings of one stage: the lines under its heading in flow/settings.tcl
settings_of = awk '/^\# [A-Za-z ]+ stage$$/ { on = ($$2 == "$(1)") } /^\# Libraries$$/ { on = 1 } on' flow/settings.tcl

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage reruns when an input's content changes.
define write_stamp
	@mkdir -p $(@D)
	@{ $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# $(call run_stage,SCRIPT,ENVIRONMENT,LOG)
define run_stage
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	$(FLOW_ENV) $(2) taskset -c $(FLOW_CPUS) $(PNR_RUN) flow/$(1).tcl > $(PNR_DIR)/logs/$(or $(3),$(1)).log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/logs/$(or $(3),$(1)).log; exit 1; }
endef

.PHONY: floorplan place cts route finish eco picture flow-force

flow-force:

$(PNR_DIR)/floorplan.stamp: flow-force $(FLOW_NETLIST)
	$(call write_stamp, cat flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(FLOW_NETLIST) $(FLOW_SDC); $(call settings_of,Floorplan); echo '$(PNR_RUN)')

$(PNR_DIR)/place.stamp: $(PNR_DIR)/floorplan.stamp flow-force
	$(call write_stamp, cat $(PNR_DIR)/floorplan.stamp flow/place.tcl flow/scan_stitch.tcl flow/reset_trees.tcl $(FLOW_SDC_SHIFT); $(call settings_of,Place))

$(PNR_DIR)/cts.stamp: $(PNR_DIR)/place.stamp flow-force
	$(call write_stamp, cat $(PNR_DIR)/place.stamp flow/cts.tcl flow/sram_clocks.tcl flow/scenes.tcl; $(call settings_of,Clock); echo '$(PNR_CTS_OPTIONS)')

$(PNR_DIR)/route.stamp: $(PNR_DIR)/cts.stamp flow-force
	$(call write_stamp, cat $(PNR_DIR)/cts.stamp flow/route.tcl flow/sram_clocks.tcl flow/scenes.tcl; $(call settings_of,Route))

$(PNR_DIR)/finish.stamp: $(PNR_DIR)/route.stamp flow-force
	$(call write_stamp, cat $(PNR_DIR)/route.stamp flow/finish.tcl; $(call settings_of,Finish))

$(PNR_DIR)/eco.stamp: $(PNR_DIR)/finish.stamp flow-force
	$(call write_stamp, cat $(PNR_DIR)/finish.stamp flow/eco.tcl flow/scenes.tcl $(wildcard flow/eco_edits.tcl); $(call settings_of,Eco))

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/floorplan.stamp
	$(call run_stage,floorplan)

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/place.stamp $(PNR_DIR)/1_floorplan.odb
	$(call run_stage,place)

$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/cts.stamp $(PNR_DIR)/2_place.odb
	$(call run_stage,cts)

$(PNR_DIR)/4_route.odb: $(PNR_DIR)/route.stamp $(PNR_DIR)/3_cts.odb
	$(call run_stage,route)

# Fill, final database, DEF, netlist with scan and the abstract LEF
$(PNR_DIR)/5_final.odb: $(PNR_DIR)/finish.stamp $(PNR_DIR)/4_route.odb
	$(call run_stage,finish,FLOW_SOURCE=4_route FLOW_STAGE=5_final)

# ECO round on the finished layout, with its own fill and outputs
$(PNR_DIR)/6_eco.odb: $(PNR_DIR)/eco.stamp $(PNR_DIR)/5_final.odb $(PNR_DIR)/5_final.slow.spef $(PNR_DIR)/5_final.fast.spef
	$(call run_stage,eco,FLOW_SOURCE=5_final FLOW_STAGE=6_eco ECO_SPEF_SLOW=$(PNR_DIR)/5_final.slow.spef \
	  ECO_SPEF_FAST=$(PNR_DIR)/5_final.fast.spef)

# The block's timing views are written from the constraints without their
# set_driving_cell lines, which the model would add into every input arc.
$(PNR_DIR)/views.sdc: $(FLOW_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Extraction rules by corner. Sign-off extracts every corner with the flow
# platform's rules. The views take those rules scaled by the ratios between
# the kit's own maximum (slow) or minimum (fast) rules and its nominal ones,
# since the kit's rules themselves read about 40% more clock delay.
RC_BASE_RULES ?= $(FLOW_PLATFORM)/rcx_patterns.rules
KIT_RC_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx

$(PNR_DIR)/rc_slow.rules: flow/rc_rules.py $(RC_BASE_RULES)
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/rc_rules.py --base $(RC_BASE_RULES) --nominal $(KIT_RC_DIR)/ihp-sg13g2.nom.magic.rules \
	  --corner $(KIT_RC_DIR)/ihp-sg13g2.max.magic.rules --out $@

$(PNR_DIR)/rc_fast.rules: flow/rc_rules.py $(RC_BASE_RULES)
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/rc_rules.py --base $(RC_BASE_RULES) --nominal $(KIT_RC_DIR)/ihp-sg13g2.nom.magic.rules \
	  --corner $(KIT_RC_DIR)/ihp-sg13g2.min.magic.rules --out $@

# The typical corner takes the platform's rules unscaled, through the same script.
$(PNR_DIR)/rc_typ.rules: flow/rc_rules.py $(RC_BASE_RULES)
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/rc_rules.py --base $(RC_BASE_RULES) --nominal $(KIT_RC_DIR)/ihp-sg13g2.nom.magic.rules \
	  --corner $(KIT_RC_DIR)/ihp-sg13g2.nom.magic.rules --out $@

# Parasitics and timing view of a layout, one corner a session
$(PNR_DIR)/%.slow.spef $(PNR_DIR)/%.slow.lib: $(PNR_DIR)/%.odb $(PNR_DIR)/views.sdc $(PNR_DIR)/rc_slow.rules flow/views.tcl
	$(call run_stage,views,FLOW_STAGE=$* FLOW_CORNER=slow FLOW_VIEW_SDC=$(PNR_DIR)/views.sdc \
	  FLOW_RC_RULES=$(PNR_DIR)/rc_slow.rules,views_$*_slow)

$(PNR_DIR)/%.typ.spef $(PNR_DIR)/%.typ.lib: $(PNR_DIR)/%.odb $(PNR_DIR)/views.sdc $(PNR_DIR)/rc_typ.rules flow/views.tcl
	$(call run_stage,views,FLOW_STAGE=$* FLOW_CORNER=typ FLOW_VIEW_SDC=$(PNR_DIR)/views.sdc \
	  FLOW_RC_RULES=$(PNR_DIR)/rc_typ.rules,views_$*_typ)

$(PNR_DIR)/%.fast.spef $(PNR_DIR)/%.fast.lib: $(PNR_DIR)/%.odb $(PNR_DIR)/views.sdc $(PNR_DIR)/rc_fast.rules flow/views.tcl
	$(call run_stage,views,FLOW_STAGE=$* FLOW_CORNER=fast FLOW_VIEW_SDC=$(PNR_DIR)/views.sdc \
	  FLOW_RC_RULES=$(PNR_DIR)/rc_fast.rules,views_$*_fast)

# GDS: the DEF streamed with the kit's cell and SRAM layouts by the open
# layout viewer's Python module
$(PNR_DIR)/%.gds: $(PNR_DIR)/%.odb flow/gds_merge.py
	taskset -c $(FLOW_CPUS) $(PYTHON_EXE) flow/gds_merge.py --def $(PNR_DIR)/$*.def --top $(TOP) \
	  --map $(FLOW_PLATFORM)/sg13g2.map --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --out $@ > $(PNR_DIR)/logs/gds_$*.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/gds_$*.log; exit 1; }

STAGE_OUTPUTS = $(addprefix $(PNR_DIR)/$(1),.odb .gds .slow.spef .fast.spef .slow.lib .fast.lib)

floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/2_place.odb
cts: $(PNR_DIR)/3_cts.odb
route: $(PNR_DIR)/4_route.odb
finish: $(call STAGE_OUTPUTS,5_final)
eco: $(call STAGE_OUTPUTS,6_eco)

# Our own checks read the hand-off layout and its parasitics of each corner.
CHECK_DB ?= $(PNR_DIR)/$(FINAL_STAGE).odb
CHECK_SPEF_SLOW ?= $(PNR_DIR)/$(FINAL_STAGE).slow.spef
CHECK_SPEF_FAST ?= $(PNR_DIR)/$(FINAL_STAGE).fast.spef
CHECK_NETLIST ?= $(PNR_DIR)/$(FINAL_STAGE).v

# Picture of the routed layout. The router draws none, so the open tool draws
# the final DEF wide enough to show single cells, and the picture is then cut
# down to a small palette image for the documents.
PICTURE_WIDTH ?= 1400
PICTURE_SMALL_WIDTH ?= 800
IMAGE_CONVERT ?= convert

$(PNR_DIR)/reports/layout_full.png: $(PNR_DIR)/$(FINAL_STAGE).odb flow/picture.tcl
	@mkdir -p $(@D)
	FLOW_SETTINGS=flow/settings.tcl FLOW_DEF=$(PNR_DIR)/$(FINAL_STAGE).def FLOW_IMAGE=$(abspath $@) \
	  FLOW_IMAGE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  taskset -c $(FLOW_CPUS) $(OPENROAD) -exit -no_init flow/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/logs/picture.log; exit 1; }

$(PNR_DIR)/reports/layout.png: $(PNR_DIR)/reports/layout_full.png
	$(IMAGE_CONVERT) $< -resize $(PICTURE_SMALL_WIDTH)x -colors 64 PNG8:$@

picture: $(PNR_DIR)/reports/layout.png

# Tool commands and their options

THREADS ?= 4

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Synthesis
# tools/synth.tcl takes its inputs from SYNTH_TOP, SYNTH_OUT, SYNTH_FILE_LIST, SYNTH_SDC, SYNTH_PARAMETERS,
# SYNTH_LIBS, SYNTH_LEFS and SYNTH_THREADS in the environment.
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_REFERENCE = $(SYNTH) ref --threads $(THREADS)

# Layout and timing of saved layouts
PNR_RUN = $(PNR) -exit
TIMER = $(PNR) -exit
# The router's own tree builder spends skew on timing unless it is bounded.
PNR_CTS_OPTIONS = -max_skew 0.3

# Simulation
SIM_RUN = $(SIM) sim
# Four-state run of a file list: $(call SIM_FOUR_STATE,FILE_LIST,TOP,SEED,PLUSARGS); exits 1 on $error or a failed assertion
SIM_FOUR_STATE = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) $(4)
# File-list options for the kit's cell and SRAM models, and for a gate-level netlist
SIM_KIT_OPTIONS = -DFUNCTIONAL --timescale 1ns/1ps
SIM_NETLIST_OPTIONS = -nospecify

# Equivalence
# The checker refuses a path through a symbolic link and inputs in its own folder, so a job runs in a real
# folder with its inputs in in/. Only exit 0 passes.
EQUIV_RUN = $(EQUIV) --config
EQUIV_BUDGET_S ?= 3600

# $(call equivalence,FOLDER,NETLIST,STAGES,SCAN_OUTPUTS)
# FOLDER is a real path. With SCAN_OUTPUTS, scan_en is held at 0 and those outputs leave the reference and a copy
# of the netlist.
define equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH_REFERENCE) --top $(TOP) $(addprefix -G ,$(SYNTH_PARAMETERS)) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  $(addprefix --remove-port ,$(4)) --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) \
	  > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	python3 tools/equiv_job.py --folder $(1) --netlist $(2) --stages $(3) --top $(TOP) --liberty $(SYNTH_LIBS) \
	  --clocks $(EQUIV_CLOCKS) $(if $(4),--hold scan_en=0 --remove-output $(4)) --threads $(THREADS) \
	  --budget $(EQUIV_BUDGET_S)
	cd $(1) && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -5 $(1)/run.log; exit 1; }
	tail -1 $(1)/run.log
endef

# $(call equivalence_paired,FOLDER,GOLDEN_NETLIST,NETLIST)
# Two synthesized netlists, register by register, with scan_en and test_mode held at 0. A library clock gate may
# stand for the enable of the flops behind it, so a register moved behind a gate pairs with its old self.
define equivalence_paired
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(2) $(1)/in/golden.v
	cp $(3) $(1)/in/net.v
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBERTY@|$(foreach lib,$(SYNTH_LIBS),'$(lib)',)|" -e 's|,]|]|' \
	  -e 's|@CLOCKS@|$(subst $(eval) ,$(comma) ,$(EQUIV_CLOCKS))|' -e 's|@THREADS@|$(THREADS)|' \
	  -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' tools/eqcheck_release.yaml.in > $(1)/job.yaml
	cd $(1) && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -5 $(1)/run.log; exit 1; }
	grep -m1 'Verdict' $(1)/run.log
endef
comma := ,

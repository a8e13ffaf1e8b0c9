# Testbench runs in Verilator, as the sign-off bench check builds and runs them

BUILD ?= build
PYTHON ?= python3
VERILATOR ?= verilator
SIM_DIR := $(BUILD)/sim
SIM_BINARY := $(SIM_DIR)/bench
SIM_JOBS ?= 4

# The testbench's initial block becomes one coroutine of about 11 MB of C++, which takes over 15 minutes to
# compile optimized and runs no faster for it, so files over 4 MB are compiled unoptimized.

# Sources and runs come from design.json, so these targets and sign-off build the same bench.
SIM_DESIGN = $(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'
SIM_RTL := $(shell $(SIM_DESIGN) '" ".join(d["files"])' 2>/dev/null)
SIM_BENCH := $(shell $(SIM_DESIGN) '" ".join(d["bench"]["files"])' 2>/dev/null)
SIM_TOP := $(shell $(SIM_DESIGN) 'd["bench"]["top"]' 2>/dev/null)
SIM_PERIOD := $(shell $(SIM_DESIGN) 'd["clocks"][0]["period_ns"]' 2>/dev/null)

# Macro models are read in place from the PDK. The few kit cells that the RTL instantiates get one-line
# functional models written into the build folder, which compile in seconds where the kit's cell library takes
# many minutes; the netlist simulations of sign-off use the kit's own views.
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MACRO_MODELS := \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_CELLS := $(SIM_DIR)/cells.sv

SIM_FLAGS := --cc --main --exe --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000

$(SIM_CELLS):
	mkdir -p $(SIM_DIR)
	printf '%s\n' \
	  'module sg13g2_buf_4(output wire X, input wire A); assign X = A; endmodule' \
	  'module sg13g2_inv_4(output wire Y, input wire A); assign Y = ~A; endmodule' \
	  'module sg13g2_mux2_2(output wire X, input wire A0, input wire A1, input wire S); assign X = S ? A1 : A0; endmodule' \
	  'module sg13g2_xor2_1(output wire X, input wire A, input wire B); assign X = A ^ B; endmodule' \
	  'module sg13g2_slgcp_1(output wire GCLK, input wire CLK, input wire GATE, input wire SCE);' \
	  '  reg enable; always_latch if (!CLK) enable = GATE | SCE; assign GCLK = CLK & enable;' \
	  'endmodule' > $@

.PHONY: sim sim-one sim-build verify-failure

sim-build: $(SIM_BINARY)

$(SIM_BINARY): design.json $(SIM_RTL) $(SIM_BENCH) $(SIM_CELLS)
	@test -n "$(SIM_TOP)" || { echo "design.json has no bench"; exit 1; }
	mkdir -p $(SIM_DIR)
	$(VERILATOR) $(SIM_FLAGS) --top-module $(SIM_TOP) -Mdir $(SIM_DIR)/obj -o ../bench \
	  $(SIM_CELLS) $(SIM_MACRO_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	  || { grep -A4 '%Error' $(SIM_DIR)/build.log | head -40; exit 1; }
	@{ echo 'include V$(SIM_TOP).mk'; \
	   for file in $(SIM_DIR)/obj/*.cpp; do \
	     if [ $$(stat -c %s $$file) -gt 4000000 ]; then object=$$(basename $$file .cpp).o; \
	       echo "$$object: override OPT_FAST = -O0"; echo "$$object: override VK_PCH_I_FAST ="; fi; \
	   done; } > $(SIM_DIR)/obj/bench.mk
	$(MAKE) -s -C $(SIM_DIR)/obj -f bench.mk -j $(SIM_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(SIM_DIR)/build.log 2>&1 \
	  || { tail -40 $(SIM_DIR)/build.log; exit 1; }

# Every run of design.json. A run passes only when its last line, before the simulator's closing report, is
# BENCH PASS.
sim: $(SIM_BINARY)
	@$(SIM_DESIGN) '"\n".join(d["bench"]["plusargs"])' > $(SIM_DIR)/runs.txt
	@failed=0; total_start=$$(date +%s.%N); \
	while IFS= read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(SIM_BINARY) $$args +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/$$name.log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- ' $(SIM_DIR)/$$name.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(SIM_DIR)/$$name.log; then \
	    printf '%-24s pass  %6.2f s\n' "$$name" "$$seconds"; \
	  else \
	    printf '%-24s FAIL  %6.2f s  %s\n' "$$name" "$$seconds" "$$(grep -m1 'BENCH FAIL\|%Error' $(SIM_DIR)/$$name.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep '^FIGURE' $(SIM_DIR)/$$name.log || true; \
	done < $(SIM_DIR)/runs.txt; \
	printf 'all runs %.2f s\n' "$$(awk "BEGIN { print $$(date +%s.%N) - $$total_start }")"; \
	test $$failed -eq 0

# The verify failure run needs about 3.5 ms of simulated time, several times the whole bench budget, so it is not
# one of design.json's runs. It passes on the same rule as they do.
verify-failure: $(SIM_BINARY)
	@log=$(SIM_DIR)/test=verify_failure.log; start=$$(date +%s.%N); \
	$(SIM_BINARY) +test=verify_failure +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	  printf 'test=verify_failure     pass  %6.2f s wall, %s\n' "$$seconds" "$$(grep -o '[0-9]* us simulated' $$log)"; \
	else \
	  printf 'test=verify_failure     FAIL  %6.2f s wall  %s\n' "$$seconds" "$$(grep -m1 'BENCH FAIL\|%Error' $$log)"; \
	  exit 1; \
	fi

# One run, for example make sim-one RUN=test=gates
sim-one: $(SIM_BINARY)
	$(SIM_BINARY) +$(subst $(comma),$(space)+,$(RUN)) +period_ns=$(SIM_PERIOD) | tee $(SIM_DIR)/$(RUN).log | tail -n 40

comma := ,
empty :=
space := $(empty) $(empty)

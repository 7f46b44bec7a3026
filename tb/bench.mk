# Top-level testbench, built with Verilator and run once per case

BENCH_DIR     := build/tb
BENCH_OBJ     := $(BENCH_DIR)/obj
BENCH_BIN     := $(BENCH_OBJ)/Vfhtx_tb
BENCH_THREADS := 2
BENCH_PERIOD  := 0.904
BENCH_SOURCES  = tb/fhtx_tb.sv tb/fhtx_tb_probes.sv rtl/fhtx_pkg.sv \
                 $(filter-out rtl/fhtx_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                 $(sort $(wildcard sim/*.v))

BENCH_RUNS := workload basic errors passlimit reset_main reset_fabric \
              short_prb short_edge short_stall12 basic_random \
              reset_pulses reset_pulses_random \
              frozen_pass1 frozen_pass1_random reset_short strobe_drain \
              reset_async reset_pulses_edges strobe_drain_start idle_start \
              ahb_edges handoff_start power_up

# Most runs start from a random state of every flop and memory, each from its own seed
BENCH_START = +verilator+rand+reset+2 +verilator+seed+$(1)

BENCH_ARGS_workload            := +case=workload
BENCH_ARGS_basic               := +case=basic +handoff_check
BENCH_ARGS_errors              := +case=errors +handoff_check $(call BENCH_START,21)
BENCH_ARGS_passlimit           := +case=passlimit +handoff_check $(call BENCH_START,22)
BENCH_ARGS_reset_main          := +case=reset_main +seed=1 $(call BENCH_START,23)
BENCH_ARGS_reset_fabric        := +case=reset_fabric $(call BENCH_START,24)
BENCH_ARGS_short_prb           := +case=short +stall=prb $(call BENCH_START,25)
BENCH_ARGS_short_edge          := +case=short +stall=edge $(call BENCH_START,26)
BENCH_ARGS_short_stall12       := +case=short +stall=stall12 $(call BENCH_START,27)
BENCH_ARGS_basic_random        := +case=basic +stall=random +seed=3
BENCH_ARGS_reset_pulses        := +case=reset_pulses +seed=2 $(call BENCH_START,11)
BENCH_ARGS_reset_pulses_random := +case=reset_pulses +stall=random +seed=4 $(call BENCH_START,28)
BENCH_ARGS_frozen_pass1        := +case=frozen_pass1 +config_check +handoff_check $(call BENCH_START,29)
BENCH_ARGS_frozen_pass1_random := +case=frozen_pass1 +stall=random +seed=5 $(call BENCH_START,30)
BENCH_ARGS_reset_async         := +case=reset_async +reset_place=sweep +edge_monitor $(call BENCH_START,31)
BENCH_ARGS_reset_pulses_edges  := +case=reset_pulses +seed=2 +edge_monitor $(call BENCH_START,35)
BENCH_ARGS_reset_short         := +case=reset_short +reset_place=hclk +config_check $(call BENCH_START,32)
BENCH_ARGS_strobe_drain        := +case=strobe_drain +stall=stall12 +config_check +handoff_check +busy_strobes=2 $(call BENCH_START,33)
BENCH_ARGS_strobe_drain_start  := +case=strobe_drain +stall=stall12 +start_check +busy_strobes=2 $(call BENCH_START,34)
BENCH_ARGS_idle_start          := +case=short +idle_start $(call BENCH_START,36)
BENCH_ARGS_ahb_edges           := +case=ahb_edges $(call BENCH_START,37)
BENCH_ARGS_handoff_start       := +case=handoff_start +handoff_check +config_check $(call BENCH_START,38)
BENCH_ARGS_power_up            := +case=short +power_up_check $(call BENCH_START,45)

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_OBJ)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module fhtx_tb \
	  -j $(BENCH_THREADS) -Mdir $(BENCH_OBJ) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line before Verilator's own report is BENCH PASS
# and no line says BENCH FAIL. Its result line goes to summary.txt.
define bench_run
{ start=$$(date +%s.%N); \
  $(BENCH_BIN) $(BENCH_ARGS_$(1)) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$(1).log 2>&1; \
  run_status=$$?; \
  seconds=$$(awk -v s=$$start -v e=$$(date +%s.%N) 'BEGIN { printf "%.1f", e - s }'); \
  last=$$(grep -v '^- ' $(BENCH_DIR)/$(1).log | tail -n 1); \
  if [ $$run_status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$(1).log; then \
    verdict=PASS; else verdict=FAIL; fi; \
  printf '%-20s %-4s %6s s  %s\n' $(1) $$verdict $$seconds "$$(grep -E '^(BENCH FAIL|FIGURE)|%Error:' $(BENCH_DIR)/$(1).log | head -n 1)" \
    | tee -a $(BENCH_DIR)/summary.txt; \
  [ $$verdict = PASS ]; }
endef

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BIN)
	@$(call bench_run,$*)

# Every run goes ahead after a failure, so one failing run hides none of the others
bench: $(BENCH_BIN)
	@rm -f $(BENCH_DIR)/summary.txt
	@status=0; \
	$(foreach run,$(BENCH_RUNS),$(call bench_run,$(run)) || status=1;) \
	echo "bench summary ($(BENCH_DIR)/summary.txt):"; cat $(BENCH_DIR)/summary.txt; \
	exit $$status

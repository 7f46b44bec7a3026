# Release 1.2 testbench and cases, on the patched copy in build/eco/src

ECO_BENCH_DIR     := build/eco/tb
ECO_BENCH_OBJ     := $(ECO_BENCH_DIR)/obj
ECO_BENCH_BIN     := $(ECO_BENCH_OBJ)/Vfhtx_tb
ECO_CASES_SCRATCH := build/eco/cases
ECO_CASES_BAD     := build/eco/cases_bad

.PHONY: eco-bench eco-bench-build eco-wrap eco-model-test eco-cases eco-cases-check eco-cases-check-bad

# The probe modules are bound in for the local runs only, as in tb/bench.mk
eco-bench-build: eco-sources
	@$(MAKE) --no-print-directory $(ECO_BENCH_BIN)

$(ECO_BENCH_BIN): $(ECO_SRC)/.inputs
	@mkdir -p $(ECO_BENCH_OBJ)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module fhtx_tb \
	  -j $(BENCH_THREADS) -Mdir $(ECO_BENCH_OBJ) \
	  $(ECO_SRC)/tb/fhtx_tb.sv $(ECO_SRC)/tb/fhtx_tb_probes.sv $(ECO_SRC)/tb/fhtx_peaks_probes.sv \
	  $(ECO_SRC)/rtl/fhtx_pkg.sv $$(ls $(ECO_SRC)/rtl/*.sv | grep -v '/fhtx_pkg.sv$$') $$(ls $(ECO_SRC)/sim/*.v) \
	  > $(ECO_BENCH_DIR)/build.log 2>&1 || { tail -n 40 $(ECO_BENCH_DIR)/build.log; exit 1; }

# The frozen bench's local runs (tb/bench.mk), with ahb_edges in its release 1.2 form,
# then the sign-off runs that carry the new cases and a few more variants of them
ECO_BENCH_RUNS := $(BENCH_RUNS) \
                  errors_peaks basic_peaks passlimit_peaks reset_main_peaks reset_fabric_peaks \
                  peaks_frozen_prb peaks_mix_edge peaks_resets_random peaks_race

ECO_BENCH_ARGS_ahb_edges          := +case=eco/ahb_edges $(call BENCH_START,37)
ECO_BENCH_ARGS_errors_peaks       := +case=errors,eco/peaks_pl1,eco/peaks_race +race_check
ECO_BENCH_ARGS_basic_peaks        := +case=basic,eco/peaks_mix +stall=random +seed=3
ECO_BENCH_ARGS_passlimit_peaks    := +case=passlimit,eco/ahb_edges,handoff_start
ECO_BENCH_ARGS_reset_main_peaks   := +case=reset_main,eco/peaks_reset_main +seed=1
ECO_BENCH_ARGS_reset_fabric_peaks := +case=reset_fabric,eco/peaks_reset_fabric,eco/peaks_frozen
ECO_BENCH_ARGS_peaks_frozen_prb   := +case=eco/peaks_frozen +stall=prb $(call BENCH_START,51)
ECO_BENCH_ARGS_peaks_mix_edge     := +case=eco/peaks_mix +stall=edge +config_check $(call BENCH_START,52)
ECO_BENCH_ARGS_peaks_resets_random := +case=eco/peaks_reset_main,eco/peaks_reset_fabric +seed=6 $(call BENCH_START,53)
ECO_BENCH_ARGS_peaks_race         := +case=eco/peaks_race +race_check $(call BENCH_START,54)

eco_bench_args = $(or $(ECO_BENCH_ARGS_$(1)),$(BENCH_ARGS_$(1)))

# A run passes when its last line before Verilator's own report is BENCH PASS and no
# line says BENCH FAIL
define eco_bench_run
{ start=$$(date +%s.%N); \
  $(ECO_BENCH_BIN) $(call eco_bench_args,$(1)) +period_ns=$(BENCH_PERIOD) > $(ECO_BENCH_DIR)/$(1).log 2>&1; \
  status=$$?; \
  seconds=$$(awk -v s=$$start -v e=$$(date +%s.%N) 'BEGIN { printf "%.1f", e - s }'); \
  last=$$(grep -v '^- ' $(ECO_BENCH_DIR)/$(1).log | tail -n 1); \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(ECO_BENCH_DIR)/$(1).log; then \
    verdict=PASS; else verdict=FAIL; fi; \
  printf '%-20s %-4s %6s s  %s\n' $(1) $$verdict $$seconds \
    "$$(grep -E '^(BENCH FAIL|FIGURE|race: [0-9]+ copies|DEPOSIT)|%Error:' $(ECO_BENCH_DIR)/$(1).log | head -n 1)" \
    | tee -a $(ECO_BENCH_DIR)/summary.txt; \
  [ $$verdict = PASS ]; }
endef

$(addprefix eco-bench-,$(ECO_BENCH_RUNS)): eco-bench-%: eco-bench-build
	@$(call eco_bench_run,$*)

eco-bench: eco-bench-build
	@rm -f $(ECO_BENCH_DIR)/summary.txt
	@status=0; \
	$(foreach run,$(ECO_BENCH_RUNS),$(call eco_bench_run,$(run)) || status=1;) \
	echo "eco bench summary ($(ECO_BENCH_DIR)/summary.txt):"; cat $(ECO_BENCH_DIR)/summary.txt; \
	exit $$status

# The wrap from 65,535 to 0 takes over 16,000 symbols, so this run deposits 65,533 into
# u_sequencer.peaks_left_q and checks the wrap through snapshots read over AHB
ECO_BENCH_ARGS_wrap := +case=eco/peaks_wrap
eco-wrap: eco-bench-build
	@$(call eco_bench_run,wrap) && grep -q '^DEPOSIT: u_sequencer.peaks_left_q set to 65533' $(ECO_BENCH_DIR)/wrap.log \
	  || { echo "FAIL: the wrap run did not pass with its deposit"; exit 1; }

# Reference model and cases. The patched generator must still write every frozen case
# as committed, and tests/cases/eco as committed.
eco-model-test: eco-sources
	cd $(ECO_SRC) && FHTX_CASES=$(CURDIR)/tests/cases $(PYTHON) -m unittest model.test_fhtx_model

eco-cases: eco-sources
	FHTX_CASES=tests/cases $(PYTHON) $(ECO_SRC)/model/gen_cases.py eco

# Compares the generator's output in $(ECO_CASES_SCRATCH) with the cases in $(1)
define eco_cases_compare
diff -r -q -x README.rst -x checks -x flow_gates $(ECO_CASES_SCRATCH) $(1) > $(ECO_CASES_SCRATCH).diff; \
status=$$?; \
if [ $$status -eq 0 ]; then echo "PASS: $(1) equals the patched generator's cases"; \
else cat $(ECO_CASES_SCRATCH).diff; echo "FAIL: $(1) differs from the patched generator's cases (diff exit $$status)"; fi; \
[ $$status -eq 0 ]
endef

$(ECO_CASES_SCRATCH).done: $(ECO_SRC)/.inputs
	rm -rf $(ECO_CASES_SCRATCH) && mkdir -p $(ECO_CASES_SCRATCH)
	FHTX_CASES=$(ECO_CASES_SCRATCH) $(PYTHON) $(ECO_SRC)/model/gen_cases.py > $(ECO_CASES_SCRATCH).log 2>&1 \
	  || { tail -n 20 $(ECO_CASES_SCRATCH).log; exit 1; }
	touch $@

eco-cases-check: eco-sources
	@$(MAKE) --no-print-directory $(ECO_CASES_SCRATCH).done
	@$(call eco_cases_compare,tests/cases)

# A copy whose last PEAKS_LEFT read of eco/peaks_pl1 expects 11 must fail on that file alone
ECO_CASES_BAD_LINE = Files $(ECO_CASES_SCRATCH)/eco/peaks_pl1/program.hex and $(ECO_CASES_BAD)/eco/peaks_pl1/program.hex differ
eco-cases-check-bad: eco-sources
	@$(MAKE) --no-print-directory $(ECO_CASES_SCRATCH).done
	@rm -rf $(ECO_CASES_BAD) && mkdir -p $(ECO_CASES_BAD) && cp -r tests/cases/. $(ECO_CASES_BAD)/ && \
	sed -i -f tests/cases/eco/checks/peaks_pl1_read.sed $(ECO_CASES_BAD)/eco/peaks_pl1/program.hex
	@{ $(call eco_cases_compare,$(ECO_CASES_BAD)); } > $(ECO_CASES_BAD).log 2>&1; status=$$?; cat $(ECO_CASES_BAD).log; \
	if [ $$status -ne 0 ] && [ "$$(cat $(ECO_CASES_SCRATCH).diff)" = '$(ECO_CASES_BAD_LINE)' ]; then \
	  echo "PASS: the changed PEAKS_LEFT read fails the case check as expected"; \
	else echo "FAIL: the case check should fail on eco/peaks_pl1/program.hex alone (exit $$status)"; exit 1; fi

# The wrap run on the ECO's gate-level netlist. The deposit goes into the state of the 16 counter
# flops that the list of used spares names, through a module written into the run folder.
ECO_WRAP_ODB ?= $(PEAKS_RESULTS)/6_final.odb
ECO_WRAP_SPARES ?= $(PEAKS_RESULTS)/spares_used.csv
ECO_WRAP_DIR := build/sims/eco_wrap_netlist

.PHONY: eco-wrap-netlist eco-wrap-netlist-bad
eco-wrap-netlist: eco-sources
	@mkdir -p $(ECO_WRAP_DIR)
	set -o pipefail; eco/wrap_netlist.py $(ECO_WRAP_ODB) --spares $(ECO_WRAP_SPARES) --out $(ECO_WRAP_DIR) 2>&1 \
	  | tee $(ECO_WRAP_DIR).log

# Two bad inputs. A copy of the list with the counter bits in reversed order must stop before the
# build, on the QN net of the flop listed as bit 0. A deposit of 65,532 must fail in the run, on the
# first snapshot read over AHB (65,534 where 65,535 is expected).
ECO_WRAP_BAD_SPARES = $(ECO_WRAP_DIR)_bad/spares_reversed.csv
eco-wrap-netlist-bad: eco-sources
	@mkdir -p $(ECO_WRAP_DIR)_bad
	awk -F, -v OFS=, '$$4 ~ /^u_sequencer\.peaks_left_q\[[0-9]+\]\r?$$/ { split($$4, bit, /[][]/); \
	  sub(/\[[0-9]+\]/, "[" 15 - bit[2] "]", $$4) } 1' $(ECO_WRAP_SPARES) > $(ECO_WRAP_BAD_SPARES)
	@! cmp -s $(ECO_WRAP_SPARES) $(ECO_WRAP_BAD_SPARES) || { echo "FAIL: no counter flop found in $(ECO_WRAP_SPARES)"; exit 2; }
	@eco/wrap_netlist.py $(ECO_WRAP_ODB) --spares $(ECO_WRAP_BAD_SPARES) --out $(ECO_WRAP_DIR)_bad \
	  > $(ECO_WRAP_DIR)_bad_order.log 2>&1; status=$$?; \
	grep -v '^\[INFO' $(ECO_WRAP_DIR)_bad_order.log; \
	if [ $$status -eq 2 ] && tail -n 1 $(ECO_WRAP_DIR)_bad_order.log | grep -q 'is on net u_sequencer.peaks_left_q_n\[15\], not u_sequencer.peaks_left_q_n\[0\]$$'; then \
	  echo "PASS: the list with the counter bits reversed is refused as expected"; \
	else echo "FAIL: the list with the counter bits reversed should be refused on bit 0 with exit 2 (exit $$status)"; exit 1; fi
	@eco/wrap_netlist.py $(ECO_WRAP_ODB) --spares $(ECO_WRAP_SPARES) --value 65532 --out $(ECO_WRAP_DIR)_bad \
	  > $(ECO_WRAP_DIR)_bad.log 2>&1; status=$$?; \
	grep -v '^\[INFO' $(ECO_WRAP_DIR)_bad.log; \
	if [ $$status -eq 1 ] && grep -q '^DEPOSIT: u_sequencer.peaks_left_q set to 65532' $(ECO_WRAP_DIR)_bad.log \
	  && grep -q '^BENCH FAIL: read of 0x054: expected 0000ffff, got 0000fffe' $(ECO_WRAP_DIR)_bad.log; then \
	  echo "PASS: the deposit of 65532 fails the wrap run as expected"; \
	else echo "FAIL: the deposit of 65532 should fail the wrap run with exit 1 (exit $$status)"; exit 1; fi

# Scan shift of a layout netlist and the four-state reset check of the RTL or a layout netlist
SHELL := /bin/bash

SIMS_DIR ?= build/sims
SIMS_RESULTS = $(or $(FLOW_RESULTS),build/flow/results/asap7/fhtx/base)
NETLIST ?= $(SIMS_RESULTS)/6_final.odb

.PHONY: check-scan-shift check-scan-shift-icarus check-scan-shift-bad check-scan-shift-bad-netlist check-reset-x check-reset-x-bad
.PHONY: check-reset-x-netlist check-reset-x-netlist-bad

# Every chain, traced in the netlist and shifted in Verilator
check-scan-shift:
	@mkdir -p $(SIMS_DIR)
	set -o pipefail; scripts/check_scan_shift.py $(NETLIST) --out $(SIMS_DIR)/scan_shift 2>&1 \
	  | tee $(SIMS_DIR)/scan_shift.log

# The same in Icarus from an all-X start, about 20 minutes on the full netlist
check-scan-shift-icarus:
	@mkdir -p $(SIMS_DIR)
	set -o pipefail; scripts/check_scan_shift.py $(NETLIST) --simulator icarus --out $(SIMS_DIR)/scan_shift_icarus 2>&1 \
	  | tee $(SIMS_DIR)/scan_shift_icarus.log

# Bad inputs must fail with exactly the chains they break. The hand-written
# netlist takes seconds, and the copy of a layout netlist takes a full build.
check-scan-shift-bad:
	@mkdir -p $(SIMS_DIR)
	@scripts/check_scan_shift.py tests/cases/checks/scan_chain_broken.v --out $(SIMS_DIR)/scan_shift_bad \
	  > $(SIMS_DIR)/scan_shift_bad.log 2>&1; status=$$?; \
	grep -v '^\[INFO' $(SIMS_DIR)/scan_shift_bad.log; \
	if [ $$status -eq 1 ] && tail -n 1 $(SIMS_DIR)/scan_shift_bad.log | grep -qx 'FAIL: 2 of 8 scan chains fail the shift (chains 2, 5)'; then \
	  echo "PASS: scan_chain_broken.v fails on chains 2 and 5 as expected"; \
	else echo "FAIL: scan_chain_broken.v should fail on chains 2 and 5 with exit 1 (exit $$status)"; exit 1; fi

check-scan-shift-bad-netlist:
	@mkdir -p $(SIMS_DIR)/scan_shift_bad_netlist
	case $(NETLIST) in \
	  *.odb) echo 'read_db $(NETLIST); write_verilog $(SIMS_DIR)/scan_shift_bad_netlist/good.v' \
	           | openroad -no_init -no_splash -exit -threads 2 ;; \
	  *) cp $(NETLIST) $(SIMS_DIR)/scan_shift_bad_netlist/good.v ;; \
	esac
	tests/cases/checks/scan_enable_low.py $(SIMS_DIR)/scan_shift_bad_netlist/good.v \
	  $(SIMS_DIR)/scan_shift_bad_netlist/enable_low.v
	@scripts/check_scan_shift.py $(SIMS_DIR)/scan_shift_bad_netlist/enable_low.v \
	  --out $(SIMS_DIR)/scan_shift_bad_netlist > $(SIMS_DIR)/scan_shift_bad_netlist.log 2>&1; status=$$?; \
	grep -v '^\[INFO' $(SIMS_DIR)/scan_shift_bad_netlist.log; \
	if [ $$status -eq 1 ] && tail -n 1 $(SIMS_DIR)/scan_shift_bad_netlist.log | grep -q '^FAIL: 1 of 8 scan chains'; then \
	  echo "PASS: the netlist with one scan enable tied low fails on one chain as expected"; \
	else echo "FAIL: the netlist with one scan enable tied low should fail on one chain with exit 1 (exit $$status)"; exit 1; fi

# Control outputs stay known from reset on, in Icarus from an all-X start
check-reset-x:
	@mkdir -p $(SIMS_DIR)
	set -o pipefail; scripts/check_reset_x.py --out $(SIMS_DIR)/reset_x 2>&1 | tee $(SIMS_DIR)/reset_x.log

# The output FIFO without the reset of its head_last flag must fail on fh_last
RESET_X_BAD = $(SIMS_DIR)/reset_x_bad/fhtx_out_fifo.sv
check-reset-x-bad:
	@mkdir -p $(dir $(RESET_X_BAD))
	sed "/^ *head_last <= 1'b0;$$/d" rtl/fhtx_out_fifo.sv > $(RESET_X_BAD)
	@! cmp -s rtl/fhtx_out_fifo.sv $(RESET_X_BAD) || { echo "FAIL: the head_last reset was not found in rtl/fhtx_out_fifo.sv"; exit 2; }
	@scripts/check_reset_x.py --out $(SIMS_DIR)/reset_x_bad $(RESET_X_BAD) > $(SIMS_DIR)/reset_x_bad.log 2>&1; status=$$?; \
	cat $(SIMS_DIR)/reset_x_bad.log; \
	if [ $$status -eq 1 ] && grep -q 'fh_last is x' $(SIMS_DIR)/reset_x_bad.log; then \
	  echo "PASS: the output FIFO without its head_last reset fails on fh_last as expected"; \
	else echo "FAIL: the output FIFO without its head_last reset should fail on fh_last with exit 1 (exit $$status)"; exit 1; fi

# The same on a layout netlist, about a minute on the full netlist
check-reset-x-netlist:
	@mkdir -p $(SIMS_DIR)
	set -o pipefail; scripts/check_reset_x.py --netlist $(NETLIST) --out $(SIMS_DIR)/reset_x_netlist 2>&1 \
	  | tee $(SIMS_DIR)/reset_x_netlist.log

# A copy of the layout netlist in which the flop behind fh_last takes D from its own QN must fail on fh_last
check-reset-x-netlist-bad:
	@mkdir -p $(SIMS_DIR)/reset_x_netlist_bad
	case $(NETLIST) in \
	  *.odb) echo 'read_db $(NETLIST); write_verilog $(SIMS_DIR)/reset_x_netlist_bad/good.v' \
	           | openroad -no_init -no_splash -exit -threads 2 ;; \
	  *) cp $(NETLIST) $(SIMS_DIR)/reset_x_netlist_bad/good.v ;; \
	esac
	tests/cases/checks/reset_flop_unreset.py $(SIMS_DIR)/reset_x_netlist_bad/good.v \
	  $(SIMS_DIR)/reset_x_netlist_bad/unreset.v
	@scripts/check_reset_x.py --netlist $(SIMS_DIR)/reset_x_netlist_bad/unreset.v \
	  --out $(SIMS_DIR)/reset_x_netlist_bad > $(SIMS_DIR)/reset_x_netlist_bad.log 2>&1; status=$$?; \
	grep -v '^\[INFO' $(SIMS_DIR)/reset_x_netlist_bad.log; \
	if [ $$status -eq 1 ] && grep -q 'fh_last is x' $(SIMS_DIR)/reset_x_netlist_bad.log; then \
	  echo "PASS: the netlist with the fh_last flop cut from its reset fails on fh_last as expected"; \
	else echo "FAIL: the netlist with the fh_last flop cut from its reset should fail on fh_last with exit 1 (exit $$status)"; exit 1; fi

.PHONY: check-latency-netlist check-latency-netlist-bad

# PRB latency L in a gate-level run of the short case, about six minutes on the full netlist
check-latency-netlist:
	@mkdir -p $(SIMS_DIR)
	set -o pipefail; scripts/check_latency_netlist.py $(NETLIST) --out $(SIMS_DIR)/latency_netlist 2>&1 \
	  | tee $(SIMS_DIR)/latency_netlist.log

# A copy of the layout netlist with one more register in front of every fh_* output must give 18 cycles
check-latency-netlist-bad:
	@mkdir -p $(SIMS_DIR)/latency_netlist_bad
	case $(NETLIST) in \
	  *.odb) echo 'read_db $(NETLIST); write_verilog $(SIMS_DIR)/latency_netlist_bad/good.v' \
	           | openroad -no_init -no_splash -exit -threads 2 ;; \
	  *) cp $(NETLIST) $(SIMS_DIR)/latency_netlist_bad/good.v ;; \
	esac
	tests/cases/checks/output_register_added.py $(SIMS_DIR)/latency_netlist_bad/good.v \
	  $(SIMS_DIR)/latency_netlist_bad/late.v
	@scripts/check_latency_netlist.py $(SIMS_DIR)/latency_netlist_bad/late.v \
	  --out $(SIMS_DIR)/latency_netlist_bad > $(SIMS_DIR)/latency_netlist_bad.log 2>&1; status=$$?; \
	grep -v '^\[INFO' $(SIMS_DIR)/latency_netlist_bad.log; \
	if [ $$status -eq 1 ] && tail -n 1 $(SIMS_DIR)/latency_netlist_bad.log | grep -qx 'FAIL: L = 18 cycles, the specification gives 17'; then \
	  echo "PASS: the netlist with one more output register fails with L = 18 as expected"; \
	else echo "FAIL: the netlist with one more output register should fail with L = 18 and exit 1 (exit $$status)"; exit 1; fi

.PHONY: formal-mutants bench-mutants

# Proofs that sign-off's surviving mutants 7, 17, 21 and 105 change no output in functional use.
# Each .sby file also holds a bad input, a task that is expected to fail.
FORMAL_DIR ?= build/formal
FORMAL_CHECKS := m7 m17 m21 m105

formal-mutants:
	@mkdir -p $(FORMAL_DIR)
	@status=0; for check in $(FORMAL_CHECKS); do \
	  (cd scripts/formal && sby -j 2 -f --prefix $(abspath $(FORMAL_DIR))/$$check $$check.sby) \
	    > $(FORMAL_DIR)/$$check.log 2>&1 || status=1; \
	  grep -E 'DONE|failed assertion' $(FORMAL_DIR)/$$check.log; \
	done; exit $$status

# The runs that catch mutants 24 and 108 at the ports must fail on a copy of the RTL with the
# mutant applied as a text edit (scripts/formal/mutants.py). make bench runs them on the RTL.
define bench_mutant
bench-mutant-$(1):
	@rm -rf $(BENCH_DIR)/mutant$(1) && mkdir -p $(BENCH_DIR)/mutant$(1)
	@scripts/formal/mutants.py $(1) $(BENCH_DIR)/mutant$(1)/rtl
	@verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module fhtx_tb -j $(BENCH_THREADS) \
	  -Mdir $(BENCH_DIR)/mutant$(1)/obj tb/fhtx_tb.sv tb/fhtx_tb_probes.sv $(BENCH_DIR)/mutant$(1)/rtl/fhtx_pkg.sv \
	  $$$$(ls $(BENCH_DIR)/mutant$(1)/rtl/*.sv | grep -v fhtx_pkg.sv) $(sort $(wildcard sim/*.v)) \
	  > $(BENCH_DIR)/mutant$(1)/build.log 2>&1 || { tail -n 40 $(BENCH_DIR)/mutant$(1)/build.log; exit 1; }
	@$(BENCH_DIR)/mutant$(1)/obj/Vfhtx_tb $(3) +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/mutant$(1)/$(2).log 2>&1; \
	miss=$$$$(grep -m 1 -E '^BENCH FAIL|%Error' $(BENCH_DIR)/mutant$(1)/$(2).log); \
	if [ -n "$$$$miss" ]; then echo "PASS: run $(2) fails on mutant $(1): $$$$miss"; \
	else echo "FAIL: run $(2) passes on mutant $(1)"; exit 1; fi
endef

# Mutant 24 with the run as sign-off gives it, mutant 108 with the local run and its start,
# and register ports that take SEQ, BUSY or the low address bits otherwise or drive hrdata
# outside a read
$(eval $(call bench_mutant,24,handoff_start,+case=handoff_start))
$(eval $(call bench_mutant,108,power_up,$(BENCH_ARGS_power_up)))
PORT_EDITS := seq_ignored busy_taken low_address_bits hrdata_ungated
$(foreach edit,$(PORT_EDITS),$(eval $(call bench_mutant,$(edit),ahb_edges,+case=ahb_edges)))

bench-mutants: bench-mutant-24 bench-mutant-108 $(addprefix bench-mutant-,$(PORT_EDITS))
.PHONY: $(addprefix bench-mutant-,24 108 $(PORT_EDITS))

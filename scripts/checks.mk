# Physical checks of the precoder and lanes, run on a flow database

CHECKS_DIR ?= build/checks
CHECKS_RESULTS = $(or $(FLOW_RESULTS),build/flow/results/asap7/fhtx/base)
ODB ?= $(CHECKS_RESULTS)/3_place.odb
ROUTED_ODB ?= $(CHECKS_RESULTS)/6_final.odb
SYNTH_ODB ?= $(CHECKS_RESULTS)/1_synth.odb
FUNC_SDC ?= flow/constraints/fhtx_func.sdc

.PHONY: check-dead-flops-bad check-spares-bad check-stage-spread check-stage-spread-bad check-fanout check-slvt check-clock-tree check-clock-tree-bad check-latency

$(CHECKS_DIR):
	mkdir -p $@

check-stage-spread: | $(CHECKS_DIR)
	set -o pipefail; scripts/check_stage_spread.py $(ODB) --sdc $(FUNC_SDC) 2>&1 | tee $(CHECKS_DIR)/stage_spread.log

# A spread that 15% of the period would pass must fail against 15% of the
# slowest stage, which is seen only through its register named after port y
STAGE_SPREAD_BAD = FAIL: stage spread 83.5 ps over 3 stages (limit 53.9 ps, 15% of lane s1 at 359.5 ps)
check-stage-spread-bad: | $(CHECKS_DIR)
	@scripts/check_stage_spread.py tests/cases/checks/stage_spread_within_period.v --sdc tests/cases/checks/stage_spread.sdc \
	  > $(CHECKS_DIR)/stage_spread_bad.log 2>&1; status=$$?; \
	grep -v '^\[INFO' $(CHECKS_DIR)/stage_spread_bad.log; \
	if [ $$status -eq 1 ] && tail -n 1 $(CHECKS_DIR)/stage_spread_bad.log | grep -qxF '$(STAGE_SPREAD_BAD)'; then \
	  echo "PASS: stage_spread_within_period.v fails against 15% of lane s1 as expected"; \
	else echo "FAIL: stage_spread_within_period.v should end in '$(STAGE_SPREAD_BAD)' with exit 1 (exit $$status)"; exit 1; fi

check-fanout: | $(CHECKS_DIR)
	set -o pipefail; scripts/check_fanout.py $(ODB) 2>&1 | tee $(CHECKS_DIR)/fanout.log

check-slvt: | $(CHECKS_DIR)
	set -o pipefail; scripts/check_slvt.py $(ODB) 2>&1 | tee $(CHECKS_DIR)/slvt.log

# Skew limits: a tenth of each period less its setup uncertainty (specification, Clocking)
check-clock-tree: | $(CHECKS_DIR)
	set -o pipefail; scripts/check_clock_tree.py $(ROUTED_ODB) --sdc $(FUNC_SDC) --max-skew clk=63 hclk=175 2>&1 | tee $(CHECKS_DIR)/clock_tree.log

# A clk limit of 40 ps lies below the skew of any routed tree so far, so the check must end in a miss.
check-clock-tree-bad: | $(CHECKS_DIR)
	@scripts/check_clock_tree.py $(ROUTED_ODB) --sdc $(FUNC_SDC) --max-skew clk=40 hclk=175 \
	  > $(CHECKS_DIR)/clock_tree_bad.log 2>&1; status=$$?; \
	grep -E '^(---|clock |clk |hclk |PASS|FAIL)' $(CHECKS_DIR)/clock_tree_bad.log; \
	if [ $$status -eq 1 ] && tail -n 1 $(CHECKS_DIR)/clock_tree_bad.log | grep -q '^FAIL: worst skew at SS and FF: clk .* (limit 40)'; then \
	  echo "PASS: a clk limit of 40 ps fails as expected"; \
	else echo "FAIL: a clk limit of 40 ps should end in a FAIL line with exit 1 (exit $$status)"; exit 1; fi

# The routed netlist must keep the register depth of the synthesized one from
# every grid macro to fh_data, which is the depth that the bench's latency
# assertion was run on.
check-latency: | $(CHECKS_DIR)
	set -o pipefail; scripts/check_latency.py $(ROUTED_ODB) --reference $(SYNTH_ODB) 2>&1 | tee $(CHECKS_DIR)/latency.log

# The dead-flop check on a netlist with a flop loop and a flop chain that reach nothing must fail
# those three flops and keep the flop that only a macro input reads
DEAD_FLOPS_LAST = FAIL: 3 of 6 flops in 3 registers reach no output port and no macro input
check-dead-flops-bad: | $(CHECKS_DIR)
	@cd scripts && ./check_dead_flops.py ../tests/cases/checks/dead_flops.v > ../$(CHECKS_DIR)/dead_flops_bad.log 2>&1; status=$$?; \
	cd .. && grep -v '^\[' $(CHECKS_DIR)/dead_flops_bad.log; \
	if [ $$status -eq 1 ] && tail -n 1 $(CHECKS_DIR)/dead_flops_bad.log | grep -qxF '$(DEAD_FLOPS_LAST)' \
	  && grep -q '^u_count_q ' $(CHECKS_DIR)/dead_flops_bad.log && ! grep -q '^u_addr_q ' $(CHECKS_DIR)/dead_flops_bad.log; then \
	  echo "PASS: the dead-flop check fails the three flops that reach nothing, as expected"; \
	else echo "FAIL: the dead-flop check should end in '$(DEAD_FLOPS_LAST)' with exit 1 (exit $$status)"; exit 1; fi

# The floorplan check on spare cells broken three ways must fail each spare item
SPARES_BAD_ODB = $(CHECKS_DIR)/spare_faults.odb
check-spares-bad: | $(CHECKS_DIR)
	@openroad -no_splash -exit -python tests/cases/flow_gates/spare_faults.py $(CHECKS_RESULTS)/3_3_place_gp.odb $(SPARES_BAD_ODB) \
	  > $(CHECKS_DIR)/spare_faults.log 2>&1 || { tail $(CHECKS_DIR)/spare_faults.log; echo "FAIL: spare_faults.py did not run"; exit 1; }
	@openroad -no_splash -exit -python scripts/check_floorplan.py --config flow/config.mk $(SPARES_BAD_ODB) \
	  > $(CHECKS_DIR)/spares_bad.log 2>&1; \
	grep -E '^(PASS|FAIL)  spare|^      ' $(CHECKS_DIR)/spares_bad.log | head -12; \
	if grep -q '^FAIL  spare mix' $(CHECKS_DIR)/spares_bad.log && grep -q '^FAIL  spare wiring' $(CHECKS_DIR)/spares_bad.log \
	  && grep -q '^FAIL  spare reach' $(CHECKS_DIR)/spares_bad.log && tail -n 1 $(CHECKS_DIR)/spares_bad.log | grep -q '^FAIL  floorplan check'; then \
	  echo "PASS: the floorplan check fails the broken spare cells on all three items"; \
	else echo "FAIL: the floorplan check should fail spare mix, spare wiring and spare reach on $(SPARES_BAD_ODB)"; exit 1; fi

.PHONY: own-checks-eco own-check-floorplan-eco own-check-scan-eco check-spares-unlisted-bad check-scan-select-bad

# The PEAKS_LEFT ECO's database and the spares it lists as used, beside it
PEAKS_LEFT_RESULTS ?= $(or $(FLOW_WORK),build/flow)/results/asap7/fhtx/peaks_left
ECO_FINAL_ODB = $(PEAKS_LEFT_RESULTS)/6_final.odb
ECO_SPARES_USED = $(PEAKS_LEFT_RESULTS)/spares_used.csv
ECO_FLOORPLAN_CHECK = scripts/pending_gate.sh floorplan_eco openroad -no_splash -exit -python scripts/check_floorplan.py \
	--config flow/config.mk --spares-used $(ECO_SPARES_USED) $(ECO_FINAL_ODB)
ECO_SCAN_CHECK = scripts/pending_gate.sh scan_shift_eco scripts/check_scan_shift.py $(ECO_FINAL_ODB) --out $(SIMS_DIR)/scan_shift_eco

own-check-floorplan-eco:
	$(ECO_FLOORPLAN_CHECK)

own-check-scan-eco:
	$(ECO_SCAN_CHECK)

# Both run, and either failure fails the target
own-checks-eco:
	status=0; \
	$(ECO_FLOORPLAN_CHECK) || status=1; \
	$(ECO_SCAN_CHECK) || status=1; \
	exit $$status

# A used spare left off the list of a small select-stitched change must fail the spare wiring, by name
UNLISTED_ODB = $(CHECKS_DIR)/spare_unlisted.odb
check-spares-unlisted-bad: | $(CHECKS_DIR)
	@openroad -no_splash -exit -python tests/cases/checks/spare_scan_select.py $(CHECKS_RESULTS)/3_3_place_gp.odb $(UNLISTED_ODB) \
	  $(CHECKS_DIR)/spare_unlisted.csv --fault unlisted > $(CHECKS_DIR)/spare_unlisted_make.log 2>&1 \
	  || { tail $(CHECKS_DIR)/spare_unlisted_make.log; echo "FAIL: spare_scan_select.py did not run"; exit 1; }
	@openroad -no_splash -exit -python scripts/check_floorplan.py --config flow/config.mk --spares-used $(CHECKS_DIR)/spare_unlisted.csv \
	  $(UNLISTED_ODB) > $(CHECKS_DIR)/spare_unlisted.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)  (scan|spare)|is in use but not listed' $(CHECKS_DIR)/spare_unlisted.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  spare wiring' $(CHECKS_DIR)/spare_unlisted.log \
	  && grep -q '^      spare_g[0-9]*_c[0-9]* (INVx2_ASAP7_75t_L) is in use but not listed in spare_unlisted.csv: ' $(CHECKS_DIR)/spare_unlisted.log \
	  && tail -n 1 $(CHECKS_DIR)/spare_unlisted.log | grep -qxF 'FAIL  floorplan check (1 items failed)'; then \
	  echo "PASS: the floorplan check fails the unlisted inverter as expected"; \
	else echo "FAIL: the floorplan check should fail spare wiring alone, naming the unlisted inverter, with exit 1 (exit $$status)"; exit 1; fi

# A spare flop behind a select whose scan data is tied, with the chain passing it by, must be on no
# chain in both checks. The scan-shift check builds the whole netlist in Verilator, a few minutes.
UNSTITCHED_ODB = $(CHECKS_DIR)/select_unstitched.odb
check-scan-select-bad: | $(CHECKS_DIR)
	@openroad -no_splash -exit -python tests/cases/checks/spare_scan_select.py $(CHECKS_RESULTS)/3_3_place_gp.odb $(UNSTITCHED_ODB) \
	  $(CHECKS_DIR)/select_unstitched.csv --fault unstitched > $(CHECKS_DIR)/select_unstitched_make.log 2>&1 \
	  || { tail $(CHECKS_DIR)/select_unstitched_make.log; echo "FAIL: spare_scan_select.py did not run"; exit 1; }
	@openroad -no_splash -exit -python scripts/check_floorplan.py --config flow/config.mk --spares-used $(CHECKS_DIR)/select_unstitched.csv \
	  $(UNSTITCHED_ODB) > $(CHECKS_DIR)/select_unstitched_floorplan.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)  (scan|spare)|is on no chain' $(CHECKS_DIR)/select_unstitched_floorplan.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  scan chains' $(CHECKS_DIR)/select_unstitched_floorplan.log \
	  && grep -q '^      spare_g[0-9]*_c[0-9]* is on no chain (its D is 1 with scan_en = 1)$$' $(CHECKS_DIR)/select_unstitched_floorplan.log \
	  && tail -n 1 $(CHECKS_DIR)/select_unstitched_floorplan.log | grep -qxF 'FAIL  floorplan check (1 items failed)'; then \
	  echo "PASS: the floorplan check fails the unstitched spare flop as expected"; \
	else echo "FAIL: the floorplan check should fail scan chains alone on the unstitched spare flop, with exit 1 (exit $$status)"; exit 1; fi
	@scripts/check_scan_shift.py $(UNSTITCHED_ODB) --out $(SIMS_DIR)/scan_shift_unstitched \
	  > $(CHECKS_DIR)/select_unstitched_scan.log 2>&1; status=$$?; \
	grep -v '^\[INFO' $(CHECKS_DIR)/select_unstitched_scan.log; \
	if [ $$status -eq 1 ] && tail -n 1 $(CHECKS_DIR)/select_unstitched_scan.log | grep -qx 'FAIL: 1 spare flop in use on no chain (spare_g[0-9]*_c[0-9]*)'; then \
	  echo "PASS: the scan-shift check fails the unstitched spare flop as expected"; \
	else echo "FAIL: the scan-shift check should end in 'FAIL: 1 spare flop in use on no chain' with exit 1 (exit $$status)"; exit 1; fi

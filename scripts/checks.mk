# Physical checks of the precoder and lanes, run on a flow database

CHECKS_DIR ?= build/checks
CHECKS_RESULTS = $(or $(FLOW_RESULTS),build/flow/results/asap7/fhtx/base)
ODB ?= $(CHECKS_RESULTS)/3_place.odb
ROUTED_ODB ?= $(CHECKS_RESULTS)/6_final.odb
SYNTH_ODB ?= $(CHECKS_RESULTS)/1_synth.odb
FUNC_SDC ?= flow/constraints/fhtx_func.sdc

.PHONY: check-spares-bad check-stage-spread check-stage-spread-bad check-fanout check-slvt check-clock-tree check-clock-tree-bad check-latency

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

# Physical checks of the precoder and lanes, run on a flow database

CHECKS_DIR ?= build/checks
CHECKS_RESULTS = $(or $(FLOW_RESULTS),build/flow/results/asap7/fhtx/base)
ODB ?= $(CHECKS_RESULTS)/3_place.odb
ROUTED_ODB ?= $(CHECKS_RESULTS)/6_final.odb
SYNTH_ODB ?= $(CHECKS_RESULTS)/1_synth.odb
FUNC_SDC ?= flow/constraints/fhtx_func.sdc

.PHONY: check-stage-spread check-fanout check-slvt check-clock-tree check-latency

$(CHECKS_DIR):
	mkdir -p $@

check-stage-spread: | $(CHECKS_DIR)
	set -o pipefail; scripts/check_stage_spread.py $(ODB) --sdc $(FUNC_SDC) 2>&1 | tee $(CHECKS_DIR)/stage_spread.log

check-fanout: | $(CHECKS_DIR)
	set -o pipefail; scripts/check_fanout.py $(ODB) 2>&1 | tee $(CHECKS_DIR)/fanout.log

check-slvt: | $(CHECKS_DIR)
	set -o pipefail; scripts/check_slvt.py $(ODB) 2>&1 | tee $(CHECKS_DIR)/slvt.log

check-clock-tree: | $(CHECKS_DIR)
	set -o pipefail; scripts/check_clock_tree.py $(ROUTED_ODB) --sdc $(FUNC_SDC) 2>&1 | tee $(CHECKS_DIR)/clock_tree.log

# The routed netlist must keep the register depth of the synthesized one from
# every grid macro to fh_data, which is the depth that the bench's latency
# assertion was run on.
check-latency: | $(CHECKS_DIR)
	set -o pipefail; scripts/check_latency.py $(ROUTED_ODB) --reference $(SYNTH_ODB) 2>&1 | tee $(CHECKS_DIR)/latency.log

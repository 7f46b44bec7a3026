# fhtx: top-level targets
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=

.PHONY: all cases cases-check model-test signoff-ci signoff-early own-checks own-checks-routed signoff ci ci-sources ci-physical
.PHONY: own-check-slvt own-check-spread own-check-fanout own-check-scan ci-local

all: ci

-include flow/flow.mk
-include tb/bench.mk
-include scripts/checks.mk
-include scripts/sims.mk

# Reference model and bench cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m unittest model.test_fhtx_model

# The committed cases must be what the generator writes
cases-check: cases
	@changed=$$(git status --porcelain -- 'tests/cases/*.hex'); \
	if [ -n "$$changed" ]; then echo "$$changed"; echo "FAIL: the committed cases differ from model/gen_cases.py's"; exit 1; fi

# Sign-off checks that need only the sources
signoff-ci:
	signoff run signoff/fhtx.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci

# Constraints and taps of the globally placed database
signoff-early:
	signoff run signoff/fhtx.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# The project's own checks on the globally placed database. A miss passes only
# while signoff/pending lists it under the same key (with _placed, apart from the
# keys of the routed database).
GP_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
own-checks: own-check-slvt own-check-spread own-check-fanout own-check-scan

own-check-slvt:
	scripts/pending_gate.sh slvt_share_placed scripts/check_slvt.py $(GP_ODB)

own-check-spread:
	scripts/pending_gate.sh stage_spread_placed scripts/check_stage_spread.py $(GP_ODB) --sdc $(FUNC_SDC)

own-check-fanout:
	scripts/pending_gate.sh fanout_placed scripts/check_fanout.py $(GP_ODB)

own-check-scan:
	scripts/pending_gate.sh scan_shift_placed scripts/check_scan_shift.py $(GP_ODB) --out build/sims/scan_shift_gp

# The same checks and the clock trees, latency, utilization and the four-state reset check on the
# routed database. Every check runs, and any failure fails the target.
FINAL_ODB = $(FLOW_ECO_RESULTS)/6_final.odb
FLOORPLAN_SPARES =
own-checks-routed:
	status=0; \
	scripts/pending_gate.sh slvt_share scripts/check_slvt.py $(FINAL_ODB) || status=1; \
	scripts/pending_gate.sh stage_spread scripts/check_stage_spread.py $(FINAL_ODB) --sdc $(FUNC_SDC) || status=1; \
	scripts/pending_gate.sh fanout scripts/check_fanout.py $(FINAL_ODB) || status=1; \
	scripts/pending_gate.sh clock_trees scripts/check_clock_tree.py $(FINAL_ODB) --sdc $(FUNC_SDC) --max-skew clk=63 hclk=175 || status=1; \
	scripts/pending_gate.sh latency scripts/check_latency.py $(FINAL_ODB) --reference $(FLOW_RESULTS)/1_synth.odb || status=1; \
	scripts/pending_gate.sh latency_netlist scripts/check_latency_netlist.py $(FINAL_ODB) --out build/sims/latency_final || status=1; \
	scripts/pending_gate.sh utilization openroad -no_splash -exit -python scripts/check_floorplan.py --config flow/config.mk $(FLOORPLAN_SPARES) $(FINAL_ODB) || status=1; \
	scripts/pending_gate.sh scan_shift scripts/check_scan_shift.py $(FINAL_ODB) --out build/sims/scan_shift_final || status=1; \
	scripts/pending_gate.sh reset_x scripts/check_reset_x.py --netlist $(FINAL_ODB) --out build/sims/reset_x_final || status=1; \
	exit $$status

# CI: the sources' checks beside the flow through global placement
# The case check rewrites the cases, so it runs before anything reads them.
ci-sources:
	$(MAKE) cases-check
	$(MAKE) -j 4 ci-local signoff-ci

ci-local:
	$(MAKE) model-test
	$(MAKE) bench
	$(MAKE) check-reset-x check-reset-x-bad check-scan-shift-bad check-stage-spread-bad check-dead-flops-bad

# Sign-off's early run and the own checks read the placed database side by side.
ci-physical:
	$(MAKE) ci-flow
	$(MAKE) -j 6 signoff-early own-check-slvt own-check-spread own-check-fanout own-check-scan check-spares-bad

ci:
	$(MAKE) -j 2 ci-sources ci-physical

# Full sign-off, outside CI: the flow to GDS with the timing ECO and the hand-off views, then the
# sign-off command and the project's own checks on the timing ECO's database. Every step runs, and
# any failure fails the target.
signoff: views
	status=0; \
	signoff run signoff/fhtx.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out build/signoff/full || status=1; \
	$(MAKE) own-checks-routed || status=1; \
	exit $$status

# fhtx: top-level targets
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=

.PHONY: all cases cases-check model-test signoff-ci signoff-ci-eco signoff-early own-checks own-checks-routed signoff ci ci-sources ci-physical
.PHONY: own-check-slvt own-check-spread own-check-fanout own-check-scan ci-local

all: ci

-include flow/flow.mk
-include tb/bench.mk
-include scripts/checks.mk
-include scripts/sims.mk
-include eco/eco.mk

# Reference model and bench cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m unittest model.test_fhtx_model

# The committed cases must be what the generator writes
cases-check: cases
	@changed=$$(git status --porcelain -- 'tests/cases/*.hex'); \
	if [ -n "$$changed" ]; then echo "$$changed"; echo "FAIL: the committed cases differ from model/gen_cases.py's"; exit 1; fi

# Sign-off checks that need only the sources, of release 1.1 and of release 1.2's patched copy.
# Release 1.1's sources are frozen, so their mutant draw runs in make signoff and not here: two
# draws side by side took CI to 34 minutes, against an aim of 20.
signoff-ci:
	signoff run signoff/fhtx.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci

signoff-ci-eco: eco-sources
	signoff run signoff/fhtx_eco.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/eco_ci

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
	$(MAKE) eco-cases-check eco-cases-check-bad eco-lists-check-bad
	$(MAKE) -j 4 ci-local signoff-ci signoff-ci-eco eco-route-check-bad

ci-local:
	$(MAKE) model-test
	$(MAKE) bench
	$(MAKE) check-reset-x check-reset-x-bad check-scan-shift-bad check-stage-spread-bad
	$(MAKE) eco-model-test eco-bench eco-wrap

# Sign-off's early run and the own checks read the placed database side by side.
ci-physical:
	$(MAKE) ci-flow
	$(MAKE) -j 6 signoff-early own-check-slvt own-check-spread own-check-fanout own-check-scan check-spares-bad \
	    check-spares-unlisted-bad check-scan-select-bad

ci:
	$(MAKE) -j 2 ci-sources ci-physical

# Full sign-off, outside CI: the flow to GDS, release 1.2's ECO on it and the hand-off views of
# both, then the sign-off command and the project's own checks on release 1.1's database
# (signoff/fhtx.toml) and on the ECO's (signoff/fhtx_eco.toml). Every step runs, and any failure
# fails the target.
signoff: views
	status=0; \
	signoff run signoff/fhtx.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out build/signoff/full || status=1; \
	$(MAKE) own-checks-routed || status=1; \
	$(MAKE) eco-lists-check || status=1; \
	signoff run signoff/fhtx_eco.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out build/signoff/eco || status=1; \
	$(MAKE) own-checks-routed FINAL_ODB=$(PEAKS_RESULTS)/6_final.odb \
	    FLOORPLAN_SPARES="--spares-used $(PEAKS_RESULTS)/spares_used.csv" || status=1; \
	$(MAKE) own-checks-eco || status=1; \
	$(MAKE) eco-wrap-netlist eco-wrap-netlist-bad eco-route-check-bad || status=1; \
	exit $$status

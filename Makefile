# fhtx: top-level targets
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_JOBS ?= 6

.PHONY: all cases cases-check model-test signoff-ci signoff-early own-checks signoff ci ci-sources ci-physical

all: ci

-include flow/flow.mk
-include tb/bench.mk
-include scripts/checks.mk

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
	signoff run signoff/fhtx.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci

# Constraints and taps of the globally placed database
signoff-early:
	signoff run signoff/fhtx.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# The project's own checks on the globally placed database. A miss passes only
# while signoff/pending lists it under the same key.
GP_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
own-checks:
	scripts/pending_gate.sh slvt_share scripts/check_slvt.py $(GP_ODB)
	scripts/pending_gate.sh stage_spread scripts/check_stage_spread.py $(GP_ODB) --sdc $(FUNC_SDC)
	scripts/pending_gate.sh fanout scripts/check_fanout.py $(GP_ODB)

# CI: the sources' checks beside the flow through global placement
ci-sources:
	$(MAKE) model-test
	$(MAKE) cases-check
	$(MAKE) signoff-ci

ci-physical:
	$(MAKE) ci-flow
	$(MAKE) signoff-early
	$(MAKE) own-checks

ci:
	$(MAKE) -j 2 ci-sources ci-physical

# Full sign-off, outside CI
signoff:
	signoff run signoff/fhtx.toml -j $(SIGNOFF_JOBS) --out build/signoff/full

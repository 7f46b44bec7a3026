# fhtx: top-level targets
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_JOBS ?= 12

.PHONY: all cases model-test signoff-ci signoff-early signoff ci

all: ci

-include flow/flow.mk
-include tb/bench.mk
-include scripts/checks.mk

# Reference model and bench cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

# Sign-off checks that need only the sources
signoff-ci:
	signoff run signoff/fhtx.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci

# Full sign-off, outside CI
signoff:
	signoff run signoff/fhtx.toml -j $(SIGNOFF_JOBS) --out build/signoff/full

SHELL := /bin/bash
LEVEL ?= pwe_port
JOBS ?= 8
SIGNOFF ?= signoff
PYTHON ?= python3
VENV := build/venv

include flow/flow.mk

.PHONY: all ci ci-model ci-function ci-flow ci-early ci-checks model model-test cases bench signoff-function signoff

all: place

# reference model
$(VENV)/bin/pytest:
	$(PYTHON) -m venv $(VENV)
	$(VENV)/bin/pip install --quiet pytest

model-test: $(VENV)/bin/pytest
	$(VENV)/bin/pytest -q model/tests

cases:
	$(PYTHON) model/gen_cases.py

model:
	bash model/murphi/run.sh

# function checks of the sign-off command
signoff-function:
	$(SIGNOFF) run signoff/pwe_port.toml --only lock,design,bench,coverage,mutants,goals --out build/ci/pwe_port.function
	$(SIGNOFF) run signoff/hopea_pwe.toml -D partition=ports --only lock,design,bench,coverage,mutants,goals --out build/ci/hopea_pwe.function

bench:
	$(SIGNOFF) run signoff/$(LEVEL).toml --only lock,design,bench --out build/ci/$(LEVEL).bench

# continuous integration
ci: ci-model ci-function ci-flow ci-early ci-checks

ci-model: model-test

ci-function: signoff-function

ci-flow:
	$(MAKE) LEVEL=pwe_port THREADS=$(JOBS) place
	$(MAKE) LEVEL=hopea_pwe THREADS=$(JOBS) synth

ci-early: ci-flow
	$(SIGNOFF) run signoff/pwe_port.toml --early build/flow/pwe_port/5_place.odb --out build/ci/pwe_port.early
	$(SIGNOFF) run signoff/hopea_pwe.toml -D partition=ports --early build/flow/hopea_pwe/1_synth.v --out build/ci/hopea_pwe.early

ci-checks: ci-flow
	$(MAKE) LEVEL=pwe_port check-floorplan
	bash checks/selftest.sh

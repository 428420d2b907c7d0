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
# The goals include each level's die area, which only a layout gives, so they are judged in the
# whole sign-off.
signoff-function:
	$(SIGNOFF) run signoff/pwe_port.toml --only lock,design,bench,coverage,mutants --out build/ci/pwe_port.function
	$(SIGNOFF) run signoff/hopea_pwe.toml -D partition=ports --only lock,design,bench,coverage,mutants --out build/ci/hopea_pwe.function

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

# CI builds the top through synthesis alone, so its settings are judged on the synthesised ports.
# Its floorplan database needs the routed partition's views and is judged in the whole sign-off.
ci-checks: ci-flow
	$(MAKE) LEVEL=pwe_port check-floorplan
	$(MAKE) LEVEL=hopea_pwe check-settings
	bash checks/selftest.sh
	bash tests/proofs/mutants/run.sh

# whole sign-off: every level to GDS, the sign-off command, then the own checks
PORT := build/flow/pwe_port
TOP := build/flow/hopea_pwe
# The SRAM views are named here, since MACRO_LIBS belongs to the level that flow.mk is set for.
OWN_CHECK_ENV = LIB_SLOW="$(LIB_SLOW)" LIB_FAST="$(LIB_FAST)" MACRO_LIBS="$(foreach m,$(SRAMS),$(KIT_LIB)/$(m).lib)" \
  TOP_NETLIST=$(TOP)/6_final.v PORT_NETLIST=$(PORT)/6_final.v \
  TOP_SPEF_SS=$(TOP)/6_final_SS.spef TOP_SPEF_FF=$(TOP)/6_final_FF.spef \
  PORT_SPEF_SS=$(PORT)/pwe_port_SS.spef PORT_SPEF_FF=$(PORT)/pwe_port_FF.spef

signoff:
	$(MAKE) LEVEL=pwe_port THREADS=$(JOBS) gds views report
	$(MAKE) LEVEL=pwe_port views-check
	$(SIGNOFF) run signoff/pwe_port.toml -j $(JOBS) --out build/signoff/pwe_port
	$(MAKE) LEVEL=hopea_pwe THREADS=$(JOBS) gds report
	$(SIGNOFF) run signoff/hopea_pwe.toml -j $(JOBS) --out build/signoff/hopea_pwe
	$(MAKE) LEVEL=pwe_port check-floorplan
	$(MAKE) LEVEL=hopea_pwe check-floorplan
	checks/reset_xcheck $(TOP)/1_synth.v $(PORT)/1_synth.v
	checks/scan_shift $(TOP)/6_final.v $(PORT)/6_final.v
	env $(OWN_CHECK_ENV) sta -no_init -exit checks/flat_timing.tcl
	env $(OWN_CHECK_ENV) sta -no_init -exit checks/lane_report.tcl
	openroad -no_init -python checks/level_figures.py $(PORT)/6_final.odb
	openroad -no_init -python checks/level_figures.py $(TOP)/6_final.odb
	bash checks/selftest.sh

# hand-off views, copied from the folders that signoff leaves
# PORT, TOP and HANDOFF_OUT can be set to judge or hand off a saved layout.
HANDOFF_OUT ?= build/handoff

.PHONY: handoff
handoff:
	bash scripts/handoff.sh $(PORT) $(TOP) $(HANDOFF_OUT)

# cells of each unit, from a synthesis that keeps the hierarchy
.PHONY: unit-cells
unit-cells:
	@for level in pwe_port hopea_pwe; do \
	  mkdir -p build/units/$$level; \
	  $(MAKE) -s -f flow/flow.mk LEVEL=$$level THREADS=$(JOBS) FLOW_OUT=build/units/$$level \
	    --eval='units: ; env $$(SYNTH_ENV) yosys -q -l $$(FLOW_OUT)/unit_cells.log -c scripts/unit_cells.tcl' units || exit 1; \
	  $(PYTHON) scripts/unit_cells.py build/units/$$level/unit_cells.json $$level | tee build/units/$$level/unit_cells.rpt; \
	done

# the partition timing views against flat timing, one path of each class
# LIBERTY_FLAT_WORK in the environment moves the sessions' logs, reports and joined SPEF.
.PHONY: liberty-vs-flat
liberty-vs-flat:
	env $(OWN_CHECK_ENV) PORT_LIB_SS=$(PORT)/pwe_port_SS.lib PORT_LIB_FF=$(PORT)/pwe_port_FF.lib \
	  sta -no_init -exit scripts/liberty_vs_flat.tcl

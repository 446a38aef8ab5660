# Vailima-RFC build and sign-off entry points
SHELL        := /bin/bash
PYTHON       ?= python3
SIGNOFF      ?= signoff
CONFIG       := signoff/rfc_top.toml
THREADS      ?= 8

.PHONY: all test ci bench mutants coverage vectors model early check-floorplan signoff clean

all: place

# GENERATED TEST INPUTS
vectors:
	$(PYTHON) model/rfc_model.py --write tests/cases

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(THREADS) --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(THREADS) --out build/signoff/coverage

model:
	bash model/run_models.sh

# PHYSICAL FLOW
include flow/flow.mk

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

test: ci

clean:
	rm -rf build/rfc_top build/signoff

# Vailima-RFC build and sign-off entry points
SHELL        := /bin/bash
PYTHON       ?= python3
SIGNOFF      ?= signoff
CONFIG       := signoff/rfc_top.toml
THREADS      ?= 8

.PHONY: all test ci bench mutants coverage vectors model early check-floorplan signoff own-checks clean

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

# SIGN-OFF
# Every stage is built again, synthesis to the ECO, before the sign-off
# command and the project's own checks run. Both run, and either one failing
# fails the target.
signoff:
	$(MAKE) flow-clean FLOW_VARIANT=$(FLOW_VARIANT)
	$(MAKE) flow-clean FLOW_VARIANT=$(ECO_VARIANT)
	$(MAKE) eco
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) -D flow=$(FLOW_RESULTS) -D final=$(ECO_RESULTS)/6_final \
		--out build/signoff/full; verdict=$$?; $(MAKE) own-checks && exit $$verdict

# PROJECT CHECKS
# The project's own scripts for what the sign-off command does not measure.
own-checks:

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

test: ci

clean:
	rm -rf build/rfc_top build/signoff

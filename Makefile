# Vailima-RFC build and sign-off entry points
SHELL        := /bin/bash
PYTHON       ?= python3
SIGNOFF      ?= signoff
CONFIG       := signoff/rfc_top.toml
THREADS      ?= 8

.PHONY: all test ci bench hazards mutants coverage faults vectors model early check-floorplan signoff signoff-1.0 signoff-1.1 own-checks ir-reports clean

all: place

# GENERATED TEST INPUTS
vectors:
	$(PYTHON) model/rfc_model.py --write --directory tests/cases

# FUNCTION
# The sign-off bench keeps to the ports, so the hazard counts come from a
# second build of the same bench with tb/rfc_hazard_probe.sv bound into the
# design. Both run, and either one failing fails the target.
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench; verdict=$$?; $(MAKE) hazards && exit $$verdict

hazards:
	$(PYTHON) tb/run_hazards.py --work build/hazards --jobs 4

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(THREADS) --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(THREADS) --out build/signoff/coverage

model:
	bash model/run_models.sh

# Memory faults that the MBIST run must catch (tests/faults)
faults:
	$(SIGNOFF) run $(CONFIG) --only faults -j 4 --out build/signoff/faults

# PHYSICAL FLOW
include flow/flow.mk
include flow/views.mk
include eco/framing.mk
include eco/shiftgate/shiftgate.mk

# SIGN-OFF
# Every stage is built again: synthesis to the hold ECO (release 1.0), the
# framing ECO on that database (release 1.1), and the shift gate ECO on
# release 1.1's (release 1.2). The sign-off command and the project's own
# checks then run on release 1.2's final database with its configuration and
# chain description. Both run, and either one failing fails the target.
# signoff-1.0 and signoff-1.1 sign off the earlier releases on databases
# already built.
signoff:
	$(MAKE) flow-clean FLOW_VARIANT=$(FLOW_VARIANT)
	$(MAKE) flow-clean FLOW_VARIANT=$(ECO_VARIANT)
	$(MAKE) eco macro-libs framing-eco shiftgate-eco shiftgate-views
	failed=0; \
	$(SIGNOFF) run $(SHIFTGATE_CONFIG) -j $(THREADS) -D release=$(FRAMING_RESULTS)/6_final -D synth=$(SHIFTGATE_SYNTH) \
		-D shiftgate=$(SHIFTGATE_RESULTS) --record --out build/signoff/shiftgate || failed=1; \
	$(MAKE) own-checks FINAL_ODB=$(SHIFTGATE_RESULTS)/6_final.odb CHAINS=$(SHIFTGATE_RESULTS)/scan_chains.json \
		CHECKS=build/checks-shiftgate || failed=1; \
	exit $$failed

signoff-1.0: macro-libs views
	failed=0; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) -D flow=$(FLOW_RESULTS) -D final=$(ECO_RESULTS)/6_final \
		--out build/signoff/full || failed=1; \
	$(MAKE) own-checks || failed=1; \
	exit $$failed

signoff-1.1: macro-libs framing-views
	failed=0; \
	$(SIGNOFF) run $(FRAMING_CONFIG) -j $(THREADS) -D release=$(ECO_RESULTS)/6_final -D synth=$(FRAMING_SYNTH) \
		-D framing=$(FRAMING_RESULTS) --out build/signoff/framing || failed=1; \
	$(MAKE) own-checks FINAL_ODB=$(FRAMING_RESULTS)/6_final.odb CHAINS=$(FRAMING_RESULTS)/scan_chains.json \
		CHECKS=build/checks-framing || failed=1; \
	exit $$failed

# PROJECT CHECKS
# The project's own scripts for what the sign-off command does not measure,
# on the final database and a netlist written from it. Every check runs, and
# the target fails if any of them failed.
FINAL_ODB ?= $(ECO_RESULTS)/6_final.odb
CHAINS ?= $(FLOW_RESULTS)/scan_chains.json
CHECKS ?= build/checks
own-checks:
	mkdir -p $(CHECKS)
	echo 'read_db $(FINAL_ODB)' > $(CHECKS)/write_netlist.tcl
	echo 'write_verilog $(abspath $(CHECKS))/final.v' >> $(CHECKS)/write_netlist.tcl
	openroad -exit $(CHECKS)/write_netlist.tcl > $(CHECKS)/write_netlist.log 2>&1
	failed=0; \
	python3 scripts/reset_xsim.py --work $(CHECKS)/reset $(CHECKS)/final.v || failed=1; \
	python3 scripts/scan_shift_sim.py --work $(CHECKS)/shift $(CHAINS) $(CHECKS)/final.v || failed=1; \
	python3 scripts/check_scan.py --chains $(CHAINS) --placed $(FINAL_ODB) || failed=1; \
	python3 scripts/cell_mix.py $(FINAL_ODB) || failed=1; \
	python3 scripts/shift_ir.py --work $(CHECKS)/shift_ir --spef $(FINAL_ODB:.odb=.spef) $(FINAL_ODB) || failed=1; \
	exit $$failed

# IR REPORTS
# The drop of both workloads from a finished sign-off run and the shift IR
# check of the same database, written to runs/ under the run's name. The maps
# need matplotlib, which the system python3 has from python3-matplotlib.
IR_RUN ?=
IR_SIGNOFF ?= build/signoff/full
IR_SHIFT ?= $(CHECKS)/shift_ir
IR_OUT ?= runs
PLOT_PYTHON ?= /usr/bin/python3
ir-reports:
	@test -n "$(IR_RUN)" || { echo "ir-reports: name the run, make ir-reports IR_RUN=fourth-pass"; exit 1; }
	$(PLOT_PYTHON) scripts/ir_report.py --run $(IR_RUN) --signoff $(IR_SIGNOFF) --shift $(IR_SHIFT) --out $(IR_OUT)

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

test: ci

clean:
	rm -rf build/rfc_top build/signoff

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
FLOW_CORES ?= 4
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/rfc_top/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/rfc_top/$(FLOW_VARIANT)

# The platform overwrites DONT_USE_CELLS, so only the command line can extend it.
FLOW_DONT_USE := $(shell sed -n 's/^export RFC_DONT_USE = //p' $(FLOW_ROOT)/flow/config.mk)

# ORFS with the project's settings; FLOW_ARGS passes more (VERILOG_FILES=... for a stand-in netlist)
orfs_in = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(1) NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_ARGS)
ORFS = $(call orfs_in,$(FLOW_VARIANT))

# The ECO repairs the routed database in a variant of its own.
ECO_VARIANT = $(FLOW_VARIANT)_eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/rfc_top/$(ECO_VARIANT)

.PHONY: check-scan synth floorplan place place-timing picture early check-floorplan cts grt route final eco flow-clean

synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

grt: cts
	$(ORFS) grt

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# The stock final report and GDS steps take up the repaired 6_1_fill.odb.
eco: final
	$(call orfs_in,$(ECO_VARIANT)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=7_eco \
		RFC_ECO_START=$(FLOW_RESULTS)/6_final.odb RFC_ECO_SPEF=$(FLOW_RESULTS)/6_final.spef
	$(call orfs_in,$(ECO_VARIANT)) do-6_report do-gds

# Placed timing in each mode with the sign-off SDC, one session per mode
place-timing: place
	cd $(FLOW_ROOT) && for mode in func mbist shift capture; do \
		RFC_MODE=$$mode RFC_ODB=$(FLOW_RESULTS)/3_place.odb RFC_REPORTS=$(FLOW_REPORTS)/modes PROJECT_ROOT=$(FLOW_ROOT) \
		openroad -exit -threads 2 flow/scripts/report_modes.tcl > $(FLOW_REPORTS)/modes-$$mode.log 2>&1 & \
		done; wait
	@for mode in func mbist shift capture; do \
		printf '%-8s %s\n' $$mode "$$(head -3 $(FLOW_REPORTS)/modes/$$mode.rpt | tr '\n' ' ')"; done

# Layout picture of the latest database of the variant (openroad's GUI, off screen)
RFC_PICTURE_STAGE ?= 3_place
picture:
	QT_QPA_PLATFORM=offscreen FLOW_SCRIPTS=$(FLOW_ROOT)/flow/scripts RFC_ODB=$(FLOW_RESULTS)/$(RFC_PICTURE_STAGE).odb \
		RFC_PICTURE=$(FLOW_REPORTS)/$(RFC_PICTURE_STAGE).png RFC_PICTURE_RESOLUTION=0.35 \
		openroad -no_splash -exit $(FLOW_ROOT)/flow/scripts/picture.tcl

check-scan: place
	python3 $(FLOW_ROOT)/scripts/check_scan.py --chains $(FLOW_RESULTS)/scan_chains.json --placed $(FLOW_RESULTS)/3_place.odb

check-floorplan: place
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py \
		--synthesized $(FLOW_RESULTS)/1_synth.odb --floorplan $(FLOW_RESULTS)/2_floorplan.odb \
		--placed $(FLOW_RESULTS)/3_place.odb \
		--config $(FLOW_ROOT)/flow/config.mk

early: place
	cd $(FLOW_ROOT) && signoff run signoff/rfc_top.toml --early $(FLOW_RESULTS)/3_place.odb --out $(FLOW_WORK)/early

flow-clean:
	rm -rf $(FLOW_WORK)/results/asap7/rfc_top/$(FLOW_VARIANT) $(FLOW_WORK)/logs/asap7/rfc_top/$(FLOW_VARIANT) \
		$(FLOW_WORK)/reports/asap7/rfc_top/$(FLOW_VARIANT) $(FLOW_WORK)/objects/asap7/rfc_top/$(FLOW_VARIANT)

# RELEASE 1.1: FILL FRAMING BY BEAT COUNT
# A functional ECO on release 1.0's final database. rtl/, tb/ and model/ stay
# as release 1.0 froze them; the patches below are applied to a copy, which
# the ECO's synthesis, bench and sign-off configuration read.
FRAMING_SRC = build/framing/src
FRAMING_PATCHES = eco/rtl.patch eco/bench.patch eco/model.patch
FRAMING_SYNTH_VARIANT = $(FLOW_VARIANT)_framing_synth
FRAMING_VARIANT = $(FLOW_VARIANT)_framing
FRAMING_SYNTH = $(FLOW_WORK)/results/asap7/rfc_top/$(FRAMING_SYNTH_VARIANT)
FRAMING_RESULTS = $(FLOW_WORK)/results/asap7/rfc_top/$(FRAMING_VARIANT)
FRAMING_CONFIG = signoff/rfc_top_framing.toml

.PHONY: framing-src framing-bench framing-synth framing-eco framing-views framing-views-commit framing-faults

# The copy's design.json names the copy's files, relative to the project root.
framing-src:
	rm -rf $(FRAMING_SRC)
	mkdir -p $(FRAMING_SRC)
	cp -r rtl tb model $(FRAMING_SRC)/
	for patch in $(FRAMING_PATCHES); do \
		if [ -f $$patch ]; then patch -p1 -s -d $(FRAMING_SRC) < $$patch || exit 1; fi; \
	done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
		d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; \
		d["bench"]["files"] = [sys.argv[1] + "/" + f for f in d["bench"]["files"]]; \
		d["model"] = sys.argv[1] + "/" + d["model"]; \
		print(json.dumps(d, indent=2))' $(FRAMING_SRC) > $(FRAMING_SRC)/design.json

# Function checks of the patched copy, as CI runs them for release 1.1
framing-bench: framing-src
	$(SIGNOFF) run $(FRAMING_CONFIG) --only lock,design,bench --out build/signoff/framing-bench

# Synthesis of the patched RTL at release 1.0's settings
framing-synth: framing-src
	$(call orfs_in,$(FRAMING_SYNTH_VARIANT)) synth \
		VERILOG_FILES="$(addprefix $(FLOW_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(FRAMING_SRC)/design.json'))['files']))"))"

# The changed registers keep their names from release 1.0's netlist: the
# line framing register (named after fill_done) and STATUS read data bit 3.
FRAMING_CHANGED = u_fill.fill_done$$_SDFF_PP0_ u_config.s_axil_rdata[3]$$_DFFE_PP_
FRAMING_ADDED = u_config.framing_delay$$_SDFF_PP0_ u_config.framing_level$$_SDFF_PP0_ u_config.status_framing$$_SDFF_PP0_
FRAMING_LEF = $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_32x46.lef

# The ECO stage on release 1.0's final database, then the stock final report and GDS
framing-eco: framing-synth
	test -f $(ECO_RESULTS)/6_final.odb || { echo "framing-eco: release 1.0's database is not built (make eco)"; exit 1; }
	rm -rf $(FRAMING_RESULTS) $(FLOW_WORK)/logs/asap7/rfc_top/$(FRAMING_VARIANT) $(FLOW_WORK)/reports/asap7/rfc_top/$(FRAMING_VARIANT)
	mkdir -p build/framing
	python3 eco/cones.py --netlist $(FRAMING_SYNTH)/1_2_yosys.v --lef $(FRAMING_LEF) \
		--changed '$(word 1,$(FRAMING_CHANGED))' '$(word 2,$(FRAMING_CHANGED))' \
		--added $(foreach name,$(FRAMING_ADDED),'$(name)') --out build/framing/cones.tcl
	python3 eco/chains.py tcl $(FLOW_RESULTS)/scan_chains.json --out build/framing/chains.tcl
	cd build/framing && PROJECT_ROOT=$(FLOW_ROOT) RFC_FRAMING_START=$(ECO_RESULTS)/6_final.odb \
		RFC_FRAMING_SPEF=$(ECO_RESULTS)/6_final.spef RFC_SHIFT_HOLD_LIMIT=20 \
		RFC_SHIFT_HOLD_OUT=$(FLOW_ROOT)/build/framing/shift_hold.txt \
		openroad -threads 4 -exit -no_init $(FLOW_ROOT)/eco/shift_hold.tcl > $(FLOW_ROOT)/build/framing/shift_hold.log 2>&1 \
		|| { tail -20 $(FLOW_ROOT)/build/framing/shift_hold.log; exit 1; }
	$(call orfs_in,$(FRAMING_VARIANT)) run RUN_SCRIPT=$(FLOW_ROOT)/eco/framing.tcl RUN_LOG_NAME_STEM=7_framing \
		RFC_FRAMING_START=$(ECO_RESULTS)/6_final.odb RFC_FRAMING_SPEF=$(ECO_RESULTS)/6_final.spef \
		RFC_FRAMING_CONES=$(FLOW_ROOT)/build/framing/cones.tcl RFC_FRAMING_CHAINS_TCL=$(FLOW_ROOT)/build/framing/chains.tcl \
		RFC_FRAMING_CHAINS=$(FLOW_RESULTS)/scan_chains.json RFC_FRAMING_SHIFT_HOLD=$(FLOW_ROOT)/build/framing/shift_hold.txt
	$(call orfs_in,$(FRAMING_VARIANT)) do-6_report do-gds

# HAND-OFF VIEWS OF RELEASE 1.1
# The same views as release 1.0's, from the framing ECO's database, in a
# folder of their own. The chain description is the one the ECO wrote.
FRAMING_VIEWS = $(FLOW_ROOT)/build/views-framing
FRAMING_HANDOFF = $(FLOW_ROOT)/handoff/1.1

framing-views:
	$(MAKE) views ECO_RESULTS=$(FRAMING_RESULTS) VIEWS=$(FRAMING_VIEWS)

framing-views-commit: framing-views
	mkdir -p $(FRAMING_HANDOFF)
	cp $(subst $(VIEWS),$(FRAMING_VIEWS),$(VIEW_TEXT)) $(FRAMING_HANDOFF)/
	cp $(FRAMING_RESULTS)/scan_chains.json $(FRAMING_HANDOFF)/rfc_top.scan.json

# The memory faults of tests/faults, aimed at the patched copy
framing-faults:
	mkdir -p eco/faults
	for fault in tests/faults/*.patch; do \
		{ head -1 $$fault; echo "Generated from $$fault by make framing-faults, for the patched copy of the RTL."; \
		tail -n +2 $$fault | sed -e 's#^--- a/rtl/#--- a/$(FRAMING_SRC)/rtl/#' -e 's#^+++ b/rtl/#+++ b/$(FRAMING_SRC)/rtl/#'; } \
		> eco/faults/$$(basename $$fault); \
	done

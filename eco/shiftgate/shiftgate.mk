# RELEASE 1.2: SRAM MACROS IDLE IN SCAN SHIFT
# A functional ECO on release 1.1's final database. The RTL patch applies to a
# copy that already carries release 1.1's patches, and the ECO's synthesis,
# bench and sign-off configuration read that copy.
SHIFTGATE_SRC = build/shiftgate/src
SHIFTGATE_PATCHES = $(FRAMING_PATCHES) eco/shiftgate/rtl.patch
SHIFTGATE_SYNTH_VARIANT = $(FLOW_VARIANT)_shiftgate_synth
SHIFTGATE_VARIANT = $(FLOW_VARIANT)_shiftgate
SHIFTGATE_SYNTH = $(FLOW_WORK)/results/asap7/rfc_top/$(SHIFTGATE_SYNTH_VARIANT)
SHIFTGATE_RESULTS = $(FLOW_WORK)/results/asap7/rfc_top/$(SHIFTGATE_VARIANT)
SHIFTGATE_CONFIG = signoff/rfc_top_shiftgate.toml

.PHONY: shiftgate-src shiftgate-bench shiftgate-synth shiftgate-eco shiftgate-views shiftgate-views-commit shiftgate-faults

shiftgate-src:
	rm -rf $(SHIFTGATE_SRC)
	mkdir -p $(SHIFTGATE_SRC)
	cp -r rtl tb model $(SHIFTGATE_SRC)/
	for patch in $(SHIFTGATE_PATCHES); do \
		patch -p1 -s -d $(SHIFTGATE_SRC) < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
		d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; \
		d["bench"]["files"] = [sys.argv[1] + "/" + f for f in d["bench"]["files"]]; \
		d["model"] = sys.argv[1] + "/" + d["model"]; \
		print(json.dumps(d, indent=2))' $(SHIFTGATE_SRC) > $(SHIFTGATE_SRC)/design.json

# Function checks of the patched copy, as CI runs them for release 1.2
shiftgate-bench: shiftgate-src
	$(SIGNOFF) run $(SHIFTGATE_CONFIG) --only lock,design,bench --out build/signoff/shiftgate-bench

# Synthesis of the patched RTL at release 1.0's settings, for the equivalence check
shiftgate-synth: shiftgate-src
	$(call orfs_in,$(SHIFTGATE_SYNTH_VARIANT)) synth \
		VERILOG_FILES="$(addprefix $(FLOW_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(SHIFTGATE_SRC)/design.json'))['files']))"))"

# The ECO stage on release 1.1's final database, then the stock final report and GDS
shiftgate-eco: shiftgate-synth
	test -f $(FRAMING_RESULTS)/6_final.odb || { echo "shiftgate-eco: release 1.1's database is not built (make framing-eco)"; exit 1; }
	rm -rf $(SHIFTGATE_RESULTS) $(FLOW_WORK)/logs/asap7/rfc_top/$(SHIFTGATE_VARIANT) $(FLOW_WORK)/reports/asap7/rfc_top/$(SHIFTGATE_VARIANT)
	mkdir -p build/shiftgate
	cd build/shiftgate && PROJECT_ROOT=$(FLOW_ROOT) RFC_FRAMING_START=$(FRAMING_RESULTS)/6_final.odb \
		RFC_FRAMING_SPEF=$(FRAMING_RESULTS)/6_final.spef RFC_SHIFT_HOLD_LIMIT=20 \
		RFC_SHIFT_HOLD_OUT=$(FLOW_ROOT)/build/shiftgate/shift_hold.txt \
		openroad -threads 4 -exit -no_init $(FLOW_ROOT)/eco/shift_hold.tcl > $(FLOW_ROOT)/build/shiftgate/shift_hold.log 2>&1 \
		|| { tail -20 $(FLOW_ROOT)/build/shiftgate/shift_hold.log; exit 1; }
	$(call orfs_in,$(SHIFTGATE_VARIANT)) run RUN_SCRIPT=$(FLOW_ROOT)/eco/shiftgate/shiftgate.tcl RUN_LOG_NAME_STEM=7_shiftgate \
		RFC_SHIFTGATE_START=$(FRAMING_RESULTS)/6_final.odb RFC_SHIFTGATE_SPEF=$(FRAMING_RESULTS)/6_final.spef \
		RFC_SHIFTGATE_CHAINS=$(FRAMING_RESULTS)/scan_chains.json RFC_SHIFTGATE_SHIFT_HOLD=$(FLOW_ROOT)/build/shiftgate/shift_hold.txt
	$(call orfs_in,$(SHIFTGATE_VARIANT)) do-6_report do-gds

# HAND-OFF VIEWS OF RELEASE 1.2
SHIFTGATE_VIEWS = $(FLOW_ROOT)/build/views-shiftgate
SHIFTGATE_HANDOFF = $(FLOW_ROOT)/handoff/1.2

shiftgate-views:
	$(MAKE) views ECO_RESULTS=$(SHIFTGATE_RESULTS) VIEWS=$(SHIFTGATE_VIEWS)

shiftgate-views-commit: shiftgate-views
	mkdir -p $(SHIFTGATE_HANDOFF)
	cp $(subst $(VIEWS),$(SHIFTGATE_VIEWS),$(VIEW_TEXT)) $(SHIFTGATE_HANDOFF)/
	cp $(SHIFTGATE_RESULTS)/scan_chains.json $(SHIFTGATE_HANDOFF)/rfc_top.scan.json

# Release 1.1's faults, aimed at this copy of the RTL
shiftgate-faults:
	mkdir -p eco/shiftgate/faults
	for fault in eco/faults/*.patch; do \
		{ head -1 $$fault; echo "Generated from $$fault by make shiftgate-faults, for release 1.2's copy of the RTL."; \
		tail -n +2 $$fault | sed -e '/^Generated from /d' -e 's#build/framing/src/#$(SHIFTGATE_SRC)/#g'; } \
		> eco/shiftgate/faults/$$(basename $$fault); \
	done

# HAND-OFF VIEWS
# Every view of the ECO's final database, in one folder: GDS and SPEF as
# signed off, the LEF abstract, Liberty at each corner, the netlist with and
# without supplies, and the integration SDC of each mode and corner. Each openroad
# session reads one corner and one mode, one session after the other.
VIEWS ?= $(FLOW_ROOT)/build/views
VIEW_CORNERS = slow fast
VIEW_MODES = func mbist shift capture
VIEW_TEXT = $(VIEWS)/rfc_top_slow.lib $(VIEWS)/rfc_top_fast.lib $(VIEWS)/rfc_top.lef \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/rfc_top_$(mode)_$(corner).sdc))
VIEW_FILES = $(VIEW_TEXT) $(VIEWS)/rfc_top.gds $(VIEWS)/rfc_top.spef $(VIEWS)/rfc_top.v $(VIEWS)/rfc_top_pg.v

.PHONY: views views-commit check-views-sdc

# The final database is only read here: make eco builds it.
views: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.gds
	mkdir -p $(VIEWS)/clocks
	rm -f $(VIEW_FILES) $(VIEWS)/clocks/*
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS)/rfc_top.gds
	cp $(ECO_RESULTS)/6_final.spef $(VIEWS)/rfc_top.spef
	cd $(FLOW_ROOT) && for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
		RFC_VIEW_CORNER=$$corner RFC_VIEW_MODE=$$mode RFC_VIEW_ODB=$(ECO_RESULTS)/6_final.odb \
		RFC_VIEW_SPEF=$(ECO_RESULTS)/6_final.spef RFC_VIEW_OUT=$(VIEWS) PROJECT_ROOT=$(FLOW_ROOT) \
		openroad -no_splash -exit -threads 4 flow/scripts/views.tcl > $(VIEWS)/$$mode-$$corner.log 2>&1 \
		|| { tail -20 $(VIEWS)/$$mode-$$corner.log; exit 1; }; \
	done; done
	cd $(FLOW_ROOT) && tclsh flow/scripts/integration_sdc.tcl $(VIEWS) $(VIEW_MODES)
	$(MAKE) check-views-sdc VIEWS=$(VIEWS)
	ls -l $(VIEW_FILES)

# Each integration SDC is read in OpenSTA on the netlist view, and any
# warning or error fails the target.
check-views-sdc:
	cd $(FLOW_ROOT) && for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
		sdc=rfc_top_$${mode}_$$corner; \
		RFC_VIEW_NETLIST=$(VIEWS)/rfc_top.v RFC_VIEW_SDC=$(VIEWS)/$$sdc.sdc \
		sta -no_splash -exit flow/scripts/views_check.tcl > $(VIEWS)/check-$$sdc.log 2>&1; \
		if [ $$? -ne 0 ] || grep -iE '^(\[)?(warning|error)' $(VIEWS)/check-$$sdc.log; then \
			echo "$$sdc.sdc does not read cleanly, see $(VIEWS)/check-$$sdc.log"; exit 1; fi; \
		tail -1 $(VIEWS)/check-$$sdc.log; \
	done; done

# Only the text views are committed. GDS, SPEF and the netlists stay in
# $(VIEWS), and make views builds them again from the final database.
views-commit: views
	mkdir -p $(FLOW_ROOT)/handoff
	cp $(VIEW_TEXT) $(FLOW_ROOT)/handoff/

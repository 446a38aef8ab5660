# HAND-OFF VIEWS
# Liberty at each corner and the LEF abstract of the ECO's final database.
# Each corner gets an openroad session of its own, one after the other.
VIEWS = $(FLOW_ROOT)/build/views
VIEW_CORNERS = slow fast
VIEW_FILES = $(VIEWS)/rfc_top_slow.lib $(VIEWS)/rfc_top_fast.lib $(VIEWS)/rfc_top.lef

.PHONY: views views-commit

# The final database is only read here: make eco builds it.
views: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef
	mkdir -p $(VIEWS)
	rm -f $(VIEW_FILES)
	cd $(FLOW_ROOT) && for corner in $(VIEW_CORNERS); do \
		RFC_VIEW_CORNER=$$corner RFC_VIEW_ODB=$(ECO_RESULTS)/6_final.odb RFC_VIEW_SPEF=$(ECO_RESULTS)/6_final.spef \
		RFC_VIEW_OUT=$(VIEWS) PROJECT_ROOT=$(FLOW_ROOT) \
		openroad -no_splash -exit -threads 4 flow/scripts/views.tcl > $(VIEWS)/$$corner.log 2>&1 \
		|| { tail -20 $(VIEWS)/$$corner.log; exit 1; }; \
	done
	ls -l $(VIEW_FILES)

views-commit: views
	mkdir -p $(FLOW_ROOT)/handoff
	cp $(VIEW_FILES) $(FLOW_ROOT)/handoff/

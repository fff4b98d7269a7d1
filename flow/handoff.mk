# Hand-off views of the routed block: GDS, abstract, Liberty at each corner, netlist, parasitics and SDC

HANDOFF ?= build/handoff
VIEW_CORNERS := slow typ fast
HANDOFF_VIEWS := $(HANDOFF)/arundo.gds $(HANDOFF)/arundo.lef $(HANDOFF)/arundo.spef $(HANDOFF)/arundo.v \
	$(HANDOFF)/arundo.sdc $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/arundo_$(corner).lib)

.PHONY: views

views: $(HANDOFF_VIEWS)

$(HANDOFF)/arundo.gds: $(BACKEND)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/arundo.v: $(BACKEND)/final.def
	@mkdir -p $(HANDOFF)
	cp $(BACKEND)/final.v $@

$(HANDOFF)/arundo.sdc: $(BACKEND)/final.def
	@mkdir -p $(HANDOFF)
	cp $(BACKEND)/final.sdc $@

$(HANDOFF)/arundo.lef $(HANDOFF)/arundo.spef &: $(BACKEND)/final.def flow/handoff_views.tcl
	@mkdir -p $(HANDOFF)
	BACKEND_DIR=$(BACKEND) HANDOFF_DIR=$(HANDOFF) $(LAYOUT) flow/handoff_views.tcl > $(HANDOFF)/views.log 2>&1 \
		|| { tail -20 $(HANDOFF)/views.log; exit 1; }

# One session for each corner
$(HANDOFF)/arundo_%.lib: $(HANDOFF)/arundo.spef flow/timing_view.tcl $(FLOW_SDC) $(SDC_PARTS)
	BACKEND_DIR=$(BACKEND) HANDOFF_DIR=$(HANDOFF) VIEW_CORNER=$* SDC_FILE=$(FLOW_SDC) \
		$(LAYOUT) flow/timing_view.tcl > $(HANDOFF)/timing_$*.log 2>&1 || { tail -20 $(HANDOFF)/timing_$*.log; exit 1; }

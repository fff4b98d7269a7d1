# Make rules of the layout stages after placement
# A stage runs again only when the content of its inputs changes, as with the stamps of the placement.

BACKEND ?= build/backend
BACKEND_THREADS := 8
MERGE_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Detailed routing starts only from a global route with no more congested places than this, and with
# at least this setup slack.
ROUTE_MOST_OVERFLOW ?= 0
ROUTE_LEAST_SLACK ?= -0.4

BACKEND_COMMON := $(COMMON_SCRIPTS) flow/backend_settings.tcl flow/stage_figures.tcl flow/sram_reports.tcl $(BACKEND_STAGE_SCRIPTS)
CTS_SCRIPTS := flow/cts.tcl flow/early_clock.tcl flow/clock_groups.tcl flow/port_buffers.tcl

.PHONY: cts global-route route eco finish gds backend-table equiv-final picture-routed

cts: $(BACKEND)/repaired.def
global-route: $(BACKEND)/global_route.def
route: $(BACKEND)/routed.def
eco: $(BACKEND)/eco.def
finish: $(BACKEND)/final.def
gds: $(BACKEND)/final.gds

# Every stage runs with the same thread count, so that its results repeat exactly.
$(BACKEND)/repaired.def $(BACKEND)/global_route.def $(BACKEND)/routed.def $(BACKEND)/eco.def $(BACKEND)/final.def: \
	private THREADS := $(BACKEND_THREADS)

# BACKEND_STAGE, when set, runs each stage script through a wrapper that adds a revision's settings.
define run_stage
	BACKEND_DIR=$(BACKEND) FLOW_DIR=$(FLOW) SDC_FILE=$(FLOW_SDC) STAGE_SCRIPT=flow/$(1).tcl \
		$(LAYOUT) $(or $(BACKEND_STAGE),flow/$(1).tcl) > $(BACKEND)/$(1).log 2>&1 || { tail -20 $(BACKEND)/$(1).log; exit 1; }
endef

# Clock trees, the macros' early clock, and repair behind the trees
$(BACKEND)/cts.inputs: $(FLOW)/placed.def $(FLOW_SDC) $(SDC_PARTS) $(BACKEND_COMMON) $(CTS_SCRIPTS) FORCE
	$(call stamp)

$(BACKEND)/repaired.def: $(BACKEND)/cts.inputs
	$(call run_stage,cts)
	@grep '^early clock: round [0-9]* made\|^hold repair\|^figures' $(BACKEND)/cts.log
	@cat $(BACKEND)/cts_clock_groups.txt

# Global routes, repair on them, and antennas
$(BACKEND)/global_route.inputs: $(BACKEND)/repaired.def $(BACKEND_COMMON) flow/global_route.tcl FORCE
	$(call stamp)

$(BACKEND)/global_route.def: $(BACKEND)/global_route.inputs
	$(call run_stage,global_route)
	@grep '^repair on the routes\|^global route\|^figures' $(BACKEND)/global_route.log
	@if [ -f $(BACKEND)/congestion.rpt ]; then tclsh flow/congestion_map.tcl $(BACKEND)/congestion.rpt 200; fi
	@awk '$$1 == "overflow" && $$2 > $(ROUTE_MOST_OVERFLOW) {print "global route: overflow in " $$2 " places"; exit 1}' \
		$(BACKEND)/global_route.figures
	@awk '$$1 == "setup_wns_slow" && $$2 < $(ROUTE_LEAST_SLACK) {print "global route: setup slack " $$2; exit 1}' \
		$(BACKEND)/global_route.figures

# Fill and detailed routes
$(BACKEND)/route.inputs: $(BACKEND)/global_route.def $(BACKEND_COMMON) flow/route.tcl FORCE
	$(call stamp)

$(BACKEND)/routed.def: $(BACKEND)/route.inputs
	$(call run_stage,route)
	@grep '^detailed route\|^figures' $(BACKEND)/route.log

# Repair of slews and hold on the extracted routes
# The capture mode times scan_en, which the functional mode holds constant, so its tree is repaired for
# slew in a session of that mode first; the functional session then repairs slews and hold. A new route
# can still leave a slew over its limit, so a session is repeated on its own result, up to ECO_ROUNDS
# times. The layout goes on only with no slew over its limit and no routing violation left in either.
ECO_ROUNDS := 3

# $(1): database read, $(2): database written, $(3): constraints, $(4): 1 to repair hold
define run_eco
	@input=$(1); for round in $$(seq $(ECO_ROUNDS)); do \
		BACKEND_DIR=$(BACKEND) FLOW_DIR=$(FLOW) SDC_FILE=$(3) ECO_INPUT=$$input ECO_OUTPUT=$(2) ECO_HOLD=$(4) \
			$(LAYOUT) flow/eco.tcl > $(BACKEND)/$(2).log 2>&1 || { tail -20 $(BACKEND)/$(2).log; exit 1; }; \
		grep '^eco\|^figures' $(BACKEND)/$(2).log; \
		awk '$$1 == "slew_violations" && $$2 > 0 {late = 1} END {exit !late}' $(BACKEND)/$(2).figures || break; \
		input=$(2); \
	done
	@awk '($$1 == "slew_violations" || $$1 == "drc") && $$2 > 0 {print "$(2): " $$2 " " $$1; bad = 1} END {exit bad}' \
		$(BACKEND)/$(2).figures
endef

ifeq ($(REVISION),a1)
# Revision A1's change in metal on revision A's final database
$(BACKEND)/eco.inputs: $(REVA1_START) $(FLOW_SDC) $(SDC_PARTS) $(BACKEND_COMMON) flow/metal_eco.tcl FORCE
	$(call stamp)

$(BACKEND)/eco.def: $(BACKEND)/eco.inputs
	@mkdir -p $(BACKEND)
	START_DB=$(REVA1_START) BACKEND_DIR=$(BACKEND) FLOW_DIR=$(FLOW) SDC_FILE=$(FLOW_SDC) \
		$(LAYOUT) flow/metal_eco.tcl > $(BACKEND)/eco.log 2>&1 || { tail -20 $(BACKEND)/eco.log; exit 1; }
	@grep '^metal eco\|^figures' $(BACKEND)/eco.log
	@awk '($$1 == "slew_violations" || $$1 == "drc") && $$2 > 0 {print "eco: " $$2 " " $$1; bad = 1} END {exit bad}' \
		$(BACKEND)/eco.figures
else
$(BACKEND)/eco.inputs: $(BACKEND)/routed.def $(SDC_capture) $(BACKEND_COMMON) flow/eco.tcl FORCE
	$(call stamp)

$(BACKEND)/eco.def: $(BACKEND)/eco.inputs
	$(call run_eco,routed,eco_capture,$(SDC_capture),0)
	$(call run_eco,eco_capture,eco,$(FLOW_SDC),1)
endif

# Final database, DEF, netlist and SDC, with timing on extracted wires
$(BACKEND)/finish.inputs: $(BACKEND)/eco.def $(BACKEND_COMMON) flow/finish.tcl flow/port_buffers.tcl FORCE
	$(call stamp)

$(BACKEND)/final.def: $(BACKEND)/finish.inputs
	$(call run_stage,finish)
	@grep '^figures' $(BACKEND)/finish.log

# GDS from the kit's cell and SRAM layouts, then its fill
# The DEF is read with the LEF files that the layout was made with, those of the flow's platform folder.
LAYOUT_LEF_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
LAYOUT_LEFS := $(LAYOUT_LEF_DIR)/sg13g2_tech.lef $(LAYOUT_LEF_DIR)/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(LAYOUT_LEF_DIR)/$(macro).lef)
CELL_LIBRARIES := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LAYOUTS := $(CELL_LIBRARIES)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(CELL_LIBRARIES)/sg13g2_sram/gds/$(macro).gds)
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

$(BACKEND)/unfilled.gds: $(BACKEND)/final.def flow/merge_gds.py
	$(MERGE_PYTHON) flow/merge_gds.py $< $@ --top $(TOP) --map $(LAYER_MAP) \
		$(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) $(foreach gds,$(CELL_LAYOUTS),--cells $(gds)) \
		> $(BACKEND)/gds.log 2>&1 || { tail -20 $(BACKEND)/gds.log; exit 1; }
	@cat $(BACKEND)/gds.log

# Density fill on Activ, GatPoly, Metal1 to Metal5 and TopMetal1, clear of the macros
# TopMetal2 is left to the chip, which routes over the block on it.
$(BACKEND)/final.gds: $(BACKEND)/unfilled.gds flow/fill_gds.py
	$(MERGE_PYTHON) flow/fill_gds.py $< $@ --top $(TOP) $(foreach macro,$(MACROS),--macro $(macro)) --jobs $(THREADS) \
		> $(BACKEND)/fill.log 2>&1 || { tail -20 $(BACKEND)/fill.log; exit 1; }
	@cat $(BACKEND)/fill.log

# Equivalence of the final netlist with the RTL
$(BACKEND)/equiv/report.json: $(BACKEND)/final.def $(FLOW)/synth.inputs
	$(call equivalence,$(BACKEND)/equiv,$(BACKEND)/final.odb)

equiv-final: $(BACKEND)/equiv/report.json

# Picture of the routed layout, drawn like the placed one
ROUTED_PICTURE := runs/arundo_routed.png

picture-routed: $(BACKEND)/final.def
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$(BACKEND)/routed_full.png IMAGE_RESOLUTION=2.0 \
		openroad -exit -no_splash -threads $(THREADS) flow/image.tcl > $(BACKEND)/picture.log 2>&1
	convert $(BACKEND)/routed_full.png -resize 800x -colors 64 $(ROUTED_PICTURE)

# Figures of every stage for the table of runs
backend-table:
	@tclsh flow/stage_table.tcl $(BACKEND)

# Flow settings of arundo read by the Makefile; layout settings by stage are in flow/settings.tcl

TOP := arundo
DESIGN := design.json
MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

# Constraints by mode
MODES := func shift capture
SDC_func := constraints/arundo_func.sdc
SDC_shift := constraints/arundo_shift.sdc
SDC_capture := constraints/arundo_capture.sdc
SDC_PARTS := constraints/interfaces.sdc constraints/scan_ports.sdc
FLOW_SDC := $(SDC_func)

# Scripts of each layout stage
COMMON_SCRIPTS := flow/settings.tcl flow/views.tcl flow/queries.tcl flow/parasitics.tcl
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/scan_swap.tcl flow/pins.tcl flow/grid.tcl
PLACE_SCRIPTS := flow/place.tcl flow/unit_regions.tcl flow/spare_cells.tcl flow/scan_stitch.tcl flow/ties_and_enable.tcl flow/timing_by_unit.tcl
FLOORPLAN_SCRIPT := flow/floorplan.tcl
FLOORPLAN_START :=
PLACE_STAGE := flow/place.tcl

# Revision B
# Revision B is an ECO on revision A's final database. Its netlist, synthesized and scan-inserted as revision
# A's, takes revision A's outline, pins, macros and grid, and is placed and routed anew. Its make targets run
# this Makefile again with REVISION=b. Its placement and later stages run revision A's scripts through
# flow/revb_stage.tcl, which adds revision B's settings and builds the reset trees before repair.
REVISION := a
REVB_BUILD := build/revb
REVB_START := build/backend/final.odb
ifneq ($(filter b b140,$(REVISION)),)
DESIGN := design_revb.json
FLOORPLAN_SCRIPT := flow/eco_floorplan.tcl
FLOORPLAN_SCRIPTS := flow/eco_floorplan.tcl flow/scan_swap.tcl flow/grid.tcl
FLOORPLAN_START := $(REVB_START)
REVB_STAGE_SCRIPTS := flow/revb_stage.tcl flow/revb_settings.tcl
PLACE_STAGE := flow/revb_stage.tcl
PLACE_SCRIPTS += $(REVB_STAGE_SCRIPTS) flow/reset_tree.tcl
BACKEND_STAGE := flow/revb_stage.tcl
BACKEND_STAGE_SCRIPTS := $(REVB_STAGE_SCRIPTS)
endif

# Revision B at 140 MHz
# The grade is revision B's function with the patches of eco/revb_140 after revision B's, laid out from
# revision A's final database as revision B is, under its own constraints. Its make targets run this
# Makefile with REVISION=b140. Its stage wrapper takes revision B's and adds the grade's settings after
# revision B's.
REVB140_BUILD := build/revb140
ifeq ($(REVISION),b140)
DESIGN := design_revb_140.json
SDC_func := constraints/arundo_revb_140_func.sdc
SDC_shift := constraints/arundo_revb_140_shift.sdc
SDC_capture := constraints/arundo_revb_140_capture.sdc
FLOW_SDC := $(SDC_func)
REVB140_STAGE_SCRIPTS := flow/revb_140_stage.tcl flow/revb_140_settings.tcl tools/repair_options.tcl
PLACE_STAGE := flow/revb_140_stage.tcl
PLACE_SCRIPTS += $(REVB140_STAGE_SCRIPTS)
BACKEND_STAGE := flow/revb_140_stage.tcl
BACKEND_STAGE_SCRIPTS += $(REVB140_STAGE_SCRIPTS)
endif

# Revision A1
# Revision A1 changes revision A's final database in metal and vias alone, with spare cells. Its RTL is
# synthesized only to give equivalence its reference. Its make targets run this Makefile with REVISION=a1.
REVA1_BUILD := build/reva1
REVA1_START := build/backend/final.odb
ifeq ($(REVISION),a1)
DESIGN := design_reva1.json
endif

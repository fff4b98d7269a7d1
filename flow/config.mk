# Flow settings of arundo read by the Makefile; layout settings by stage are in flow/settings.tcl

TOP := arundo
MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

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
PLACE_SCRIPTS := flow/place.tcl flow/unit_regions.tcl flow/scan_stitch.tcl flow/ties_and_enable.tcl flow/timing_by_unit.tcl

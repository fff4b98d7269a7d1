# Command lines of the team's tools, included by the Makefile
# Synthesis is gatesyn, place and route laypnr, simulation Poppy and equivalence eqcheck.
# Every call pins its thread count to THREADS.

THREADS ?= 4
comma := ,
# Views of the kit as sign-off reads them, from the flow's platform folder
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_CELLS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_MACROS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# Synthesis: tools/synth.tcl OUT_DIR SDC THREADS FILES..
SYNTHESIZE = gatesyn --run-record $(1)/record.json tools/synth.tcl $(1) $(2) $(THREADS) $(3)

# Layout: an OpenROAD script run by the router
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)

# Simulation of a unit bench in four states with the kit's functional models: FILE_LIST TOP SEED PLUSARGS
SIMULATE = poppy sim -f $(1) -DFUNCTIONAL --timescale 1ns/1ps --top $(2) --threads $(THREADS) --seed $(3) $(4)

# Equivalence of the last netlist of the flow with the RTL
# The reference leaves out scan_out, which the RTL ties low and the layout stitches; scan_en is held low.
# Both resets are named, and an x of the RTL (a read past the end of an array) may match any value.
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder of
# EQUIV_DIR with its inputs in EQUIV_DIR/in.
EQUIV_REFERENCE = gatesyn ref --top $(TOP) $(foreach lib,$(SLOW_CELLS) $(SLOW_MACROS),--lib $(lib)) \
	--remove-port scan_out --all-boxes -o $(1)/in/reference.v $(2)
EQUIV_NETLIST = $(LAYOUT) tools/equiv_netlist.tcl
EQUIV_CHECK = cd "$$(realpath $(1))" && eqcheck --config job.yaml

define EQUIV_JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_CELLS) $(SLOW_MACROS),'in/$(notdir $(lib))'))]
mode: replace
golden_x: dont_care
reset: {rst_core_n: 0, rst_link_n: 0}
reset_cycles: 4
coarse_cells: true
clock: ['clk_core', 'clk_link']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 1800
threads: $(THREADS)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export EQUIV_JOB

# Own sign-off checks of arundo, beside those of the signoff command
# make -k own-checks runs every check even after one fails.

include tools/own_checks.mk

OWN_BUILD ?= build/own
OWN_CASES := tests/cases/own
OWN_THREADS := 4
OWN_TIMEOUT := 1800

# Layout under judgment, final or placed
OWN_LAYOUT ?= final
ifeq ($(OWN_LAYOUT),placed)
OWN_NETLIST ?= $(FLOW)/placed.v
OWN_DEF ?= $(FLOW)/placed.def
else
OWN_NETLIST ?= $(BACKEND)/final.v
OWN_DEF ?= $(BACKEND)/final.def
endif
OWN_FLOORPLAN ?= $(FLOW)/floorplan.def
OWN_CHAINS ?= $(FLOW)/scan_chains.txt
OWN_SPEF ?=
OWN_UTILIZATION ?=

KIT_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: own-spares own-spares-fail
.PHONY: own-checks own-checks-fail own-scan own-reset-x own-layout own-port-clocks own-topmetal2 own-topmetal2-fail \
	own-scan-fail own-reset-x-fail own-layout-fail own-port-clocks-fail \
	own-plant-scan own-plant-layout own-plant-port-clocks

# Revision A1 has put three spare groups to use, so its spares are not held as placed.
own-checks: own-scan own-reset-x own-layout own-port-clocks own-topmetal2 $(if $(filter a1,$(REVISION)),,own-spares)

own-checks-fail: own-scan-fail own-reset-x-fail own-layout-fail own-port-clocks-fail own-topmetal2-fail own-spares-fail

# Runs of a check
# A check passes only when it exits cleanly and its log holds the passing line; a time-out fails.
# $(1): name, $(2): log, $(3): command, $(4): passing line
define own_check
	@mkdir -p $(dir $(2))
	@status=0; timeout $(OWN_TIMEOUT) $(3) > $(2) 2>&1 || status=$$?; \
	grep -v -E '^\[(INFO|WARNING) |warning' $(2) | tail -40; \
	if test $$status -eq 0 && grep -q -E '$(4)' $(2); then echo "$(1): PASS"; \
	elif test $$status -eq 124; then echo "$(1): FAIL, timed out after $(OWN_TIMEOUT) s, log $(2)"; exit 1; \
	else echo "$(1): FAIL, exit $$status, log $(2)"; exit 1; fi
endef

# A bad input must fail the check, with at least the given count of lines that name its fault.
# $(1): name, $(2): log, $(3): command, $(4): line of the fault, $(5): count
define own_check_fails
	@mkdir -p $(dir $(2))
	@status=0; timeout $(OWN_TIMEOUT) $(3) > $(2) 2>&1 || status=$$?; \
	found=$$(grep -c -E '$(4)' $(2)); \
	grep -E '$(4)' $(2) | head -5; \
	if test $$status -ne 0 && test $$status -ne 124 && test $$found -ge $(5); then \
		echo "$(1): failed on its bad input, as it must"; \
	else echo "$(1): exit $$status with $$found of $(5) lines naming the fault on its bad input, log $(2)"; exit 1; fi
endef

# $(1): name, $(2): files
define own_inputs
	@for file in $(2); do test -f $$file || { echo "$(1): FAIL, $$file is missing"; exit 1; }; done
endef

# Scan shift through every chain
own-scan:
	$(call own_inputs,scan shift,$(OWN_NETLIST) $(OWN_CHAINS))
	@mkdir -p $(OWN_BUILD)/scan
	@printf '%s\n' $(KIT_CELL_MODELS) $(SIM_SRAM_MODELS) $(OWN_NETLIST) signoff/scripts/scan_shift_tb.sv > $(OWN_BUILD)/scan/files.f
	$(call own_check,scan shift,$(OWN_BUILD)/scan/scan.log,$(call NETLIST_SIMULATION,$(OWN_BUILD)/scan/files.f,scan_shift_tb,+chains=$(OWN_CHAINS)),^SCAN PASS)

own-scan-fail:
	@mkdir -p $(OWN_BUILD)/bad
	@printf '%s\n' $(KIT_CELL_MODELS) $(OWN_CASES)/broken_chain.v signoff/scripts/scan_shift_tb.sv > $(OWN_BUILD)/bad/scan_files.f
	$(call own_check_fails,scan shift,$(OWN_BUILD)/bad/scan.log,$(call NETLIST_SIMULATION,$(OWN_BUILD)/bad/scan_files.f,scan_shift_tb,+chains=$(OWN_CASES)/broken_chain_chains.txt),^ERROR.*scan_out\[4\] is,1)

# Control outputs after reset, in four states
own-reset-x:
	@mkdir -p $(OWN_BUILD)/reset_x
	@printf '%s\n' $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS) $(RTL_FILES) signoff/scripts/reset_x_tb.sv > $(OWN_BUILD)/reset_x/files.f
	$(call own_check,unknown outputs after reset,$(OWN_BUILD)/reset_x/reset_x.log,$(call RTL_SIMULATION,$(OWN_BUILD)/reset_x/files.f,reset_x_tb,),^RESET X PASS)

own-reset-x-fail:
	@mkdir -p $(OWN_BUILD)/bad
	@patch -s -o - rtl/link_if.sv $(OWN_CASES)/unreset_result_last.patch > $(OWN_BUILD)/bad/link_if.sv
	@printf '%s\n' $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS) $(patsubst rtl/link_if.sv,$(OWN_BUILD)/bad/link_if.sv,$(RTL_FILES)) \
		signoff/scripts/reset_x_tb.sv > $(OWN_BUILD)/bad/reset_x_files.f
	$(call own_check_fails,unknown outputs after reset,$(OWN_BUILD)/bad/reset_x.log,$(call RTL_SIMULATION,$(OWN_BUILD)/bad/reset_x_files.f,reset_x_tb,),^ERROR.*m_res_tlast x,1)

# Utilization, outline and pin sides
LAYOUT_TARGETS = python3 -B signoff/scripts/layout_targets.py --settings flow/settings.tcl \
	$(if $(OWN_UTILIZATION),--target-utilization $(OWN_UTILIZATION))

own-layout:
	$(call own_check,layout targets,$(OWN_BUILD)/layout_targets.log,$(LAYOUT_TARGETS) --def $(OWN_DEF) --floorplan $(OWN_FLOORPLAN),^0 rules failed)

BAD_OUTLINE := $(OWN_CASES)/off_target_outline.def

own-layout-fail:
	$(call own_check_fails,layout targets,$(OWN_BUILD)/bad/layout_targets.log,$(LAYOUT_TARGETS) --def $(BAD_OUTLINE) --floorplan $(BAD_OUTLINE),^FAIL (utilization|outline aspect|pin sides):,3)

# Spare cells as placed: their count, the lattice, and every spare unchanged by the tree and repair
OWN_SPARES ?= $(FLOW)/spare_cells.txt
SPARE_CHECK = python3 -B flow/check_layout.py --settings flow/settings.tcl --floorplan - --chains - --only-spares

own-spares:
	$(call own_inputs,spare cells,$(OWN_DEF) $(OWN_SPARES))
	$(call own_check,spare cells,$(OWN_BUILD)/spares.log,$(SPARE_CHECK) --def $(OWN_DEF) --spares $(OWN_SPARES),^0 rules failed)

own-spares-fail:
	$(call own_check_fails,spare cells,$(OWN_BUILD)/bad/spares.log,$(SPARE_CHECK) --def tests/cases/flow/bad_spares.def \
		--spares tests/cases/flow/bad_spares.txt,^FAIL spares? (count|lattice|unchanged):,3)

# Clock skew and insertion delay at the port registers
PORT_CLOCKS = openroad -exit -no_splash -threads $(OWN_THREADS) signoff/scripts/port_clocks.tcl

own-port-clocks:
	$(call own_inputs,port clocks,$(OWN_DEF) $(SDC_func))
	$(call own_check,port clocks,$(OWN_BUILD)/port_clocks.log,env OWN_DEF=$(OWN_DEF) OWN_SDC=$(SDC_func) OWN_SPEF=$(OWN_SPEF) OWN_WORK=$(OWN_BUILD) $(PORT_CLOCKS),^0 rules failed)

# The bad layout is the one under judgment with a detour in one pixel port register's clock.
own-port-clocks-fail:
	$(call own_inputs,port clocks,$(OWN_DEF))
	@mkdir -p $(OWN_BUILD)/bad
	@OWN_DEF=$(OWN_DEF) OWN_BAD_DEF=$(OWN_BUILD)/bad/detour.def timeout $(OWN_TIMEOUT) \
		openroad -exit -no_splash $(OWN_CASES)/detour_port_clock.tcl > $(OWN_BUILD)/bad/detour.log 2>&1 \
		|| { tail -20 $(OWN_BUILD)/bad/detour.log; echo "port clocks: the bad layout could not be made"; exit 1; }
	$(call own_check_fails,port clocks,$(OWN_BUILD)/bad/port_clocks.log,env OWN_DEF=$(OWN_BUILD)/bad/detour.def OWN_SDC=$(SDC_func) OWN_WORK=$(OWN_BUILD)/bad $(PORT_CLOCKS),^FAIL clk_core port register skew,1)

# TopMetal2 left to the chip
# The kit's density deck holds TopMetal2 to its global minimum (TM2.c), a rule of the whole chip, while the
# block leaves that layer free for the chip's routes and fill. This check keeps it free: the GDS has no shape on it.
OWN_GDS ?= $(BACKEND)/final.gds

own-topmetal2:
	$(call own_inputs,TopMetal2 free,$(OWN_GDS))
	$(call own_check,TopMetal2 free,$(OWN_BUILD)/topmetal2.log,$(MERGE_PYTHON) signoff/scripts/topmetal2_free.py $(OWN_GDS),^PASS TopMetal2)

own-topmetal2-fail:
	@mkdir -p $(OWN_BUILD)/bad
	$(MERGE_PYTHON) signoff/scripts/topmetal2_free.py --plant $(OWN_BUILD)/bad/topmetal2.gds
	$(call own_check_fails,TopMetal2 free,$(OWN_BUILD)/bad/topmetal2.log,$(MERGE_PYTHON) signoff/scripts/topmetal2_free.py $(OWN_BUILD)/bad/topmetal2.gds,^FAIL TopMetal2: 1 shapes,1)

# Faults planted in the layout under judgment
# Sign-off's faults check runs these in a copy of the project and its build, then the check itself, which
# must fail there. They damage built files, so they are never run in a working build.

# Chain 4's last flop is cut off from its scan output, which an assignment or a port buffer drives.
own-plant-scan:
	@grep -q -E '^ *assign scan_out\[4\] = |\.(X|Y)\(scan_out\[4\]\)' $(OWN_NETLIST) \
		|| { echo "no driver of scan_out[4] in $(OWN_NETLIST)"; exit 1; }
	sed -i -E "s/^( *assign scan_out\[4\] = ).*;/\1 1'b0;/; s/\.(X|Y)\(scan_out\[4\]\)/.\1()/" $(OWN_NETLIST)

# The layout and its floorplan become the small off-target outline.
own-plant-layout:
	cp $(BAD_OUTLINE) $(OWN_DEF)
	cp $(BAD_OUTLINE) $(OWN_FLOORPLAN)

# The first pixel port register takes its clock through four more buffers.
own-plant-port-clocks:
	@mkdir -p $(OWN_BUILD)/bad
	OWN_DEF=$(OWN_DEF) OWN_BAD_DEF=$(OWN_BUILD)/bad/detour.def timeout $(OWN_TIMEOUT) \
		openroad -exit -no_splash $(OWN_CASES)/detour_port_clock.tcl > $(OWN_BUILD)/bad/detour.log 2>&1
	cp $(OWN_BUILD)/bad/detour.def $(OWN_DEF)

# A later revision against revision A: the grid's special wires and vias, and the abstract's pins and outline
OWN_START_DEF ?= build/backend/final.def
OWN_START_LEF ?= views/arundo.lef
OWN_LEF ?= $(HANDOFF)/arundo.lef
GRID_EQUAL = python3 -B signoff/scripts/grid_equal.py
ABSTRACT_PINS = python3 -B signoff/scripts/abstract_pins.py

.PHONY: own-eco-checks own-eco-checks-fail own-grid own-abstract own-grid-fail own-abstract-fail

own-eco-checks: own-grid own-abstract

own-eco-checks-fail: own-grid-fail own-abstract-fail

own-grid:
	$(call own_check,grid as revision A's,$(OWN_BUILD)/grid_equal.log,$(GRID_EQUAL) --start $(OWN_START_DEF) --def $(OWN_DEF),^0 rules failed)

own-grid-fail:
	$(call own_check_fails,grid as revision A's,$(OWN_BUILD)/bad/grid_equal.log,$(GRID_EQUAL) --start $(OWN_CASES)/grid_start.def \
		--def $(OWN_CASES)/grid_moved.def,^FAIL (VDD|VSS|via),3)

own-abstract:
	$(call own_check,pins as revision A's,$(OWN_BUILD)/abstract_pins.log,$(ABSTRACT_PINS) --start $(OWN_START_LEF) --lef $(OWN_LEF),^0 rules failed)

own-abstract-fail:
	$(call own_check_fails,pins as revision A's,$(OWN_BUILD)/bad/abstract_pins.log,$(ABSTRACT_PINS) --start $(OWN_CASES)/abstract_start.lef \
		--lef $(OWN_CASES)/abstract_moved_pin.lef,^FAIL (outline|pins|pin names):,2)

# Revision A1's layers below Metal1 as revision A's
# A metal-only change keeps every base layer, fill included, so the two GDS files must agree there shape for
# shape.
OWN_START_GDS ?= build/backend/final.gds
BASE_LAYERS = $(MERGE_PYTHON) signoff/scripts/base_layers_equal.py

.PHONY: own-base-layers own-base-layers-fail

own-base-layers:
	$(call own_inputs,base layers as revision A's,$(OWN_START_GDS) $(OWN_GDS))
	$(call own_check,base layers as revision A's,$(OWN_BUILD)/base_layers.log,$(BASE_LAYERS) $(OWN_START_GDS) $(OWN_GDS),^PASS base layers)

own-base-layers-fail:
	@mkdir -p $(OWN_BUILD)/bad
	$(BASE_LAYERS) --plant $(OWN_BUILD)/bad/base_start.gds $(OWN_BUILD)/bad/base_moved.gds
	$(call own_check_fails,base layers as revision A's,$(OWN_BUILD)/bad/base_layers.log,$(BASE_LAYERS) $(OWN_BUILD)/bad/base_start.gds \
		$(OWN_BUILD)/bad/base_moved.gds,^(placed cells|top-cell shapes): 1 only,2)

# Outputs as revision B's released RTL
# A later change of revision B (clock gates, held pipeline registers) must leave every output as it was on
# every cycle. The locked bench runs unchanged on the design under judgment with a renamed copy of the
# released RTL bound beside it, which compares the outputs of each clock at its falling edge.
# Netlist runs start from unknown, because a random start of the flat netlist runs about fifty times slower.

# Revision B's RTL as released in 1.3: revision A1's patch and its own. The bench and model patches of the
# release leave rtl/ alone, and a patch added to eco/ after the release is judged, never taken in.
REVB_RELEASED_PATCHES := eco/revision_a1.patch eco/revision_b.patch
OUTPUT_REFERENCE := $(REVB_BUILD)/reference
OUTPUT_BIND := tests/bind/revision_b_outputs.sv
OUTPUT_RUNS := workload framing reset_core reset_link reset_both saturation
OUTPUT_FAULT_RUN := workload
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')
output_args = $(shell python3 -c 'import json; print(next(args for args in json.load(open("$(DESIGN)"))["bench"]["plusargs"] \
	if args.split()[0] == "+test=$(1)"))') $(BENCH_PERIOD)

.PHONY: own-outputs own-outputs-rtl own-outputs-netlist own-outputs-fail

own-outputs: own-outputs-rtl own-outputs-netlist

own-outputs-rtl: $(addprefix own-outputs-rtl-,$(OUTPUT_RUNS))

own-outputs-netlist: $(addprefix own-outputs-netlist-,$(OUTPUT_RUNS))

$(OUTPUT_REFERENCE)/files.f: eco/reference_copy.py $(wildcard rtl/*.sv) $(REVB_RELEASED_PATCHES)
	python3 eco/reference_copy.py --rtl rtl --out $(OUTPUT_REFERENCE) $(REVB_RELEASED_PATCHES)

# $(1): run, $(2): log, $(3): command
define output_run
	@mkdir -p $(dir $(2))
	@start=$$(date +%s); status=0; timeout $(OWN_TIMEOUT) $(3) > $(2) 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '^OUTPUTS |OUTPUT DIFFERS' $(2) | head -5; \
	if test $$status -eq 0 && grep -q '^OUTPUTS PASS' $(2); then echo "outputs as revision B, $(1): PASS, $$seconds s"; \
	elif test $$status -eq 124; then echo "outputs as revision B, $(1): FAIL, timed out after $(OWN_TIMEOUT) s, log $(2)"; exit 1; \
	else echo "outputs as revision B, $(1): FAIL, exit $$status after $$seconds s, log $(2)"; exit 1; fi
endef

$(OWN_BUILD)/outputs/rtl.f: $(OUTPUT_REFERENCE)/files.f FORCE
	$(call own_inputs,outputs as revision B,$(RTL_FILES) $(BENCH_FILES))
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS) $(RTL_FILES) $$(cat $<) $(OUTPUT_BIND) $(BENCH_FILES) > $@

$(OWN_BUILD)/outputs/netlist.f: $(OUTPUT_REFERENCE)/files.f FORCE
	$(call own_inputs,outputs as revision B,$(OWN_NETLIST) $(BENCH_FILES))
	@mkdir -p $(@D)
	@printf '%s\n' $(KIT_CELL_MODELS) $(SIM_SRAM_MODELS) $(OWN_NETLIST) $$(cat $<) $(OUTPUT_BIND) $(BENCH_FILES) > $@

own-outputs-rtl-%: $(OWN_BUILD)/outputs/rtl.f
	$(call output_run,RTL $*,$(OWN_BUILD)/outputs/rtl_$*.log,$(if $(filter $*,$(BENCH_RANDOM_START)),$(call \
		RTL_SIMULATION_RANDOM,$<,arundo_tb,$(call output_args,$*),arundo),$(call RTL_SIMULATION,$<,arundo_tb,$(call output_args,$*))))

own-outputs-netlist-%: $(OWN_BUILD)/outputs/netlist.f
	$(call output_run,netlist $*,$(OWN_BUILD)/outputs/netlist_$*.log,$(call NETLIST_SIMULATION,$<,arundo_tb,$(call output_args,$*)))

# Held values of revision B's power patch
# Each clock gate of the edge pipeline carries an assertion that a stage read with its candidate bit loaded
# that candidate's value. The bad input shuts the gate of the offset divider's third step, and the
# saturation run, whose maxima come on consecutive pixels, must fail on that step's assertion.
HELD_FAULT_RUN := saturation

.PHONY: own-held-fail

own-held-fail:
	$(call own_inputs,held values of the edge pipeline,$(filter %/edge_offset.sv,$(RTL_FILES)) $(BENCH_FILES))
	@mkdir -p $(OWN_BUILD)/bad
	@patch -s -o - $(filter %/edge_offset.sv,$(RTL_FILES)) $(OWN_CASES)/step_gate_shut.patch > $(OWN_BUILD)/bad/edge_offset.sv
	@printf '%s\n' $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS) $(patsubst %/edge_offset.sv,$(OWN_BUILD)/bad/edge_offset.sv,$(RTL_FILES)) \
		$(BENCH_FILES) > $(OWN_BUILD)/bad/held_files.f
	$(call own_check_fails,held values of the edge pipeline,$(OWN_BUILD)/bad/held.log,$(call RTL_SIMULATION,$(OWN_BUILD)/bad/held_files.f,arundo_tb,$(call output_args,$(HELD_FAULT_RUN))),offset\.g_step\[3\]\.held_step,1)

# The bad input is the design under judgment whose result register holds a stale low byte.
own-outputs-fail: $(OUTPUT_REFERENCE)/files.f
	$(call own_inputs,outputs as revision B,$(filter %/link_if.sv,$(RTL_FILES)))
	@mkdir -p $(OWN_BUILD)/bad
	@patch -s -o - $(filter %/link_if.sv,$(RTL_FILES)) $(OWN_CASES)/stale_result_byte.patch > $(OWN_BUILD)/bad/link_if.sv
	@printf '%s\n' $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS) $(patsubst %/link_if.sv,$(OWN_BUILD)/bad/link_if.sv,$(RTL_FILES)) \
		$$(cat $<) $(OUTPUT_BIND) $(BENCH_FILES) > $(OWN_BUILD)/bad/outputs_files.f
	$(call own_check_fails,outputs as revision B,$(OWN_BUILD)/bad/outputs.log,$(call RTL_SIMULATION,$(OWN_BUILD)/bad/outputs_files.f,arundo_tb,$(call output_args,$(OUTPUT_FAULT_RUN))),OUTPUT DIFFERS.*m_res_tdata,1)

# Copies of the grade's slot register
# The grade's bench runs on its RTL with tests/bind/slot_copies.sv bound into the sweep and the pass, which
# compares every copy of slot_hot with the slots that it holds at each falling edge out of reset, as the
# specification's table of copies has it. The bad input holds bit 0 of the pass's first operand-select copy
# at 1, as sign-off's surviving mutant 17 of the grade does: its operands then change only in cycles whose
# product no consumer takes, so the bench's outputs pass and the comparison alone must fail.
SLOT_COPY_BIND := tests/bind/slot_copies.sv
SLOT_COPY_RUNS := workload framing saturation
SLOT_COPY_FAULT_RUN := workload
SLOT_COPY_PERIOD = +period_ns=$(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["clocks"][0]["period_ns"])')
slot_copy_args = $(shell python3 -c 'import json; print(next(args for args in json.load(open("$(DESIGN)"))["bench"]["plusargs"] \
	if args.split()[0] == "+test=$(1)"))') $(SLOT_COPY_PERIOD)

.PHONY: own-slot-copies own-slot-copies-fail

own-slot-copies: $(addprefix own-slot-copies-,$(SLOT_COPY_RUNS))

$(OWN_BUILD)/slot_copies/files.f: FORCE
	$(call own_inputs,slot copies,$(RTL_FILES) $(BENCH_FILES) $(SLOT_COPY_BIND))
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS) $(RTL_FILES) $(SLOT_COPY_BIND) $(BENCH_FILES) > $@

# Each run must end with the bench's pass and 14 passing copies, and print no difference.
own-slot-copies-%: $(OWN_BUILD)/slot_copies/files.f
	@status=0; timeout $(OWN_TIMEOUT) $(call RTL_SIMULATION,$<,arundo_tb,$(call slot_copy_args,$*)) \
		> $(OWN_BUILD)/slot_copies/$*.log 2>&1 || status=$$?; \
	passed=$$(grep -c '^SLOT COPY PASS' $(OWN_BUILD)/slot_copies/$*.log); \
	grep -E '^SLOT COPY (FAIL|WIDTH|DIFFERS)|^BENCH (PASS|FAIL)' $(OWN_BUILD)/slot_copies/$*.log | head -5; \
	if test $$status -eq 0 && test $$passed -eq 14 && grep -q '^BENCH PASS' $(OWN_BUILD)/slot_copies/$*.log \
		&& ! grep -q -E '^SLOT COPY (FAIL|WIDTH|DIFFERS)|BENCH FAIL' $(OWN_BUILD)/slot_copies/$*.log; then \
		echo "slot copies, $*: PASS, 14 copies equal to slot_hot"; \
	else echo "slot copies, $*: FAIL, exit $$status, $$passed of 14 copies passed, log $(OWN_BUILD)/slot_copies/$*.log"; exit 1; fi

own-slot-copies-fail:
	$(call own_inputs,slot copies,$(filter %/fit_pass.sv,$(RTL_FILES)) $(BENCH_FILES) $(SLOT_COPY_BIND))
	@mkdir -p $(OWN_BUILD)/bad
	@patch -s -o - $(filter %/fit_pass.sv,$(RTL_FILES)) $(OWN_CASES)/slot_copy_stuck.patch > $(OWN_BUILD)/bad/fit_pass.sv
	@printf '%s\n' $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS) $(patsubst %/fit_pass.sv,$(OWN_BUILD)/bad/fit_pass.sv,$(RTL_FILES)) \
		$(SLOT_COPY_BIND) $(BENCH_FILES) > $(OWN_BUILD)/bad/slot_copies_files.f
	$(call own_check_fails,slot copies,$(OWN_BUILD)/bad/slot_copies.log,$(call RTL_SIMULATION,$(OWN_BUILD)/bad/slot_copies_files.f,arundo_tb,$(call slot_copy_args,$(SLOT_COPY_FAULT_RUN))),SLOT COPY DIFFERS.*u_pass\.g_operand_slot\[0\],1)
	@grep -q '^BENCH PASS' $(OWN_BUILD)/bad/slot_copies.log && echo "slot copies: the bench's outputs passed on the bad input" \
		|| echo "slot copies: the bench's outputs failed on the bad input as well"

# Star-unit testbench: make -C tests/unit/star [run | run-a1 | run-a1-faults | run-a1-sim | run-a1-sim-faults] [BUILD=folder]

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/star
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PYTHON ?= python3

include $(ROOT)/tools/tools.mk

SOURCES := \
	$(ROOT)/rtl/star_unit.sv \
	$(ROOT)/rtl/star_divider.sv \
	$(ROOT)/rtl/clock_gate.sv \
	$(ROOT)/rtl/sram_sp.sv \
	$(ROOT)/tb/models/sg13g2_slgcp_1.v \
	$(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(CURDIR)/tb_star_unit.sv

.PHONY: run run-a1 run-a1-faults run-a1-sim run-a1-sim-faults lint clean

run: $(BUILD)/obj_dir/Vtb_star_unit $(BUILD)/vectors/plan.hex
	$(BUILD)/obj_dir/Vtb_star_unit +vectors=$(BUILD)/vectors +verilator+error+limit+50

lint:
	verilator --lint-only -Wall --top-module star_unit $(CURDIR)/lint.vlt $(ROOT)/rtl/star_unit.sv $(ROOT)/rtl/star_divider.sv \
		$(ROOT)/rtl/clock_gate.sv $(ROOT)/tb/models/sg13g2_slgcp_1.v

$(BUILD)/vectors/plan.hex: make_vectors.py $(ROOT)/model/star.py
	$(PYTHON) make_vectors.py $(BUILD)/vectors

$(BUILD)/obj_dir/Vtb_star_unit: $(SOURCES)
	@mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 2 -O2 -Wno-fatal +define+FUNCTIONAL --top-module tb_star_unit \
		-Mdir $(BUILD)/obj_dir $(SOURCES)

# Revision A1
# The top is built from a copy of rtl/, tb/ and model/ with revision A1's patches applied in order.
# The fault runs give their faulty copy of eco/revision_a1.patch as A1_PATCH.
A1_BUILD ?= $(BUILD)/a1
A1_PATCH ?= $(ROOT)/eco/revision_a1.patch
A1_PATCHES = $(A1_PATCH) $(ROOT)/eco/revision_a1_bench.patch $(ROOT)/eco/revision_a1_model.patch
A1_COPIED := $(wildcard $(ROOT)/rtl/*.sv $(ROOT)/tb/*.sv $(ROOT)/tb/models/*.v $(ROOT)/model/*.py)
A1_RTL = $(addprefix $(A1_BUILD)/src/rtl/,$(notdir $(wildcard $(ROOT)/rtl/*.sv)))
A1_SOURCES = \
	$(ROOT)/tb/models/sg13g2_slgcp_1.v \
	$(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(A1_RTL) \
	$(CURDIR)/tb_star_a1.sv

run-a1: $(A1_BUILD)/obj_dir/Vtb_star_a1 $(A1_BUILD)/vectors/plan.hex
	$(A1_BUILD)/obj_dir/Vtb_star_a1 +vectors=$(A1_BUILD)/vectors +verilator+error+limit+200

# In the simulator a run passes only when it exits cleanly and prints the bench's verdict
run-a1-sim: $(A1_BUILD)/files.f $(A1_BUILD)/vectors/plan.hex
	$(call SIMULATE,$(A1_BUILD)/files.f,tb_star_a1,1,+vectors=$(A1_BUILD)/vectors) > $(A1_BUILD)/sim.log 2>&1; \
		status=$$?; cat $(A1_BUILD)/sim.log; \
		test $$status -eq 0 && grep -q '^A1 star bench: every check passed$$' $(A1_BUILD)/sim.log

$(A1_BUILD)/src/patched: $(A1_COPIED) $(A1_PATCHES)
	rm -rf $(A1_BUILD)/src && mkdir -p $(A1_BUILD)/src
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/model $(A1_BUILD)/src/
	for patch in $(A1_PATCHES); do \
		patch -d $(A1_BUILD)/src -p1 --batch --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

$(A1_RTL): $(A1_BUILD)/src/patched

$(A1_BUILD)/vectors/plan.hex: make_vectors_a1.py $(A1_BUILD)/src/patched
	$(PYTHON) make_vectors_a1.py $(A1_BUILD)/vectors --model $(A1_BUILD)/src/model

$(A1_BUILD)/obj_dir/Vtb_star_a1: $(A1_SOURCES)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
		--top-module tb_star_a1 -Mdir $(A1_BUILD)/obj_dir $(A1_SOURCES)

$(A1_BUILD)/files.f: $(A1_SOURCES)
	printf '%s\n' $(A1_SOURCES) > $@

# Each flag fault is applied to a copy of the RTL patch, and the A1 run on it must fail
FAULTS := saturation_flag_stuck saturation_flag_stuck_high saturation_flag_bit1 saturation_flag_without_msb

define fault_runs
	for fault in $(FAULTS); do \
		folder=$(BUILD)/faults/$$fault; \
		rm -rf $$folder/eco && mkdir -p $$folder/eco && cp $(ROOT)/eco/revision_a1.patch $$folder/eco/; \
		patch -d $$folder -p1 --batch --quiet < $(ROOT)/tests/cases/own/$$fault.patch || exit 1; \
		if $(MAKE) --no-print-directory $(1) A1_BUILD=$$folder A1_PATCH=$$folder/eco/revision_a1.patch \
			> $$folder/$(1).log 2>&1; then \
			echo "$$fault: A1 checks passed, a miss"; exit 1; \
		fi; \
		if ! grep -q 'A1 star bench: [0-9]* checks failed' $$folder/$(1).log; then \
			echo "$$fault: the run stopped before its checks, see $$folder/$(1).log"; exit 1; \
		fi; \
		echo "$$fault: A1 checks failed as they must"; \
		grep '^FAIL' $$folder/$(1).log; \
	done
endef

run-a1-faults:
	@$(call fault_runs,run-a1)

run-a1-sim-faults:
	@$(call fault_runs,run-a1-sim)

clean:
	rm -rf $(BUILD)/obj_dir $(BUILD)/vectors $(BUILD)/a1 $(BUILD)/faults

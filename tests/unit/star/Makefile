# Star-unit testbench: make -C tests/unit/star [BUILD=folder]

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/star
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PYTHON ?= python3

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

.PHONY: run lint clean

run: $(BUILD)/obj_dir/Vtb_star_unit $(BUILD)/vectors/plan.hex
	$(BUILD)/obj_dir/Vtb_star_unit +vectors=$(BUILD)/vectors +verilator+error+limit+50

lint:
	verilator --lint-only -Wall --top-module star_unit $(CURDIR)/lint.vlt $(ROOT)/rtl/star_unit.sv $(ROOT)/rtl/star_divider.sv \
		$(ROOT)/rtl/clock_gate.sv $(ROOT)/tb/models/sg13g2_slgcp_1.v

$(BUILD)/vectors/plan.hex: make_vectors.py $(ROOT)/model/star.py
	$(PYTHON) make_vectors.py $(BUILD)/vectors

$(BUILD)/obj_dir/Vtb_star_unit: $(SOURCES)
	verilator --binary --timing --timescale 1ns/1ps -j 2 -O2 -Wno-fatal +define+FUNCTIONAL --top-module tb_star_unit \
		-Mdir $(BUILD)/obj_dir $(SOURCES)

clean:
	rm -rf $(BUILD)/obj_dir $(BUILD)/vectors

# Unit bench of cfg_regs, res_packer, link_if and cdc_fifo
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/control
SEED ?= 1
PYTHON ?= python3

SOURCES := \
	$(ROOT)/rtl/sync_2ff.sv \
	$(ROOT)/rtl/reset_sync.sv \
	$(ROOT)/rtl/clock_gate.sv \
	$(ROOT)/tb/models/sg13g2_slgcp_1.v \
	$(ROOT)/rtl/cdc_fifo.sv \
	$(ROOT)/rtl/link_if.sv \
	$(ROOT)/rtl/cfg_regs.sv \
	$(ROOT)/rtl/res_packer.sv \
	tb_control.sv

.PHONY: test lint clean

test: $(BUILD)/obj/Vtb_control
	$(PYTHON) gen_vectors.py $(BUILD)/vectors_$(SEED) --seed $(SEED)
	$(BUILD)/obj/Vtb_control +vectors=$(BUILD)/vectors_$(SEED) +verilator+seed+$(SEED) +verilator+rand+reset+2

$(BUILD)/obj/Vtb_control: $(SOURCES) lint.vlt
	verilator --binary --timing -j 2 -O2 --x-assign unique --x-initial unique -Wno-fatal -Wno-MULTIDRIVEN \
		--top-module tb_control -Mdir $(BUILD)/obj lint.vlt $(SOURCES)

lint:
	for top in cfg_regs res_packer link_if; do \
		verilator --lint-only -Wall --top-module $$top lint.vlt $(filter-out tb_control.sv,$(SOURCES)) || exit 1; \
	done

clean:
	rm -rf $(BUILD)/obj $(BUILD)/vectors_*

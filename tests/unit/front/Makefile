# Front-end unit bench: make run (default), make lint

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/front
PDK_ROOT ?= /opt/pdk
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PYTHON ?= python3
THREADS ?= 2

UNITS := pix_in line_buffer grad_unit grad_rows
RTL := $(addprefix $(ROOT)/rtl/,pix_in.sv row_window.sv line_buffer.sv grad_unit.sv grad_rows.sv sram_sp.sv)
MACROS := $(addprefix $(SRAM_MODELS)/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
          RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v)
BENCH := stream_monitor.sv tb_front.sv

.PHONY: run lint vectors clean

run: $(BUILD)/obj/Vtb_front $(BUILD)/vectors/events.hex
	$(BUILD)/obj/Vtb_front +data=$(BUILD)/vectors

vectors: $(BUILD)/vectors/events.hex

$(BUILD)/vectors/events.hex: gen_front.py $(ROOT)/model/front.py
	$(PYTHON) gen_front.py $(BUILD)/vectors

$(BUILD)/obj/Vtb_front: $(RTL) $(BENCH)
	verilator --binary --timing -j $(THREADS) -O3 --top-module tb_front -Mdir $(BUILD)/obj \
	  +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
	  $(MACROS) $(RTL) $(BENCH)

lint:
	for unit in $(UNITS); do \
	  verilator --lint-only -Wall --top-module $$unit $(ROOT)/rtl/$$unit.sv $(ROOT)/rtl/row_window.sv || exit 1; \
	done

clean:
	rm -rf $(BUILD)

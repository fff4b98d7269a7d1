# Edge unit bench: make run (default), make lint, make edge-runs or reset-low-sim RTL_DIR=folder BUILD=folder RUNS="..."

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/edge
RTL_DIR ?= $(ROOT)/rtl
PDK_ROOT ?= /opt/pdk
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
PYTHON ?= python3
THREADS ?= 2

include $(ROOT)/tools/tools.mk

RTL := $(addprefix $(RTL_DIR)/,edge_unit.sv edge_offset.sv edge_queue.sv edge_bank.sv clock_gate.sv sram_sp.sv)
MODELS := $(ROOT)/tb/models/sg13g2_slgcp_1.v \
          $(addprefix $(SRAM_MODELS)/,RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v \
          RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_256x48_c2_bm_bist.v)
CASES ?= limb horizon last_row same_scan diagonal noise clash
RUNS ?= $(CASES) limb_gaps reset_low

.PHONY: run edge-runs reset-low-sim lint vectors clean

run: $(BUILD)/offset/Vtb_offset edge-runs
	@$(BUILD)/offset/Vtb_offset +out=$(BUILD)/offset.txt > $(BUILD)/offset.log 2>&1 && \
	  $(PYTHON) check_offset.py $(BUILD)/offset.txt >> $(BUILD)/offset.log 2>&1 && \
	  echo "offset: pass" || { echo "offset: FAIL"; exit 1; }

# reset_low asserts the reset in the clock's low phase around a frame cut, on noise at threshold 0.
edge-runs: $(BUILD)/obj/Vtb_edge $(BUILD)/cases/.done
	@failed=""; \
	for run in $(RUNS); do \
	  tries=0; \
	  case $$run in limb_gaps) dir=limb; gaps=15;; reset_low) dir=noise; gaps=0; tries=16;; *) dir=$$run; gaps=0;; esac; \
	  $(BUILD)/obj/Vtb_edge +case=$(BUILD)/cases/$$dir +gaps=$$gaps +reset_tries=$$tries > $(BUILD)/$$run.log 2>&1; \
	  if grep -q '^tb_edge: [0-9]* passed, 0 failed' $(BUILD)/$$run.log && ! grep -q '%Error\|Assertion failed' $(BUILD)/$$run.log; \
	  then echo "$$run: pass"; else echo "$$run: FAIL"; failed="$$failed $$run"; fi; \
	done; test -z "$$failed"

# The reset run in the simulator as well
reset-low-sim: $(BUILD)/files.f $(BUILD)/cases/.done
	@$(call SIMULATE,$(BUILD)/files.f,tb_edge,1,+case=$(BUILD)/cases/noise +gaps=0 +reset_tries=16) \
	  > $(BUILD)/reset_low_sim.log 2>&1; status=$$?; \
	if test $$status -eq 0 && grep -q '^tb_edge: [0-9]* passed, 0 failed' $(BUILD)/reset_low_sim.log \
	  && ! grep -q 'ERROR\|Assertion failed' $(BUILD)/reset_low_sim.log; \
	then echo "reset_low in the simulator: pass"; else echo "reset_low in the simulator: FAIL"; exit 1; fi

$(BUILD)/files.f: $(MODELS) $(RTL) tb_edge.sv
	@mkdir -p $(BUILD)
	printf '%s\n' $(MODELS) $(RTL) $(CURDIR)/tb_edge.sv > $@

vectors: $(BUILD)/cases/.done

$(BUILD)/cases/.done: gen_edge.py $(ROOT)/model/edge.py
	$(PYTHON) gen_edge.py $(BUILD)/cases $(CASES)
	touch $@

$(BUILD)/obj/Vtb_edge: $(RTL) tb_edge.sv
	@mkdir -p $(BUILD)
	verilator --binary --timing --assert -j $(THREADS) -O3 --top-module tb_edge -Mdir $(BUILD)/obj \
	  +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  $(MODELS) $(RTL) tb_edge.sv

$(BUILD)/offset/Vtb_offset: $(ROOT)/rtl/edge_offset.sv tb_offset.sv
	@mkdir -p $(BUILD)
	verilator --binary --timing -j $(THREADS) -O3 --top-module tb_offset -Mdir $(BUILD)/offset \
	  -Wno-fatal -Wno-lint -Wno-style $^

lint:
	verilator --lint-only -Wall lint.vlt --top-module edge_unit $(addprefix $(ROOT)/rtl/,edge_unit.sv edge_offset.sv \
	  edge_queue.sv clock_gate.sv) $(ROOT)/tb/models/sg13g2_slgcp_1.v
	verilator --lint-only -Wall lint.vlt --top-module edge_bank $(addprefix $(ROOT)/rtl/,edge_bank.sv clock_gate.sv) \
	  $(ROOT)/tb/models/sg13g2_slgcp_1.v

clean:
	rm -rf $(BUILD)

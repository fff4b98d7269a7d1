# Fit-engine unit bench: make -C tests/unit/fit_engine [run] [COUNTS="2 3 4 5 6"] [BUILD=folder], make lint

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/fit/unit
PYTHON ?= python3
THREADS ?= 2
COUNTS ?= 2 3 4 5 6

RTL := $(ROOT)/rtl/clock_gate.sv $(wildcard $(ROOT)/rtl/fit_*.sv)
MODELS := $(ROOT)/tb/models/sg13g2_slgcp_1.v

.PHONY: run lint vectors clean

run: vectors $(foreach n,$(COUNTS),$(BUILD)/obj_$(n)/Vtb_fit_engine)
	@failed=""; \
	for n in $(COUNTS); do \
	  $(BUILD)/obj_$$n/Vtb_fit_engine +cases=$(BUILD)/cases > $(BUILD)/run_$$n.log 2>&1; \
	  grep '^CASE\|^MISMATCH' $(BUILD)/run_$$n.log; \
	  if grep -q "^MULTIPLIERS $$n: PASS" $(BUILD)/run_$$n.log; \
	  then echo "multipliers $$n: pass"; else echo "multipliers $$n: FAIL"; failed="$$failed $$n"; fi; \
	done; test -z "$$failed"

vectors: $(BUILD)/cases/cases.txt

$(BUILD)/cases/cases.txt: make_vectors.py $(ROOT)/model/fit.py $(ROOT)/model/check_fit.py
	$(PYTHON) make_vectors.py $(BUILD)/cases

$(BUILD)/obj_%/Vtb_fit_engine: $(RTL) $(MODELS) tb_fit_engine.sv
	@verilator --binary --timing -j $(THREADS) --top-module tb_fit_engine -GMULTIPLIERS=$* -Mdir $(BUILD)/obj_$* \
	  -Wno-fatal -Wno-lint -Wno-style $(MODELS) $(RTL) tb_fit_engine.sv > $(BUILD)/build_$*.log 2>&1 || \
	  { echo "build failed, see $(BUILD)/build_$*.log"; exit 1; }

lint:
	@for n in $(COUNTS); do \
	  verilator --lint-only --quiet -Wall -GMULTIPLIERS=$$n --top-module fit_engine $(CURDIR)/lint.vlt $(RTL) $(MODELS) || exit 1; \
	done; echo "lint: clean for $(COUNTS) multipliers"

clean:
	rm -rf $(BUILD)

# Revision B's fit-engine unit bench: make -C tests/unit/fit_engine_revb [run] [COUNTS="2 3 4 5 6"] [BUILD=folder]
# The RTL is revision A's with the RTL patches of eco/ applied, in BUILD/src/rtl, unless RTL_DIR names another copy.

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/fit/unit_revb
PYTHON ?= python3
THREADS ?= 2
COUNTS ?= 2 3 4 5 6
PATCHES := $(ROOT)/eco/revision_a1.patch $(ROOT)/eco/revision_b.patch

ifeq ($(RTL_DIR),)
RTL_DIR := $(BUILD)/src/rtl
SOURCES := $(BUILD)/src/applied
else
SOURCES :=
endif

FIT_FILES := $(sort $(notdir $(wildcard $(ROOT)/rtl/fit_*.sv)) fit_weight.sv fit_inverse_square_seed.sv)
RTL := $(RTL_DIR)/clock_gate.sv $(addprefix $(RTL_DIR)/,$(FIT_FILES))
MODELS := $(ROOT)/tb/models/sg13g2_slgcp_1.v

.PHONY: run lint vectors sources clean

run: vectors $(foreach n,$(COUNTS),$(BUILD)/obj_$(n)/Vtb_fit_engine)
	@failed=""; \
	for n in $(COUNTS); do \
	  $(BUILD)/obj_$$n/Vtb_fit_engine +cases=$(BUILD)/cases > $(BUILD)/run_$$n.log 2>&1; \
	  grep '^CASE\|^MISMATCH' $(BUILD)/run_$$n.log; \
	  if grep -q "^MULTIPLIERS $$n: PASS" $(BUILD)/run_$$n.log; \
	  then echo "multipliers $$n: pass"; else echo "multipliers $$n: FAIL"; failed="$$failed $$n"; fi; \
	done; test -z "$$failed"

sources: $(SOURCES)

# A copy of revision A's RTL with revision A1's patch and revision B's applied in turn
$(BUILD)/src/applied: $(PATCHES) $(wildcard $(ROOT)/rtl/*.sv)
	rm -rf $(BUILD)/src
	mkdir -p $(BUILD)/src
	cp -r $(ROOT)/rtl $(BUILD)/src/rtl
	cd $(BUILD)/src && for patch in $(PATCHES); do patch -p1 --batch < $$patch || exit 1; done
	touch $@

ifneq ($(SOURCES),)
$(RTL_DIR)/%.sv: $(SOURCES)
	@test -f $@
endif

vectors: $(BUILD)/cases/cases.txt

$(BUILD)/cases/cases.txt: make_vectors.py ../fit_engine/make_vectors.py $(ROOT)/model/fit.py $(ROOT)/model/check_fit.py
	$(PYTHON) make_vectors.py $(BUILD)/cases

$(BUILD)/obj_%/Vtb_fit_engine: $(SOURCES) $(RTL) $(MODELS) tb_fit_engine.sv
	@verilator --binary --timing -j $(THREADS) --top-module tb_fit_engine -GMULTIPLIERS=$* -Mdir $(BUILD)/obj_$* \
	  -Wno-fatal -Wno-lint -Wno-style $(MODELS) $(RTL) tb_fit_engine.sv > $(BUILD)/build_$*.log 2>&1 || \
	  { echo "build failed, see $(BUILD)/build_$*.log"; exit 1; }

lint: $(SOURCES)
	@for n in $(COUNTS); do \
	  verilator --lint-only --quiet -Wall -GMULTIPLIERS=$$n --top-module fit_engine $(CURDIR)/lint.vlt $(RTL) $(MODELS) || exit 1; \
	done; echo "lint: clean for $(COUNTS) multipliers"

clean:
	rm -rf $(BUILD)

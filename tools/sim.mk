# Top-level testbench in Verilator and in Poppy

SIM_BUILD ?= build/tb
SIM_THREADS ?= 4
SIM_SEED ?= 1

SIM_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_SRAM_MODELS := $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(SIM_SRAM_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                   $(SIM_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                   $(SIM_SRAM_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v
SIM_CELL_MODELS ?= $(wildcard tb/models/*.v)
SIM_RTL := $(wildcard rtl/*.sv)
SIM_TB := tb/arundo_scene.sv tb/port_checks.sv tb/arundo_tb.sv
SIM_FILES := $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS) $(SIM_RTL) $(SIM_TB)

# Runs and their plusargs; the reset runs start the design from a random state
BENCH_RUNS := workload sectors limb2048 horizon stars_lit texture config framing backpressure \
              reset_core reset_link reset_both
BENCH_ARGS_workload := +test=workload +seed=1
BENCH_ARGS_sectors := +test=sectors +seed=2
BENCH_ARGS_limb2048 := +test=limb2048 +seed=3
BENCH_ARGS_horizon := +test=horizon +seed=4
BENCH_ARGS_stars_lit := +test=stars_lit +seed=5
BENCH_ARGS_texture := +test=texture +seed=6
BENCH_ARGS_config := +test=config +seed=7
BENCH_ARGS_framing := +test=framing +seed=8
BENCH_ARGS_backpressure := +test=backpressure +seed=9
BENCH_ARGS_reset_core := +test=reset_core +seed=10 +verilator+rand+reset+2 +verilator+seed+10
BENCH_ARGS_reset_link := +test=reset_link +seed=11 +verilator+rand+reset+2 +verilator+seed+11
BENCH_ARGS_reset_both := +test=reset_both +seed=12 +verilator+rand+reset+2 +verilator+seed+12
BENCH_RANDOM_START := reset_core reset_link reset_both
BENCH_PERIOD := +period_ns=8.333

SIM_VERILATOR_DIR := $(SIM_BUILD)/verilator
SIM_VERILATOR_BIN := $(SIM_VERILATOR_DIR)/Varundo_tb
SIM_LOGS := $(SIM_BUILD)/logs

# Verilator cannot write its build folder unless the folder above it exists
$(SIM_VERILATOR_BIN): $(SIM_FILES)
	@mkdir -p $(SIM_VERILATOR_DIR)
	verilator --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -DFUNCTIONAL --top-module arundo_tb -Mdir $(SIM_VERILATOR_DIR) -o Varundo_tb $(SIM_FILES)

$(SIM_BUILD)/files.f: $(SIM_FILES)
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(SIM_FILES) > $@

# A run passes when it exits cleanly and its log ends in BENCH PASS with no failure before it; each verdict is
# printed with the run's wall time
define bench_run
	start=$$(date +%s%N); \
	$(2) > $(3) 2>&1; status=$$?; \
	if test $$status -eq 0 && tail -n 8 $(3) | grep -q '^BENCH PASS$$' \
	  && ! grep -q 'BENCH FAIL\|%Error\|%Fatal\|Assertion failed' $(3); \
	then verdict=pass; else verdict=FAIL; failed="$$failed $(1)"; fi; \
	awk -v name=$(1) -v verdict=$$verdict -v ns=$$(( $$(date +%s%N) - start )) \
	  'BEGIN { printf "%-14s %-5s %7.2f s\n", name, verdict, ns / 1e9 }';
endef

SIM_POPPY = poppy sim -f $(SIM_BUILD)/files.f -DFUNCTIONAL --timescale 1ns/1ps --top arundo_tb \
            --threads $(SIM_THREADS) --seed $(SIM_SEED) \
            $(if $(filter $(1),$(BENCH_RANDOM_START)),--two-state=random:$(SIM_SEED) --two-state-module arundo)

.PHONY: bench-verilator bench-sim

bench-verilator: $(SIM_VERILATOR_BIN)
	@mkdir -p $(SIM_LOGS); failed=""; \
	$(foreach r,$(BENCH_RUNS),$(call bench_run,$(r),$(SIM_VERILATOR_BIN) $(BENCH_ARGS_$(r)) $(BENCH_PERIOD),$(SIM_LOGS)/$(r).verilator.log)) \
	test -z "$$failed"

bench-sim: $(SIM_BUILD)/files.f
	@mkdir -p $(SIM_LOGS); failed=""; \
	$(foreach r,$(BENCH_RUNS),$(call bench_run,$(r),$(call SIM_POPPY,$(r)) $(BENCH_ARGS_$(r)) $(BENCH_PERIOD),$(SIM_LOGS)/$(r).poppy.log)) \
	test -z "$$failed"

bench-verilator-%: $(SIM_VERILATOR_BIN)
	@mkdir -p $(SIM_LOGS); failed=""; \
	$(call bench_run,$*,$(SIM_VERILATOR_BIN) $(BENCH_ARGS_$*) $(BENCH_PERIOD),$(SIM_LOGS)/$*.verilator.log) \
	test -z "$$failed"

bench-sim-%: $(SIM_BUILD)/files.f
	@mkdir -p $(SIM_LOGS); failed=""; \
	$(call bench_run,$*,$(call SIM_POPPY,$*) $(BENCH_ARGS_$*) $(BENCH_PERIOD),$(SIM_LOGS)/$*.poppy.log) \
	test -z "$$failed"

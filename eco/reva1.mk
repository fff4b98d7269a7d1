# Revision A1
# Its sources are copies of rtl/, tb/ and model/ with revision A1's patches applied, and design_reva1.json
# names them. Revision B's copy takes the same patches ahead of its own.
REVA1_SOURCES := build/reva1/src
REVA1_PATCHES := $(sort $(wildcard eco/revision_a1*.patch))
REVA1_SIGNOFF_CONFIG := signoff/arundo_reva1.toml
REVA1_CASES := saturation

.PHONY: reva1-design reva1-sources reva1-cases reva1-model reva1-bench reva1-faults revb-faults

reva1-design:
	python3 eco/design_reva1.py

# As revision B's, the copy is made aside and synchronized by content.
reva1-sources:
	python3 eco/design_reva1.py --check
	rm -rf $(REVA1_SOURCES).new && mkdir -p $(REVA1_SOURCES).new
	cp -r rtl tb model $(REVA1_SOURCES).new/
	@for patch in $(REVA1_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(REVA1_SOURCES).new -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rsync -r --checksum --delete $(REVA1_SOURCES).new/ $(REVA1_SOURCES)/
	rm -rf $(REVA1_SOURCES).new

# Case files of both revisions, each from its own patched model
reva1-cases: reva1-sources revb-sources
	python3 eco/gen_cases_reva1.py --revision a1
	python3 eco/gen_cases_reva1.py --revision b

# Every committed case through the patched models: the flag changes no case but the saturation ones.
reva1-model: reva1-sources revb-sources
	cd $(REVA1_SOURCES)/model && python3 arundo_model.py --directory $(CURDIR)/tests/cases \
		$(REVA1_CASES) workload sectors limb2048 horizon stars_lit texture config
	cd $(REVB_SOURCES)/model && python3 arundo_model.py --revision-b --directory $(CURDIR)/tests/cases \
		revb_saturation revb_workload revb_outliers revb_bounds revb_config

# Sign-off's design and bench checks on the patched copy
reva1-bench: reva1-sources
	signoff run $(REVA1_SIGNOFF_CONFIG) --only lock,design,bench -j $(BENCH_JOBS) --out build/signoff/reva1_bench

# Every run of revision A and the two saturation runs on revision A1, in the simulator and in Verilator
REVA1_SIM := $(MAKE) SIM_BUILD=build/reva1/tb SIM_RTL="$(addprefix $(REVA1_SOURCES)/,$(SIM_RTL))" \
	SIM_TB="$(addprefix $(REVA1_SOURCES)/,$(SIM_TB))" BENCH_RUNS="$(BENCH_RUNS) saturation saturation_fit" \
	BENCH_ARGS_saturation="+test=saturation +seed=15" BENCH_ARGS_saturation_fit="+test=saturation_fit +seed=16"

.PHONY: reva1-bench-sim reva1-bench-verilator

reva1-bench-sim: reva1-sources
	$(REVA1_SIM) bench-sim

reva1-bench-verilator: reva1-sources
	$(REVA1_SIM) bench-verilator

# The planted flag faults must fail the saturation run
reva1-faults: reva1-sources
	signoff run $(REVA1_SIGNOFF_CONFIG) --only faults -j $(BENCH_JOBS) --out build/signoff/reva1_faults

revb-faults: revb-sources
	signoff run $(REVB_SIGNOFF_CONFIG) --only faults -j $(BENCH_JOBS) --out build/signoff/revb_faults

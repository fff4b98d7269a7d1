# Arundo-RNP build
# Stages run again only when the content of their inputs changes: each stage depends on a stamp file
# that holds the checksums of its inputs and is rewritten only when they differ.

include flow/config.mk
include tools/tools.mk
include tools/sim.mk

ifeq ($(REVISION),b)
FLOW := $(REVB_BUILD)/flow
BACKEND := $(REVB_BUILD)/backend
HANDOFF := $(REVB_BUILD)/handoff
SIGNOFF_CONFIG := signoff/arundo_revb.toml
OWN_UTILIZATION := 0.56
OWN_BUILD := $(REVB_BUILD)/own
else ifeq ($(REVISION),b140)
FLOW := $(REVB140_BUILD)/flow
BACKEND := $(REVB140_BUILD)/backend
HANDOFF := $(REVB140_BUILD)/handoff
SIGNOFF_CONFIG := signoff/arundo_revb_140.toml
OWN_UTILIZATION := 0.56
OWN_BUILD := $(REVB140_BUILD)/own
else ifeq ($(REVISION),a1)
FLOW := $(REVA1_BUILD)/flow
BACKEND := $(REVA1_BUILD)/backend
HANDOFF := $(REVA1_BUILD)/handoff
SIGNOFF_CONFIG := signoff/arundo_reva1.toml
OWN_BUILD := $(REVA1_BUILD)/own
OWN_FLOORPLAN := build/flow/floorplan.def
OWN_CHAINS := build/flow/scan_chains.txt
SCAN_CHAINS := build/flow/scan_chains.txt
else
FLOW := build/flow
SIGNOFF_CONFIG := signoff/arundo.toml
endif
EQUIV_DIR := $(FLOW)/equiv
PICTURE := runs/arundo_placed.png

.DELETE_ON_ERROR:

.PHONY: bench ci synth floorplan place check-flow check-constraints check-layout check-layout-fails equiv \
	early picture clean-flow FORCE

synth: $(FLOW)/synth/arundo.v
floorplan: $(FLOW)/floorplan.def
place: $(FLOW)/placed.def

# Stamps
# $(1): settings that count beside the files
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# Synthesis
ifeq ($(strip $(RTL_FILES)),)
$(error $(DESIGN) names no RTL files)
endif

$(FLOW)/synth.inputs: $(DESIGN) $(RTL_FILES) $(FLOW_SDC) $(SDC_PARTS) tools/synth.tcl FORCE
	$(call stamp,$(RTL_FILES))

$(FLOW)/synth/arundo.v: $(FLOW)/synth.inputs
	@mkdir -p $(@D)
	$(call SYNTHESIZE,$(@D),$(FLOW_SDC),$(RTL_FILES)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -v '^#' $(@D)/results.txt | head -3

# Floorplan and placement run with a fixed thread count, as the stages after them do, so that their results
# repeat exactly whatever THREADS the call gives.
PLACE_THREADS := 8
$(FLOW)/floorplan.def $(FLOW)/placed.def: private THREADS := $(PLACE_THREADS)

# Floorplan, scan flops, pins and power grid
$(FLOW)/floorplan.inputs: $(FLOW)/synth/arundo.v $(FLOW_SDC) $(SDC_PARTS) $(COMMON_SCRIPTS) $(FLOORPLAN_SCRIPTS) \
	$(FLOORPLAN_START) FORCE
	$(call stamp)

$(FLOW)/floorplan.def: $(FLOW)/floorplan.inputs
	FLOW_DIR=$(FLOW) NETLIST=$(FLOW)/synth/arundo.v SDC_FILE=$(FLOW_SDC) $(if $(FLOORPLAN_START),START_DB=$(FLOORPLAN_START)) \
		$(LAYOUT) $(FLOORPLAN_SCRIPT) > $(FLOW)/floorplan.log 2>&1 || { tail -20 $(FLOW)/floorplan.log; exit 1; }
	@grep '^floorplan:\|^scan:' $(FLOW)/floorplan.log

# Global placement, scan chains, repair and legalization
$(FLOW)/place.inputs: $(FLOW)/floorplan.def $(FLOW_SDC) $(SDC_PARTS) $(COMMON_SCRIPTS) $(PLACE_SCRIPTS) FORCE
	$(call stamp)

$(FLOW)/placed.def: $(FLOW)/place.inputs
	FLOW_DIR=$(FLOW) SDC_FILE=$(FLOW_SDC) STAGE_SCRIPT=flow/place.tcl \
		$(LAYOUT) $(PLACE_STAGE) > $(FLOW)/place.log 2>&1 || { tail -20 $(FLOW)/place.log; exit 1; }
	@grep '^region\|^fit cap\|^scan\|^ties:\|^read data:\|^worst slack\|^tns' $(FLOW)/place.log

# Checks of the placed layout
# Constraints of every mode, supplies and legality, then the floorplan and scan targets.
define check_mode
	FLOW_DIR=$(FLOW) MODE_SDC=$(SDC_$(1)) $(LAYOUT) flow/check_placed.tcl > $(FLOW)/check_$(1).log 2>&1 \
		|| { tail -30 $(FLOW)/check_$(1).log; exit 1; }
	@grep '^placed layout' $(FLOW)/check_$(1).log

endef

check-constraints: $(FLOW)/placed.def
	@rm -f $(FLOW)/untimed_*.txt $(FLOW)/unclocked_*.txt
	$(foreach mode,$(MODES),$(call check_mode,$(mode)))
	@for kind in untimed unclocked; do \
		left=$$(cat $(FLOW)/$${kind}_*.txt | sort | uniq -c | awk '$$1 == $(words $(MODES)) {print $$2}'); \
		if [ -n "$$left" ]; then echo "$$kind in every mode:"; echo "$$left" | head -20; exit 1; fi; \
	done
	@echo "constraints: every endpoint and register is timed in some mode"

check-layout: $(FLOW)/placed.def
	python3 flow/check_layout.py --settings flow/settings.tcl --def $(FLOW)/placed.def \
		--floorplan $(FLOW)/floorplan.def --chains $(FLOW)/scan_chains.txt --spares $(FLOW)/spare_cells.txt

# The same check on a small layout that breaks each rule must fail, and a layout whose spares are too few,
# too far apart and changed must fail each spare rule.
check-layout-fails:
	@if python3 flow/check_layout.py --settings flow/settings.tcl --def tests/cases/flow/bad_placed.def \
		--floorplan tests/cases/flow/bad_placed.def --chains tests/cases/flow/bad_scan_chains.txt \
		--spares tests/cases/flow/bad_spares.txt; then \
		echo "check_layout.py passed a layout that breaks its rules"; exit 1; \
	else echo "check_layout.py failed on the bad layout, as it must"; fi
	@python3 flow/check_layout.py --settings flow/settings.tcl --def tests/cases/flow/bad_spares.def \
		--floorplan - --chains - --spares tests/cases/flow/bad_spares.txt --only-spares > $(FLOW)/bad_spares.log; \
	status=$$?; cat $(FLOW)/bad_spares.log; \
	if test $$status -eq 1 && test $$(grep -c '^FAIL spare\(s\)\? \(count\|lattice\|unchanged\):' $(FLOW)/bad_spares.log) -eq 3; then \
		echo "check_layout.py failed each spare rule on the bad spares, as it must"; \
	else echo "check_layout.py did not fail every spare rule on the bad spares"; exit 1; fi

# Equivalence of a layout's netlist with the RTL
# $(1): folder of the check, $(2): layout database
define equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(call EQUIV_REFERENCE,$(1),$(RTL_FILES)) > $(1)/reference.log 2>&1
	EQUIV_DB=$(2) EQUIV_DIR=$(1) $(EQUIV_NETLIST) > $(1)/netlist.log 2>&1
	cp -r $(FLOW)/synth/stages $(1)/in/stages
	cp $(SLOW_CELLS) $(SLOW_MACROS) $(1)/in/
	echo "$$EQUIV_JOB" > $(1)/job.yaml
	( $(call EQUIV_CHECK,$(1)) ) > $(1)/equiv.log 2>&1 || { tail -30 $(1)/equiv.log; exit 1; }
	@tail -3 $(1)/equiv.log
endef

$(EQUIV_DIR)/report.json: $(FLOW)/placed.def $(FLOW)/synth.inputs
	$(call equivalence,$(EQUIV_DIR),$(FLOW)/placed.odb)

equiv: $(EQUIV_DIR)/report.json

# Sign-off's early checks of constraints and taps on the placed layout
early: $(FLOW)/placed.def
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --early $(FLOW)/placed.def

# The same on the synthesized netlist, for a level that continuous integration does not place
early-synth: $(FLOW)/synth/arundo.v
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --early $(FLOW)/synth/arundo.v

# Picture of the placed layout
# Cells show only at 2 um a pixel or finer, so the picture is drawn at that and then scaled down.
picture: $(FLOW)/placed.def
	@mkdir -p $(dir $(PICTURE))
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW)/placed.def IMAGE_FILE=$(FLOW)/placed_full.png IMAGE_RESOLUTION=2.0 \
		openroad -exit -no_splash -threads $(THREADS) flow/image.tcl > $(FLOW)/picture.log 2>&1
	convert $(FLOW)/placed_full.png -resize 800x -colors 64 $(PICTURE)

# The flow's part of continuous integration: through global placement, then its checks
check-flow: place check-constraints check-layout check-layout-fails equiv early

include flow/backend.mk
include flow/handoff.mk
include signoff/own_checks.mk

# Revision B
# Its sources are copies of rtl/, tb/ and model/ with every patch in eco/ applied, revision A1's first, and
# design_revb.json names them.
# Its stages run this Makefile again with REVISION=b, into build/revb, after revision A's final database.
REVB_SOURCES := $(REVB_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
REVB_MAKE := $(MAKE) REVISION=b
REVB_SIGNOFF_CONFIG := signoff/arundo_revb.toml
REVB_STAGES := synth floorplan place check-flow equiv cts global-route route finish gds handoff-views update-views

.PHONY: revb-design revb-sources revb-bench revb-own-checks $(addprefix revb-,$(REVB_STAGES))

revb-design:
	python3 eco/design_revb.py

# The patched copy is made aside and synchronized by content, so that files the patches leave alone
# keep their times.
revb-sources:
	python3 eco/design_revb.py --check
	rm -rf $(REVB_SOURCES).new && mkdir -p $(REVB_SOURCES).new
	cp -r rtl tb model $(REVB_SOURCES).new/
	@for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(REVB_SOURCES).new -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rsync -r --checksum --delete $(REVB_SOURCES).new/ $(REVB_SOURCES)/
	rm -rf $(REVB_SOURCES).new

$(addprefix revb-,$(REVB_STAGES)): revb-%: revb-sources $(BACKEND)/final.def
	$(REVB_MAKE) $*

# Reports read revision B's layout as it stands and build nothing before it.
REVB_REPORTS := clock-report mode-timing scan-enable-timing slack-table

.PHONY: $(addprefix revb-,$(REVB_REPORTS))

$(addprefix revb-,$(REVB_REPORTS)): revb-%:
	$(REVB_MAKE) $*

# Power by unit and register group from sign-off's power runs, given as LABEL=FOLDER words. The netlist
# defaults to the first run's own copy in its layout folder.
RUNS ?= whole=build/signoff/record_arundo_revb frame=build/signoff/window_arundo_revb_frame \
	fit=build/signoff/window_arundo_revb_fit
NETLIST ?=

.PHONY: power-table

power-table:
	python3 flow/power_table.py $(addprefix --run ,$(RUNS)) $(if $(NETLIST),--netlist $(NETLIST))

# Revision A1
# Its sources are copies of rtl/ and tb/ with revision A1's patches applied, and design_reva1.json names
# them. Its layout is a stage on revision A's final database, into build/reva1, and it keeps revision A's
# floorplan, placement and scan chains.
REVA1_MAKE := $(MAKE) REVISION=a1
REVA1_SIGNOFF_CONFIG := signoff/arundo_reva1.toml
REVA1_STAGES := synth eco finish gds handoff-views update-views equiv-final

.PHONY: $(addprefix reva1-,$(REVA1_STAGES)) reva1-own-checks

$(addprefix reva1-,$(REVA1_STAGES)): reva1-%: reva1-sources $(BACKEND)/final.def
	$(REVA1_MAKE) $*

reva1-own-checks: reva1-sources
	$(REVA1_MAKE) -k own-checks own-eco-checks own-base-layers

# Sign-off's early checks on revision A1's synthesized netlist, as for revision B and the grade
.PHONY: reva1-early-synth

reva1-early-synth: reva1-sources
	$(REVA1_MAKE) early-synth

ifeq ($(REVISION),a)
views: revb-handoff-views reva1-handoff-views revb140-handoff-views
endif

# Sign-off's design and bench checks on the patched copy
revb-bench: revb-sources
	signoff run $(REVB_SIGNOFF_CONFIG) --only lock,design,bench -j $(BENCH_JOBS) --out build/signoff/revb_bench

revb-own-checks: revb-sources
	$(REVB_MAKE) -k own-checks own-eco-checks own-outputs

# Sign-off's early checks on the synthesized netlist, which continuous integration runs without a layout
.PHONY: revb-early-synth

revb-early-synth: revb-sources
	$(REVB_MAKE) early-synth

# Outputs on every cycle as revision B's released RTL, on its RTL and final netlist, and on a bad copy
.PHONY: revb-outputs revb-outputs-fail revb-held-fail

revb-outputs: revb-sources
	$(REVB_MAKE) -k own-outputs

revb-held-fail: revb-sources
	$(REVB_MAKE) own-held-fail

revb-outputs-fail: revb-sources
	$(REVB_MAKE) own-outputs-fail

# Core resets in the clock's low phase with candidates in the offset dividers, on the edge unit's bench
# The run must pass on revision B's and the grade's edge unit, in Verilator and in the simulator, and fail on a
# copy of revision B's whose held-value checks lack the reset disable.
EDGE_BENCH := $(MAKE) --no-print-directory -C tests/unit/edge CASES=noise RUNS=reset_low
EDGE_RESET_BAD := $(REVB_BUILD)/edge_bad

.PHONY: revb-reset-low revb140-reset-low revb-reset-low-fail

revb-reset-low: revb-sources
	$(EDGE_BENCH) RTL_DIR=$(CURDIR)/$(REVB_SOURCES)/rtl BUILD=$(CURDIR)/$(REVB_BUILD)/edge edge-runs reset-low-sim

revb140-reset-low: revb140-sources
	$(EDGE_BENCH) RTL_DIR=$(CURDIR)/$(REVB140_SOURCES)/rtl BUILD=$(CURDIR)/$(REVB140_BUILD)/edge edge-runs reset-low-sim

revb-reset-low-fail: revb-sources
	rm -rf $(EDGE_RESET_BAD) && mkdir -p $(EDGE_RESET_BAD)
	cp -r $(REVB_SOURCES)/rtl $(EDGE_RESET_BAD)/
	patch -s -d $(EDGE_RESET_BAD) -p1 < tests/cases/own/held_checks_without_reset.patch
	@if $(EDGE_BENCH) RTL_DIR=$(CURDIR)/$(EDGE_RESET_BAD)/rtl BUILD=$(CURDIR)/$(EDGE_RESET_BAD) edge-runs \
		> $(EDGE_RESET_BAD)/bench.log 2>&1; then \
		echo "reset_low passed on the checks without their reset disable"; exit 1; fi
	@if grep -q 'Assertion failed in tb_edge.u_edge_unit.u_\(even\|odd\)_offset.*held_' $(EDGE_RESET_BAD)/reset_low.log; then \
		echo "reset_low failed on a held-value check without its reset disable, as it must"; \
	else echo "reset_low failed for another reason, see $(EDGE_RESET_BAD)/reset_low.log"; exit 1; fi

include eco/reva1.mk

# Revision B at 140 MHz
# Its copy takes the patches of eco/revb_140 after every patch of revision B, and design_revb_140.json
# names it. Its stages run this Makefile again with REVISION=b140, into build/revb140.
REVB140_SOURCES := $(REVB140_BUILD)/src
REVB140_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/revb_140/*.patch))
REVB140_MAKE := $(MAKE) REVISION=b140
REVB140_SIGNOFF_CONFIG := signoff/arundo_revb_140.toml

.PHONY: revb140-design revb140-sources revb140-bench revb140-early-synth revb140-own-checks $(addprefix revb140-,$(REVB_STAGES)) \
	$(addprefix revb140-,$(REVB_REPORTS))

revb140-design:
	python3 eco/design_revb.py --grade 140

revb140-sources:
	python3 eco/design_revb.py --grade 140 --check
	rm -rf $(REVB140_SOURCES).new && mkdir -p $(REVB140_SOURCES).new
	cp -r rtl tb model $(REVB140_SOURCES).new/
	@for patch in $(REVB140_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(REVB140_SOURCES).new -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rsync -r --checksum --delete $(REVB140_SOURCES).new/ $(REVB140_SOURCES)/
	rm -rf $(REVB140_SOURCES).new

$(addprefix revb140-,$(REVB_STAGES)): revb140-%: revb140-sources $(BACKEND)/final.def
	$(REVB140_MAKE) $*

$(addprefix revb140-,$(REVB_REPORTS)): revb140-%:
	$(REVB140_MAKE) $*

# Revision B's released layout timed at the grade's period
# Sign-off's timing group runs on revision B's layout twice, under revision B's constraints and under the
# grade's with every reset bound at one core period, and the failing endpoints are counted by class.
REVB140_COUNT := $(REVB140_BUILD)/count

.PHONY: revb140-count

revb140-count: revb140-sources revb-finish
	rm -rf $(REVB140_COUNT) && mkdir -p $(REVB140_COUNT)/constraints
	for mode in func shift capture; do \
		sed 's/^set reset_bound 30.0$$/set reset_bound $$functional_core_period/' constraints/arundo_revb_140_$$mode.sdc \
			> $(REVB140_COUNT)/constraints/arundo_revb_140_$$mode.sdc; \
		grep -q '^set reset_bound $$functional_core_period$$' $(REVB140_COUNT)/constraints/arundo_revb_140_$$mode.sdc || exit 1; \
	done
	signoff run $(REVB_SIGNOFF_CONFIG) --only timing -j $(BENCH_JOBS) --out build/signoff/count_120 > $(REVB140_COUNT)/timing_120.log
	signoff run $(REVB140_SIGNOFF_CONFIG) --only timing -j $(BENCH_JOBS) -D src=$(REVB_SOURCES) -D flow=$(REVB_BUILD)/flow \
		-D layout=$(REVB_BUILD)/backend -D handoff=$(REVB_BUILD)/handoff -D constraints=$(REVB140_COUNT)/constraints \
		--out build/signoff/count_140 > $(REVB140_COUNT)/timing_140.log || true
	python3 flow/period_count.py --timing build/signoff/count_140/timing --reference build/signoff/count_120/timing \
		--step 1.191 > $(REVB140_COUNT)/count.txt
	cat $(REVB140_COUNT)/count.txt

revb140-bench: revb140-sources
	signoff run $(REVB140_SIGNOFF_CONFIG) --only lock,design,bench -j $(BENCH_JOBS) --out build/signoff/revb140_bench

revb140-early-synth: revb140-sources
	$(REVB140_MAKE) early-synth

revb140-own-checks: revb140-sources
	$(REVB140_MAKE) -k own-checks own-eco-checks own-slot-copies

# Copies of the slot register against slot_hot on the grade's RTL, and on a copy with one bit stuck
.PHONY: revb140-slot-copies revb140-slot-copies-fail

revb140-slot-copies: revb140-sources
	$(REVB140_MAKE) -k own-slot-copies

revb140-slot-copies-fail: revb140-sources
	$(REVB140_MAKE) own-slot-copies-fail

# Sign-off's checks of the design files and the testbench, mutants, and coverage from RTL freeze on
SIGNOFF_FUNCTION := lock,design,bench,mutants,coverage

# Mutants repeat the bench's runs many times, so they get more cores than a layout stage.
BENCH_JOBS := 8

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION) -j $(BENCH_JOBS) --out build/signoff/bench

# The whole sign-off of both revisions: each layout to GDS and its hand-off views, the command's every check
# and the project's own, revision A first. A release run applies the release bars, where only the design
# file's bench counts for mutants and coverage.
# The project's checks run even when the command fails, and any failure fails the target.
SIGNOFF_JOBS := 10
SIGNOFF_FLAGS := --release

# Density runs
# A level's density configuration is its release configuration's body with the kit's density deck. It runs
# without --release, so that TM2.c, the chip's rule, stands open (SIGNOFF OPEN, exit 0), and any other
# broken rule fails it.
# $(1): the level's release configuration
DENSITY_FLAGS :=
density_run = signoff run $(1:.toml=_density.toml) $(DENSITY_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/$(notdir $(1:.toml=_density))

# Each revision is judged even when one before it fails, and any failure fails the target.
.PHONY: signoff signoff-reva signoff-reva1 signoff-revb signoff-revb140
signoff:
	status=0; for revision in reva reva1 revb revb140; do $(MAKE) signoff-$$revision || status=1; done; \
		$(MAKE) release-hashes || status=1; exit $$status

# Revisions A and A1 as released in 1.2, from the content hashes of their layouts and views, and the hashes of
# revision B and the grade, which release 1.4 changed, as runs/release_1_4_hashes.txt records them
.PHONY: release-hashes

release-hashes:
	$(MERGE_PYTHON) flow/release_hashes.py build --revisions A A1 --against runs/release_1_2_hashes.txt
	$(MERGE_PYTHON) flow/release_hashes.py build --revisions B "B at 140 MHz" --against runs/release_1_4_hashes.txt

signoff-reva: gds handoff-views
	status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/arundo || status=1; \
		$(call density_run,$(SIGNOFF_CONFIG)) || status=1; \
		$(MAKE) -k own-checks || status=1; exit $$status

signoff-reva1: reva1-synth reva1-gds reva1-handoff-views
	status=0; signoff run $(REVA1_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/arundo_reva1 || status=1; \
		$(call density_run,$(REVA1_SIGNOFF_CONFIG)) || status=1; \
		$(MAKE) -k reva1-own-checks || status=1; exit $$status

signoff-revb: revb-gds revb-handoff-views
	status=0; signoff run $(REVB_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/arundo_revb || status=1; \
		$(call density_run,$(REVB_SIGNOFF_CONFIG)) || status=1; \
		$(MAKE) -k revb-own-checks || status=1; exit $$status

signoff-revb140: revb140-gds revb140-handoff-views
	status=0; signoff run $(REVB140_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/arundo_revb_140 || status=1; \
		$(call density_run,$(REVB140_SIGNOFF_CONFIG)) || status=1; \
		$(MAKE) -k revb140-own-checks || status=1; exit $$status

# Density run on a bad layout
# A copy of revision A's filled GDS loses its Metal5 fill in the window of 800 x 800 um at the die's south-west
# corner, which leaves about 12% there against the 25% minimum of M5Fil.h. Revision A's density run on the copy
# must fail on that rule, and not on TM2.c alone. The GDS is read as it stands and never rebuilt here, because
# the copy must come from the released layout.
DENSITY_GATE := build/density_gate
DENSITY_GATE_RULE := M5Fil.h

.PHONY: density-gate-fails

density-gate-fails:
	@for file in $(BACKEND)/final.def $(BACKEND)/final.gds; do \
		test -f $$file || { echo "density gate: FAIL, $$file is missing"; exit 1; }; done
	rm -rf $(DENSITY_GATE) && mkdir -p $(DENSITY_GATE)
	ln -s $(abspath $(BACKEND)/final.def) $(DENSITY_GATE)/final.def
	$(MERGE_PYTHON) flow/remove_fill.py $(BACKEND)/final.gds $(DENSITY_GATE)/final.gds --layer 67 --box 0 0 800 800
	@status=0; signoff run $(SIGNOFF_CONFIG:.toml=_density.toml) --only drc -j $(THREADS) -D layout=$(DENSITY_GATE) \
		--out build/signoff/density_gate > $(DENSITY_GATE)/signoff.log 2>&1 || status=$$?; \
	grep -E '^(FAIL|PASS|OPEN|ERROR) +drc|^ +(fail|error) |^SIGNOFF' $(DENSITY_GATE)/signoff.log; \
	if test $$status -eq 1 && grep -E '^ +fail rule/$(subst .,\.,$(DENSITY_GATE_RULE)):' $(DENSITY_GATE)/signoff.log | grep -q -v '\[open: ' \
		&& grep -q '^SIGNOFF FAIL ' $(DENSITY_GATE)/signoff.log; then \
		echo "density gate: failed on $(DENSITY_GATE_RULE) in its bad input, as it must"; \
	else echo "density gate: exit $$status without $(DENSITY_GATE_RULE) failing, log $(DENSITY_GATE)/signoff.log"; exit 1; fi

# The test command of continuous integration
# Revision A's function checks, mutants included, take the longest, so they run beside the rest, with fewer
# jobs than a layout's eight threads.
CI_CHECKS := reva1-bench revb-bench revb140-bench bench-sim reva1-bench-sim check-flow \
	reva1-early-synth revb-early-synth revb140-early-synth revb-reset-low revb140-reset-low revb-reset-low-fail \
	own-eco-checks-fail slack-table-fails own-topmetal2-fail own-base-layers-fail own-spares-fail revb-outputs-fail revb-held-fail \
	revb140-slot-copies revb140-slot-copies-fail

.PHONY: ci ci-function ci-checks

ci:
	$(MAKE) -j 2 --output-sync=recurse ci-function ci-checks

ci-function:
	$(MAKE) -j 1 bench BENCH_JOBS=6

ci-checks:
	$(MAKE) -j 1 $(CI_CHECKS)

clean-flow:
	rm -rf $(FLOW)

FORCE:

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

LEVELS := sdt_head shimla_sdt

include $(wildcard tools/*.mk)

design_files = $(shell python3 scripts/design_files.py designs/$(1).json)
constraint_files = flow/constraints/common/margins.sdc flow/constraints/common/core_period.sdc $(filter-out %/func.sdc %/shift.sdc %/capture.sdc %/mbist.sdc,$(wildcard flow/constraints/$(1)/*.sdc))

.PHONY: all ci signoff sim sim-sdt_head sim-zone sim-bist sim-lines first-synthesis FORCE
all: $(foreach level,$(LEVELS),synth-$(level))
FORCE:

# SYNTHESIS
# Each stage has a stamp of its inputs' contents, which changes only when they do.
define synthesis
.PHONY: synth-$(1)
synth-$(1): build/$(1)/synth/$(1).v

build/$(1)/synth/inputs.sha256: FORCE
	@scripts/stamp $$@ $(call design_files,$(1)) $(call constraint_files,$(1)) $(SYNTH_INPUTS) \
		$(if $(filter shimla_sdt,$(1)),$(wildcard build/sdt_head/views/sdt_head_slow.lib)) -- $(SYNTH_VERSION) \
		period $(SYNTH_PERIOD_NS)

build/$(1)/synth/$(1).v: build/$(1)/synth/inputs.sha256
	@echo "synthesis of $(1)"
	@mkdir -p build/$(1)/synth
	@$(call synthesize,$(1),build/$(1)/synth,flow/constraints/$(1)/flow.sdc,$(call design_files,$(1)))
	@python3 scripts/cell_count.py $$@ | tee build/$(1)/synth/count.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis,$(level))))

# FIRST SYNTHESIS
# sdt_head for every accepted tap count, each from a copy of the package.
FIRST_TAPS := 2 3 4 5 6
first_files = $(patsubst rtl/sdt_pkg.sv,build/first_synthesis/taps$(1)/sdt_pkg.sv,$(call design_files,sdt_head))

# They were made at the specification's 115 MHz.
define first_synthesis
build/first_synthesis/taps$(1)/inputs.sha256: FORCE
	@scripts/stamp $$@ $(call design_files,sdt_head) $(call constraint_files,sdt_head) $(SYNTH_INPUTS) -- $(SYNTH_VERSION) \
		period $(MAIN_PERIOD_NS)
build/first_synthesis/taps$(1)/sdt_head.v: SYNTH_PERIOD_NS = $(MAIN_PERIOD_NS)

build/first_synthesis/taps$(1)/sdt_head.v: build/first_synthesis/taps$(1)/inputs.sha256
	@echo "synthesis of sdt_head with TAPS = $(1)"
	@sed -E 's/(localparam int TAPS = )[0-9]+;/\1$(1);/' rtl/sdt_pkg.sv > build/first_synthesis/taps$(1)/sdt_pkg.sv
	@grep -q "TAPS = $(1);" build/first_synthesis/taps$(1)/sdt_pkg.sv
	@$(call synthesize,sdt_head,build/first_synthesis/taps$(1),flow/constraints/sdt_head/flow.sdc,$(call first_files,$(1)))
endef
$(foreach taps,$(FIRST_TAPS),$(eval $(call first_synthesis,$(taps))))

first-synthesis: $(foreach taps,$(FIRST_TAPS),build/first_synthesis/taps$(taps)/sdt_head.v)
	@echo "RTL content $$(cat $(call design_files,sdt_head) | sha256sum | cut -c1-12)"
	@python3 scripts/first_synthesis.py $(foreach taps,$(FIRST_TAPS),$(taps)=build/first_synthesis/taps$(taps)/sdt_head.v)

# EQUIVALENCE
# The synthesized netlist against the RTL; eq-sdt_head-placed does the same for the placed one, with scan.
.PHONY: eq-sdt_head eq-sdt_head-placed eq-shimla_sdt
eq-sdt_head: build/sdt_head/eq/synth/PASS
eq-sdt_head-placed: build/sdt_head/eq/placed/PASS
eq-shimla_sdt: build/shimla_sdt/eq/synth/PASS

define equivalence
build/$(1)/eq/$(2)/inputs.sha256: FORCE
	@scripts/stamp $$@ $(3) $(call design_files,$(1)) $(EQUIV_INPUTS) -- $(EQUIV_VERSION) $(4)

build/$(1)/eq/$(2)/PASS: build/$(1)/eq/$(2)/inputs.sha256 $(3)
	@echo "equivalence of the $(2) netlist of $(1) with the RTL"
	@rm -f $$@
	@$(call prove_equal,$(1),$(3),$(5),build/$(1)/eq/$(2),$(4),$(call design_files,$(1)))
	@touch $$@
endef
$(eval $(call equivalence,sdt_head,synth,build/sdt_head/synth/sdt_head.v,no,build/sdt_head/synth/stages))
$(eval $(call equivalence,sdt_head,placed,build/sdt_head/placed.v,yes,-))
$(eval $(call equivalence,shimla_sdt,synth,build/shimla_sdt/synth/shimla_sdt.v,no,build/shimla_sdt/synth/stages))

# The proof has to fail, with exit 1, on a copy of the netlist with one gate changed.
.PHONY: eq-sdt_head-bad
eq-sdt_head-bad: build/sdt_head/synth/sdt_head.v
	@mkdir -p build/sdt_head/eq/bad
	@awk '!done && /^ *sg13g2_nand2_1 /{sub("sg13g2_nand2_1", "sg13g2_nor2_1"); done = 1} {print}' $< > build/sdt_head/eq/bad/sdt_head.v
	@! cmp -s $< build/sdt_head/eq/bad/sdt_head.v
	@status=0; $(call prove_equal,sdt_head,build/sdt_head/eq/bad/sdt_head.v,build/sdt_head/synth/stages,build/sdt_head/eq/bad/work,no,$(call design_files,sdt_head)) || status=$$?; \
		test $$status -eq 1

# SIGN-OFF
# check-LEVEL runs what CI asks of the sources; early-LEVEL holds the constraints to the
# placed partition and to the top's synthesized netlist.
.PHONY: $(foreach level,$(LEVELS),check-$(level) early-$(level) validate-$(level))
CHECK_GROUPS ?= lock,design,bench
EARLY_INPUT_sdt_head = build/sdt_head/placed.def
EARLY_INPUT_shimla_sdt = build/shimla_sdt/synth/shimla_sdt.v
comma := ,

define signoff_level
validate-$(1):
	signoff validate signoff/$(1).toml

check-$(1):
	signoff run signoff/$(1).toml --only $(CHECK_GROUPS) --out build/signoff/$(1).only-$(subst $(comma),-,$(CHECK_GROUPS))

early-$(1): $(EARLY_INPUT_$(1))
	signoff run signoff/$(1).toml --early $(EARLY_INPUT_$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_level,$(level))))

# SRAM PORTS AND THE CORE RESET
# No register that reaches an SRAM input through logic may take an
# asynchronous clear, so the synthesized netlists are checked for it. The
# top's check reads the partition's netlist for the partition pins that reach
# its SRAMs through logic. The check must fail on the partition's netlist
# with one write-back register cleared by the reset synchronizer.
SRAM_RESET_LIBS = --liberty $(dft_kit)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,1P_512x32 1P_64x64 2P_512x32 1P_256x48,--liberty $(dft_kit)/sg13g2_sram/lib/RM_IHPSG13_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)

.PHONY: check-sram-reset check-sram-reset-sdt_head check-sram-reset-shimla_sdt check-sram-reset-bad
check-sram-reset: check-sram-reset-sdt_head check-sram-reset-shimla_sdt

check-sram-reset-sdt_head: build/sdt_head/synth/sdt_head.v
	python3 scripts/check_sram_reset.py $< $(SRAM_RESET_LIBS)

check-sram-reset-shimla_sdt: build/shimla_sdt/synth/shimla_sdt.v build/sdt_head/synth/sdt_head.v
	python3 scripts/check_sram_reset.py $< --partition build/sdt_head/synth/sdt_head.v $(SRAM_RESET_LIBS)

check-sram-reset-bad: build/sdt_head/synth/sdt_head.v
	@mkdir -p build/sram_reset
	sed -f tests/cases/sram_reset_valid4_async.sed $< > build/sram_reset/bad.v
	! python3 scripts/check_sram_reset.py build/sram_reset/bad.v $(SRAM_RESET_LIBS) > build/sram_reset/bad.log
	grep -q "^FAIL: u_deficit_integrator.valid4 " build/sram_reset/bad.log

# THE CORE RESET INTO HCLK
# The raw rst_n may clear only the core's reset synchronizer and the first
# stage of the AHB-Lite port's core-state synchronizer, so that the port's
# state machine sees the core's reset only at hclk edges. The sign-off's
# crossings check takes a synchronizer whose every stage rst_n clears as a
# reset chain, so this check stands in for that case. It must fail on the
# top's netlist with the second stage cleared by rst_n.
RAW_RESET_ALLOWED = --port rst_n --allow 'u_clk_reset.stage*' --allow u_ahb_port.u_core_ready_sync.stage1

.PHONY: check-raw-reset check-raw-reset-bad
check-raw-reset: build/shimla_sdt/synth/shimla_sdt.v build/sdt_head/synth/sdt_head.v
	python3 scripts/check_raw_reset.py $< --partition build/sdt_head/synth/sdt_head.v $(SRAM_RESET_LIBS) $(RAW_RESET_ALLOWED)

check-raw-reset-bad: build/shimla_sdt/synth/shimla_sdt.v build/sdt_head/synth/sdt_head.v
	@mkdir -p build/raw_reset
	sed -f tests/cases/raw_reset_core_ready_stage2.sed $< > build/raw_reset/bad.v
	! python3 scripts/check_raw_reset.py build/raw_reset/bad.v --partition build/sdt_head/synth/sdt_head.v $(SRAM_RESET_LIBS) $(RAW_RESET_ALLOWED) > build/raw_reset/bad.log
	grep -q "^FAIL: rst_n clears u_ahb_port.u_core_ready_sync.stage2," build/raw_reset/bad.log

# MASKS
# Two GDS files of the top compared layer by layer: make check-masks
# MASKS_BASE=old.gds MASKS_NEW=new.gds MASKS_EXPECTED=Metal1,Via1 passes only
# when exactly the listed layers differ. The table is a release's mask list.
# The comparison must fail on a copy of the top's GDS with one Activ shape
# moved, and on one with a shape added on TopMetal1.
MASKS_BASE ?= build/shimla_sdt/routed/shimla_sdt.gds
MASKS_NEW ?=
MASKS_EXPECTED ?= Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5
compare_masks = python3 scripts/gds_masks.py $(1) $(2) shimla_sdt --expect $(MASKS_EXPECTED)

.PHONY: check-masks check-masks-bad
check-masks:
	@test -n "$(MASKS_NEW)" || { echo "MASKS_NEW names no GDS"; false; }
	mkdir -p build/masks
	$(call compare_masks,$(MASKS_BASE),$(MASKS_NEW)) | tee build/masks/masks.txt
	@tail -n 1 build/masks/masks.txt | grep -qx "MASKS PASS"

check-masks-bad: $(MASKS_BASE)
	mkdir -p build/masks
	klayout -b -r tests/cases/masks_activ_moved.py -rd source=$(MASKS_BASE) -rd target=build/masks/activ_moved.gds
	if $(call compare_masks,$(MASKS_BASE),build/masks/activ_moved.gds) > build/masks/activ_moved.txt; then \
	  echo "the comparison passed a moved Activ shape"; false; fi
	tail -n 1 build/masks/activ_moved.txt | grep -x "MASKS FAIL: base layers differ: Activ"
	klayout -b -r tests/cases/masks_shape_added.py -rd source=$(MASKS_BASE) -rd layer=126/0 \
	  -rd target=build/masks/topmetal1_added.gds
	if $(call compare_masks,$(MASKS_BASE),build/masks/topmetal1_added.gds) > build/masks/topmetal1_added.txt; then \
	  echo "the comparison passed a shape added on TopMetal1"; false; fi
	tail -n 1 build/masks/topmetal1_added.txt | grep -x "MASKS FAIL: not expected to differ: TopMetal1"
	if python3 scripts/gds_masks.py --all --first $(MASKS_BASE) $(MASKS_BASE) shimla_sdt > build/masks/same.txt; then \
	  echo "the new mask set comparison passed a GDS against itself"; false; fi
	tail -n 1 build/masks/same.txt | grep "^MASKS FAIL: equal in a new mask set: Activ, "

# NEW MASK SET
# A release on every layer against the last release's top GDS:
# make check-masks-release MASKS_RELEASE=old.gds passes only when every
# layer of both files differs. Each layer stops at its first differing tile
# of 200 um, so the figures are that tile's. It must fail on the top's GDS
# against itself (check-masks-bad).
MASKS_RELEASE ?=

.PHONY: check-masks-release
check-masks-release: $(MASKS_BASE)
	@test -n "$(MASKS_RELEASE)" || { echo "MASKS_RELEASE names no GDS"; false; }
	mkdir -p build/masks
	python3 scripts/gds_masks.py --all --first $(MASKS_RELEASE) $(MASKS_BASE) shimla_sdt | tee build/masks/release.txt
	@tail -n 1 build/masks/release.txt | grep -qx "MASKS PASS"

# MUTANT PROOFS
# Unit-level proofs that three of the top's surviving mutants change nothing
# where their value is used (runs/top_mutants.rst).
.PHONY: mutant-proofs
mutant-proofs:
	python3 scripts/mutant_proofs.py

# SIMULATION
# The bench's verdict is its last line, as the sign-off reads it.
SIM_ARGS ?= +test=workload
sim: build/sim/files.f
	$(call simulate,build/sim/files.f,shimla_sdt_tb,$(SIM_ARGS)) | tee build/sim/run.log
	@tail -n 1 build/sim/run.log | grep -q "^BENCH PASS"

build/sim/files.f: FORCE
	@mkdir -p build/sim
	@python3 scripts/bench_files.py designs/shimla_sdt.json > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# PARTITION BENCH
# RUN cleared against the first beat of a line, which the top's bench cannot see.
sim-sdt_head: build/sim/head_files.f
	$(call simulate,build/sim/head_files.f,sdt_head_tb,+test=drain) | tee build/sim/head_run.log
	@tail -n 1 build/sim/head_run.log | grep -q "^BENCH PASS"

build/sim/head_files.f: FORCE
	@mkdir -p build/sim
	@python3 scripts/bench_files.py designs/sdt_head.json tb/sdt_head_tb.sv > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# BENCHES BESIDE THE LOCKED ONES
# Runs of comb peaks and zone tables outside the supported range, on one
# partition; BIST status at the end of a run, and lines cut by a core reset,
# on the top.
ZONE_ARGS ?= +test=peak_run
sim-zone: build/sim/zone_files.f
	$(call simulate,build/sim/zone_files.f,sdt_head_zone_tb,$(ZONE_ARGS)) | tee build/sim/zone_run.log
	@tail -n 1 build/sim/zone_run.log | grep -q "^BENCH PASS"

build/sim/zone_files.f: FORCE
	@mkdir -p build/sim
	@python3 scripts/bench_files.py designs/sdt_head.json tb/sdt_model_pkg.sv tb/sdt_head_zone_tb.sv > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

sim-bist: build/sim/bist_files.f
	$(call simulate,build/sim/bist_files.f,shimla_sdt_bist_tb,+test=bist_done) | tee build/sim/bist_run.log
	@tail -n 1 build/sim/bist_run.log | grep -q "^BENCH PASS"

build/sim/bist_files.f: FORCE
	@mkdir -p build/sim
	@python3 scripts/bench_files.py designs/shimla_sdt.json tb/shimla_sdt_bist_tb.sv > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

LINES_ARGS ?= +test=edge_cut
sim-lines: build/sim/lines_files.f
	$(call simulate,build/sim/lines_files.f,shimla_sdt_lines_tb,$(LINES_ARGS)) | tee build/sim/lines_run.log
	@tail -n 1 build/sim/lines_run.log | grep -q "^BENCH PASS"

build/sim/lines_files.f: FORCE
	@mkdir -p build/sim
	@python3 scripts/bench_files.py designs/shimla_sdt.json tb/sdt_model_pkg.sv tb/shimla_sdt_lines_tb.sv > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# CONTINUOUS INTEGRATION
# Three lanes side by side: the top's sources, whose mutants take longest; the partition's
# sources, then its layout through placement, the placed netlist proved against the RTL and
# shifted through every chain, the floorplan held to its targets and the constraints of both
# levels; and the four-state and BIST simulations of the RTL. Each own check also runs once
# on its bad input, where it must fail. Line and branch coverage joins both levels' sources
# from RTL freeze on.
CHECK_GROUPS_CI = lock,design,bench,mutants,coverage
CI_LANES = check-shimla_sdt \
	check-sdt_head+def-sdt_head+check-sram-reset-sdt_head+check-sram-reset-bad+check-floorplan-sdt_head+check-floorplan-bad+eq-sdt_head-placed+check-scan-sdt_head+check-scan-bad+check-xprop-sdt_head-synth+check-xprop-sdt_head-placed+early-sdt_head+early-shimla_sdt \
	check-xprop-sdt_head-rtl+check-xprop-shimla_sdt-rtl+check-xprop-bad+check-bist-rtl

ci:
	@CHECK_GROUPS=$(CHECK_GROUPS_CI) scripts/run_steps $(CI_LANES)

# FULL SIGN-OFF
# Every level from a clean checkout to its filled GDS and the partition's views,
# the project's own layout, mask, scan, four-state, BIST and flat timing checks
# on the routed netlists, then the sign-off command on each level at both
# grades, 115 MHz and 135 MHz, one whole run at a time; each grade's top reads
# the partition's run of the same grade.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv. The layout reports read the
# workload's activity from the whole runs, so they come last, with the
# hand-off views. make release then runs the release bars on both levels,
# against that record.
ROUTED_DFT = DFT_HEAD_NETLIST=build/sdt_head/final/sdt_head.v DFT_TOP_NETLIST=build/shimla_sdt/routed/shimla_sdt.v
SIGNOFF_FLAGS ?=

signoff: final-sdt_head views-sdt_head gds-top
	$(MAKE) check-floorplan-top check-floorplan-top-bad check-layout-top check-layout-top-bad check-layout-head check-layout-head-bad
	$(MAKE) check-masks-bad check-sram-reset check-sram-reset-bad check-raw-reset check-raw-reset-bad
	$(MAKE) flat-timing-top check-flat-timing-bad
	$(MAKE) check-dft check-dft-bad check-bist-sdf check-bist-sdf-bad $(ROUTED_DFT)
	signoff run signoff/sdt_head.toml --out build/signoff/sdt_head $(SIGNOFF_FLAGS)
	signoff run signoff/sdt_head_g135.toml --out build/signoff/sdt_head-g135 $(SIGNOFF_FLAGS)
	signoff run signoff/shimla_sdt.toml --out build/signoff/shimla_sdt $(SIGNOFF_FLAGS)
	signoff run signoff/shimla_sdt_g135.toml --out build/signoff/shimla_sdt-g135 $(SIGNOFF_FLAGS)
	$(MAKE) reports check-reports-bad handoff handoff-bad

.PHONY: release
release:
	signoff run signoff/sdt_head.toml --release --out build/signoff/sdt_head.release
	signoff run signoff/sdt_head_g135.toml --release --out build/signoff/sdt_head-g135.release
	signoff run signoff/shimla_sdt.toml --release --out build/signoff/shimla_sdt.release
	signoff run signoff/shimla_sdt_g135.toml --release --out build/signoff/shimla_sdt-g135.release

# ECO: REVISION 2
# Release 1.1 is a metal-only change of the routed 1.0 top. Its RTL and bench
# are the 1.0 sources with the patches of eco/rev2 applied to a copy, so that
# rtl/ and tb/ stay as released and make still rebuilds the 1.0 layouts.
ECO := rev2
ECO_TOP := shimla_sdt
ECO_DIR = build/eco/$(ECO)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/$(ECO)/*.patch))
eco_design = designs/$(ECO_TOP)_$(ECO).json
eco_files = $(shell python3 scripts/design_files.py $(eco_design))

# SOURCES
# A fresh copy each time a patch or a released source changes.
$(ECO_SRC)/inputs.sha256: FORCE
	@scripts/stamp $@ $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv tb/*/*.py tb/*/*.v) --

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	@echo "sources of $(ECO)"
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

.PHONY: eco-sources sim-eco
eco-sources: $(ECO_SRC)/applied

# The bench of the patched sources, one run: make sim-eco SIM_ARGS=+test=regs
sim-eco: $(ECO_SRC)/applied
	@python3 scripts/bench_files.py $(eco_design) > $(ECO_DIR)/sim_files.f
	$(call simulate,$(ECO_DIR)/sim_files.f,shimla_sdt_tb,$(SIM_ARGS)) | tee $(ECO_DIR)/sim.log
	@tail -n 1 $(ECO_DIR)/sim.log | grep -q "^BENCH PASS"

# SYNTHESIS
# The patched RTL, synthesized as the 1.0 top was. The layout never takes this
# netlist: it is what the ECO's netlist is proved equal to.
$(ECO_DIR)/synth/inputs.sha256: $(ECO_SRC)/applied FORCE
	@scripts/stamp $@ $(eco_files) $(call constraint_files,$(ECO_TOP)) $(SYNTH_INPUTS) \
		$(wildcard build/sdt_head/views/sdt_head_slow.lib) -- $(SYNTH_VERSION)

$(ECO_DIR)/synth/$(ECO_TOP).v: $(ECO_DIR)/synth/inputs.sha256
	@echo "synthesis of $(ECO_TOP) $(ECO)"
	@mkdir -p $(@D)
	@$(call synthesize,$(ECO_TOP),$(@D),flow/constraints/$(ECO_TOP)/flow.sdc,$(eco_files))
	@python3 scripts/cell_count.py $@ | tee $(@D)/count.txt

.PHONY: synth-eco
synth-eco: $(ECO_DIR)/synth/$(ECO_TOP).v

# LAYOUT
# The released top's final database is the start. The ECO stage reconnects
# the spares and routes the changed nets again (eco/rev2/layout.tcl); the
# flow's final report and stream then run on the result as a variant of its
# own, and the stream takes the top's fill script as 1.0 did.
ECO_CORES ?= 6
eco_base = build/$(ECO_TOP)/flow/results/ihp-sg13g2/$(ECO_TOP)/base
ECO_RESULTS = build/$(ECO_TOP)/flow/results/ihp-sg13g2/$(ECO_TOP)/$(ECO)
ECO_LOGS = build/$(ECO_TOP)/flow/logs/ihp-sg13g2/$(ECO_TOP)/$(ECO)
ECO_ROUTED = $(ECO_DIR)/routed
eco_flow = $(call layout_flow,$(ECO_TOP)) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=$(ECO)

# From a clean checkout this builds the 1.0 layouts first: the top's filled
# GDS needs its final database and the partition's GDS.
$(ECO_DIR)/layout.sha256: build/$(ECO_TOP)/routed/$(ECO_TOP).gds FORCE
	@scripts/stamp $@ $(eco_base)/6_final.odb $(eco_base)/6_final.sdc eco/$(ECO)/layout.tcl eco/$(ECO)/connections.tcl \
		flow/$(ECO_TOP)/config.mk -- $(shell $(LAYOUT_TOOL) -version 2>/dev/null | head -1)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_DIR)/layout.sha256
	mkdir -p $(ECO_RESULTS)
	cp $(eco_base)/6_final.odb $(ECO_RESULTS)/5_route.odb
	cp $(eco_base)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(eco_flow) run RUN_SCRIPT=$(CURDIR)/eco/$(ECO)/layout.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_CONNECTIONS=$(CURDIR)/eco/$(ECO)/connections.tcl
	test -s $@

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(eco_flow) do-6_final.sdc do-6_report

# The fill script draws the metal fill again; the release's Activ and
# GatPoly fill then replace what it drew on those layers, which moves with
# the router's via cells.
$(ECO_ROUTED)/$(ECO_TOP).gds: $(ECO_RESULTS)/6_final.def flow/$(ECO_TOP)/fill.py eco/$(ECO)/keep_base_fill.py \
	build/$(ECO_TOP)/routed/$(ECO_TOP).gds
	mkdir -p $(@D)
	$(eco_flow) do-gds
	klayout -b -r flow/$(ECO_TOP)/fill.py \
	  -rd input=$(ECO_RESULTS)/6_final.gds -rd output=$(@D)/filling.gds -rd top=$(ECO_TOP) \
	  -rd def_file=$(ECO_RESULTS)/6_final.def > $(ECO_LOGS)/6_fill_gds.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/6_fill_gds.log; false; }
	klayout -b -r eco/$(ECO)/keep_base_fill.py -rd release=build/$(ECO_TOP)/routed/$(ECO_TOP).gds \
	  -rd eco=$(@D)/filling.gds -rd top=$(ECO_TOP) -rd output=$(@D)/kept.gds \
	  > $(ECO_LOGS)/6_keep_fill.log 2>&1 || { tail -20 $(ECO_LOGS)/6_keep_fill.log; false; }
	cat $(ECO_LOGS)/6_keep_fill.log
	rm $(@D)/filling.gds
	cp $(ECO_RESULTS)/6_final.def $(@D)/$(ECO_TOP).def
	cp $(ECO_RESULTS)/6_final.v $(@D)/$(ECO_TOP).v
	mv $(@D)/kept.gds $@

.PHONY: layout-eco gds-eco eco
layout-eco: $(ECO_RESULTS)/6_final.def
gds-eco: $(ECO_ROUTED)/$(ECO_TOP).gds

# From a clean checkout to the ECO's filled GDS. The top takes the
# partition's results as they stand and never asks make for them, so each
# level is made in a make of its own, in order.
eco:
	$(MAKE) final-sdt_head views-sdt_head
	$(MAKE) gds-top
	$(MAKE) gds-eco synth-eco

# LAYOUT CHECKS
# The top's layout check on the ECO, told which spares the change took up.
# It must fail without that list, and when group 0's last gate is taken too.
eco_final = $(CURDIR)/$(ECO_RESULTS)/6_final
eco_check_layout = $(call check_layout,$(ECO_TOP),$(eco_final).def,$(eco_final).spef,$(eco_final).sdc) FLOW_VARIANT=$(ECO)

.PHONY: check-layout-eco check-layout-eco-bad
check-layout-eco: $(ECO_RESULTS)/6_final.def
	$(eco_check_layout) CHECK_SPARES_USED=$(CURDIR)/eco/$(ECO)/connections.tcl

check-layout-eco-bad: $(ECO_RESULTS)/6_final.def
	mkdir -p $(ECO_DIR)/check_bad
	$(call bad_check,$(eco_check_layout),$(ECO_DIR)/check_bad/unlisted.log,spare inputs not tied off: spare_)
	$(call bad_check,$(eco_check_layout) CHECK_EDIT=$(CURDIR)/tests/cases/layout_spares_group0_taken.tcl \
	  CHECK_SPARES_USED="$(CURDIR)/eco/$(ECO)/connections.tcl $(CURDIR)/tests/cases/layout_spares_group0_listed.tcl",\
	  $(ECO_DIR)/check_bad/group0.log,[0-9]+ of [0-9]+ flops further than 150 um)

# FLAT TIMING
# The ECO's top with the 1.0 partitions, every mode at the slow and the fast
# corner: from the ECO's own sign-off run once it has one, else from the
# flow's results.
ECO_SIGNOFF = build/signoff/$(ECO_TOP)-$(ECO)
flat_top_netlist_eco_signoff = $(CURDIR)/$(ECO_SIGNOFF)/layout/final.v
flat_top_spef_eco_signoff = $(CURDIR)/$(ECO_SIGNOFF)/parasitics/$(view_cells_$(1)).spef
flat_head_netlist_eco_signoff = $(flat_head_netlist_signoff)
flat_head_spef_eco_signoff = $(call flat_head_spef_signoff,$(1))
flat_top_netlist_eco_flow = $(CURDIR)/$(ECO_RESULTS)/6_final.v
flat_top_spef_eco_flow = $(CURDIR)/$(ECO_RESULTS)/6_final.spef
flat_head_netlist_eco_flow = $(flat_head_netlist_flow)
flat_head_spef_eco_flow = $(call flat_head_spef_flow,$(1))
eco_flat_source = $(if $(and $(wildcard $(ECO_SIGNOFF)/layout/final.v),$(flat_signed)),eco_signoff,eco_flow)

.PHONY: flat-timing-eco
flat-timing-eco: $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory flat-timing-top FLAT_SOURCE=$(eco_flat_source) FLAT_DIR=$(ECO_DIR)/flat

# PICTURE
# The east column from the TAP to spare group 2, where every changed net lies:
# the ECO's wires against the 1.0 top's, and the cells taken up.
doc/images/shimla_sdt_rev2_routed.png: $(ECO_ROUTED)/$(ECO_TOP).gds eco/$(ECO)/picture.py eco/$(ECO)/connections.tcl
	mkdir -p $(@D)
	klayout -b -r eco/$(ECO)/picture.py -rd before=build/$(ECO_TOP)/routed/$(ECO_TOP).gds -rd after=$< \
	  -rd top=$(ECO_TOP) -rd def_file=$(ECO_ROUTED)/$(ECO_TOP).def -rd connections=eco/$(ECO)/connections.tcl \
	  -rd window="1950 2350 2200 3250" -rd output=$@ -rd width_px=420 -rd height_px=1512

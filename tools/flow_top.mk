# TOP LEVEL LAYOUT
# The top's stages have their own targets here. The partition's layout,
# views and GDS have targets of their own, which a top target never remakes:
# the top takes what stands, named by full path. Each stage saves its
# database and runs again when its settings or scripts change, or when the
# stage before it ran again. The top's stages take six cores, so that the
# partition's flow can run beside them.
TOP := shimla_sdt
TOP_CORES ?= 6
top_flow = $(call layout_flow,$(TOP)) NUM_CORES=$(TOP_CORES)
top_run = $(call layout_run,$(TOP),$(1),$(2)) NUM_CORES=$(TOP_CORES)
top_results = $(call layout_results,$(TOP))
top_logs = $(call layout_work,$(TOP))/logs/ihp-sg13g2/$(TOP)/$(LAYOUT_VARIANT)
top_stages = build/$(TOP)/stages
top_routed = build/$(TOP)/routed
head_views = $(CURDIR)/$(LAYOUT_VIEWS)
head_gds = $(CURDIR)/$(call layout_outputs,sdt_head)/final/sdt_head.gds

# PARTITION TIMING VIEWS FOR THE TOP
# Written from what the partition hands over, its routed DEF, which the top
# extracts itself, one corner a session. The partition's own flow results are
# never read, so the top builds from a copy of its final/ and views/ alone.
TOP_VIEWS = build/$(TOP)/views
head_final = $(CURDIR)/$(call layout_outputs,sdt_head)/final
view_kit = $(FLOW_HOME)/platforms/ihp-sg13g2
view_srams = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
view_macros = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
view_cells_slow = slow_1p08V_125C
view_cells_typ = typ_1p20V_25C
view_cells_fast = fast_1p32V_m40C
view_macro_slow = slow_1p08V_125C
view_macro_typ = typ_1p20V_25C
view_macro_fast = fast_1p32V_m55C
view_libs = $(view_kit)/lib/sg13g2_stdcell_$(view_cells_$(1)).lib \
  $(foreach macro,$(view_macros),$(view_srams)/lib/$(macro)_$(view_macro_$(1)).lib)
view_lefs = $(view_kit)/lef/sg13g2_tech.lef $(view_kit)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(view_macros),$(view_srams)/lef/$(macro).lef)

define top_partition_view
$(TOP_VIEWS)/sdt_head_$(1).lib: $(head_final)/sdt_head.def flow/$(TOP)/partition_views.tcl \
    $(call layout_constraints,sdt_head)
	mkdir -p $$(@D)
	$(call top_run,flow/$(TOP)/partition_views.tcl,partition_views_$(1)) \
	  VIEW_CORNER=$(1) VIEW_LIBS="$(call view_libs,$(1))" VIEW_LEFS="$(view_lefs)" \
	  VIEW_DIR=$(CURDIR)/$(TOP_VIEWS) VIEW_DEF=$(head_final)/sdt_head.def \
	  VIEW_CONSTRAINTS=flow/constraints/sdt_head/flow.sdc
	test -s $$@ -a -s $(TOP_VIEWS)/sdt_head_$(1).spef
endef
$(foreach corner,slow typ fast,$(eval $(call top_partition_view,$(corner))))
top_view_libs = $(addprefix $(TOP_VIEWS)/sdt_head_,slow.lib typ.lib fast.lib)

# STAGE INPUTS
# Besides its own, the top sources a few of the partition's scripts: tracks,
# global route layers, scan replacement and stitching, the strap pitch and
# the RC values.
top_scripts = $(addprefix flow/$(TOP)/,$(1))
head_scripts = $(addprefix flow/sdt_head/,$(1))
TOP_FLOORPLAN_INPUTS = $(LAYOUT_NETLIST_$(TOP)) $(LAYOUT_SDC_$(TOP)) $(call layout_constraints,$(TOP)) \
  $(top_view_libs) $(head_views)/sdt_head.lef \
  $(call top_scripts,floorplan.tcl pins.tcl pdn.tcl grid.tcl taps.toml) \
  $(call head_scripts,tracks.tcl fastroute.tcl scan_replace.tcl scan_clock.tcl strap_grid.tcl rc.tcl)
TOP_PLACE_INPUTS = $(call top_scripts,scan_stitch.tcl) $(call head_scripts,scan_stitch.tcl scan_clock.tcl)
TOP_CTS_INPUTS = $(call top_scripts,spare_cells.tcl clock_tree.tcl post_cts.tcl clock_balance.tcl)
TOP_ROUTE_INPUTS = $(call top_scripts,block_antennas.tcl decap.tcl decap_after_route.tcl)
TOP_ECO_INPUTS = $(call top_scripts,eco.tcl)
TOP_FINAL_INPUTS = $(call head_scripts,fill.py)

# A stage's stamp hashes its inputs and its part of the config.mk.
define top_stamp
$(top_stages)/$(1).sha: LAYOUT_SETTINGS = $(2)
$(top_stages)/$(1).sha: $(3) layout-force
	$$(layout_stamp)
endef
$(eval $(call top_stamp,floorplan,$(call layout_settings_head,$(TOP)),$(TOP_FLOORPLAN_INPUTS)))
$(eval $(call top_stamp,place,$(call layout_settings_part,$(TOP),PLACE),$(TOP_PLACE_INPUTS)))
$(eval $(call top_stamp,cts,$(call layout_settings_part,$(TOP),CLOCK TREE),$(TOP_CTS_INPUTS)))
$(eval $(call top_stamp,route,$(call layout_settings_part,$(TOP),ROUTE),$(TOP_ROUTE_INPUTS)))
$(eval $(call top_stamp,eco,$(call layout_settings_part,$(TOP),ECO),$(TOP_ECO_INPUTS)))
$(eval $(call top_stamp,final,$(call layout_settings_part,$(TOP),FINAL),$(TOP_FINAL_INPUTS)))

# FLOORPLAN
# The netlist and constraints stand in for the Yosys step's results.
$(top_stages)/2_floorplan: $(top_stages)/floorplan.sha
	mkdir -p $(top_results)
	cp $(LAYOUT_NETLIST_$(TOP)) $(top_results)/1_2_yosys.v
	cp $(LAYOUT_SDC_$(TOP)) $(top_results)/1_2_yosys.sdc
	$(top_flow) do-1_synth do-floorplan
	touch $@

# PLACEMENT
# Then the DEF and netlist that the open tools read, timing and congestion
# at the slow corner, and a picture.
$(top_stages)/3_place: $(top_stages)/2_floorplan $(top_stages)/place.sha
	$(top_flow) do-place
	ODB_FILE=$(top_results)/3_place.odb DEF_FILE=build/$(TOP)/placed.def \
	  $(LAYOUT_TOOL) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl
	ODB_FILE=$(top_results)/3_place.odb VERILOG_FILE=build/$(TOP)/placed.v \
	  $(LAYOUT_TOOL) -exit -no_init $(FLOW_HOME)/scripts/write_verilog.tcl
	$(call top_run,flow/sdt_head/timing.tcl,placed_timing) TIMING_REPORT=$(CURDIR)/build/$(TOP)/placed_timing.rpt
	$(call top_run,tools/congestion.tcl,placed_congestion) CONGESTION_REPORT=$(CURDIR)/build/$(TOP)/placed_congestion.rpt
	QT_QPA_PLATFORM=offscreen $(call top_run,flow/sdt_head/picture.tcl,placed_picture) \
	  OPENROAD_EXE=$(LAYOUT_VIEWER) PICTURE_DEF=$(CURDIR)/build/$(TOP)/placed.def \
	  PICTURE_PNG=$(CURDIR)/build/$(TOP)/placed.png PICTURE_RESOLUTION=1.2
	touch $@

# ROUTED PICTURE
# A small copy of the routed top for the README, committed under doc/images.
doc/images/shimla_sdt_routed.png: build/$(TOP)/routed/$(TOP).def flow/sdt_head/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(call top_run,flow/sdt_head/picture.tcl,routed_picture) \
	  OPENROAD_EXE=$(LAYOUT_VIEWER) PICTURE_DEF=$(CURDIR)/build/$(TOP)/routed/$(TOP).def \
	  PICTURE_PNG=$(CURDIR)/$@ PICTURE_RESOLUTION=7.67

.PHONY: views-top floorplan-top place-top check-floorplan-top
views-top: $(top_view_libs)
floorplan-top: $(top_stages)/2_floorplan
place-top: $(top_stages)/3_place
check-floorplan-top: $(top_stages)/3_place
	$(call top_run,flow/check_floorplan.tcl,check_floorplan) OPENROAD_EXE=$(LAYOUT_VIEWER) \
	  CHECK_LEVEL=$(TOP) CHECK_DEF=$(CURDIR)/build/$(TOP)/placed.def

# CLOCK TREE
$(top_stages)/4_cts: $(top_stages)/3_place $(top_stages)/cts.sha
	$(top_flow) do-cts
	touch $@

# ROUTING
# Global and detailed routing, then the row fill.
$(top_stages)/5_route: $(top_stages)/4_cts $(top_stages)/route.sha
	$(top_flow) do-route
	touch $@

# ECO ON THE ROUTED DATABASE
# flow/shimla_sdt/eco.tcl reads the router's last database (5_3_fillcell.odb)
# and writes 5_route.odb, which the final stage reads, so a rerun starts
# from the routed database again.
$(top_stages)/5_eco: $(top_stages)/5_route $(top_stages)/eco.sha
	$(call top_run,flow/$(TOP)/eco.tcl,5_eco)
	touch $@

# FINAL DATABASE, DEF, NETLIST AND PARASITICS
$(top_stages)/6_final: $(top_stages)/5_eco
	$(top_flow) do-finish
	touch $@

# GDS
# The stream merges the partition's GDS under its four instances; metal and
# active fill then go into the top cell alone, by the partition's fill
# script with the top's layers.
$(top_routed)/$(TOP).gds: $(top_stages)/6_final $(head_gds) $(top_stages)/final.sha
	mkdir -p $(@D)
	$(top_flow) do-gds
	klayout -b -r flow/sdt_head/fill.py \
	  -rd input=$(top_results)/6_final.gds -rd output=$(@D)/filling.gds -rd top=$(TOP) \
	  -rd def_file=$(top_results)/6_final.def > $(top_logs)/6_fill_gds.log 2>&1 \
	  || { tail -20 $(top_logs)/6_fill_gds.log; false; }
	cp $(top_results)/6_final.def $(@D)/$(TOP).def
	cp $(top_results)/6_final.v $(@D)/$(TOP).v
	mv $(@D)/filling.gds $@

.PHONY: cts-top route-top eco-top final-top gds-top
cts-top: $(top_stages)/4_cts
route-top: $(top_stages)/5_route
eco-top: $(top_stages)/5_eco
final-top: $(top_stages)/6_final
gds-top: $(top_routed)/$(TOP).gds

# STAGE TIMING
# One corner a session, at the slow and the fast corner, against the flow's
# constraints: make timing-top TOP_STAGE=5_1_grt, for instance.
TOP_STAGE ?= 4_cts
.PHONY: timing-top
timing-top:
	mkdir -p build/$(TOP)/timing
	for corner in slow fast; do \
	  $(call top_run,flow/$(TOP)/timing.tcl,timing_$(TOP_STAGE)_$$corner) TIMING_CORNER=$$corner \
	    TIMING_STAGE=$(TOP_STAGE) TIMING_SDC=$(CURDIR)/$(LAYOUT_SDC_$(TOP)) \
	    TIMING_REPORT=$(CURDIR)/build/$(TOP)/timing/$(TOP_STAGE)_$$corner.rpt > /dev/null || exit 1; \
	  head -5 build/$(TOP)/timing/$(TOP_STAGE)_$$corner.rpt; \
	  grep -A5 "^clk: mean" build/$(TOP)/timing/$(TOP_STAGE)_$$corner.rpt || true; \
	done

# LAYOUT CHECKS
# Decap in the row gaps, spare groups and their reach, clock skew and the
# partitions' insertion delay, on the routed layout of each level at the
# slow corner. The partition is read from its own results, never remade.
CHECK_LAYOUT_EDIT ?=
check_layout = $(call top_run,flow/check_layout.tcl,check_layout_$(1)) OPENROAD_EXE=$(LAYOUT_VIEWER) \
  CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_SPEF=$(3) CHECK_SDC=$(4) CHECK_EDIT=$(CHECK_LAYOUT_EDIT)

.PHONY: check-layout-top check-layout-head
check-layout-top: $(top_stages)/6_final
	$(call check_layout,$(TOP),$(CURDIR)/$(top_results)/6_final.def,$(CURDIR)/$(top_results)/6_final.spef,$(CURDIR)/$(top_results)/6_final.sdc)

check-layout-head: $(TOP_VIEWS)/sdt_head_slow.lib
	$(call check_layout,sdt_head,$(head_final)/sdt_head.def,$(CURDIR)/$(TOP_VIEWS)/sdt_head_slow.spef,$(CURDIR)/$(TOP_VIEWS)/sdt_head_slow.sdc) \
	  CHECK_LEFS="$(view_lefs)" CHECK_LIBS="$(call view_libs,slow)" CHECK_VIEW=$(CURDIR)/$(TOP_VIEWS)/sdt_head_slow.lib

# FLAT TIMING
# Both levels' netlists and parasitics in one session, for every mode at the
# slow and the fast corner. Sign-off's own netlists and per-corner
# parasitics serve once both levels have a whole run. Before that, the top's
# flow results and the partition's handed-over netlist with the top's own
# extraction of it.
FLAT_MODES := func shift capture mbist
flat_signed = $(and $(wildcard build/signoff/$(TOP)/layout/final.v),$(wildcard build/signoff/sdt_head/layout/final.v))
FLAT_SOURCE ?= $(if $(flat_signed),signoff,flow)
flat_queue = $(view_srams)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_$(view_macro_$(1)).lib
flat_top_netlist_flow = $(CURDIR)/$(top_results)/6_final.v
flat_top_spef_flow = $(CURDIR)/$(top_results)/6_final.spef
flat_head_netlist_flow = $(head_final)/sdt_head.v
flat_head_spef_flow = $(CURDIR)/$(TOP_VIEWS)/sdt_head_$(1).spef
flat_top_netlist_signoff = $(CURDIR)/build/signoff/$(TOP)/layout/final.v
flat_top_spef_signoff = $(CURDIR)/build/signoff/$(TOP)/parasitics/$(view_cells_$(1)).spef
flat_head_netlist_signoff = $(CURDIR)/build/signoff/sdt_head/layout/final.v
flat_head_spef_signoff = $(CURDIR)/build/signoff/sdt_head/parasitics/$(view_cells_$(1)).spef
FLAT_DIR ?= build/$(TOP)/flat
FLAT_GRADES := main g135
flat_period_main = $(MAIN_PERIOD_NS)
flat_period_g135 = $(GRADE_PERIOD_NS)
flat_dir_main = $(FLAT_DIR)
flat_dir_g135 = $(FLAT_DIR)_g135

# $(1) corner, $(2) grade: every mode at the grade's core period.
flat_run = mkdir -p $(flat_dir_$(2)); for mode in $(FLAT_MODES); do \
	  $(call top_run,flow/$(TOP)/flat_timing.tcl,flat_$(2)_$${mode}_$(1)) CORE_PERIOD_NS=$(flat_period_$(2)) \
	    FLAT_MODE=$$mode FLAT_CORNER=$(1) \
	    FLAT_LIBS="$(call view_libs,$(1)) $(call flat_queue,$(1))" \
	    FLAT_TOP_NETLIST=$(flat_top_netlist_$(FLAT_SOURCE)) FLAT_HEAD_NETLIST=$(flat_head_netlist_$(FLAT_SOURCE)) \
	    FLAT_TOP_SPEF=$(call flat_top_spef_$(FLAT_SOURCE),$(1)) FLAT_HEAD_SPEF=$(call flat_head_spef_$(FLAT_SOURCE),$(1)) \
	    FLAT_REPORT=$(CURDIR)/$(flat_dir_$(2))/$${mode}_$(1).rpt > /dev/null || exit 1; \
	done

# Both grades, each at the slow and the fast corner.
.PHONY: flat-timing-top
flat-timing-top: $(top_stages)/6_final $(TOP_VIEWS)/sdt_head_slow.lib $(TOP_VIEWS)/sdt_head_fast.lib
	$(foreach grade,$(FLAT_GRADES),$(foreach corner,slow fast,$(call flat_run,$(corner),$(grade)) && )) true
	@for grade in $(FLAT_GRADES); do dir=$(FLAT_DIR)$$(test $$grade = main || echo _$$grade); \
	  for report in $$dir/*.rpt; do \
	  printf '%-6s %-28s %s\n' $$grade $$(basename $$report .rpt) "$$(grep -m4 -E '^(worst slack|tns)' $$report | tr '\n' ' ')"; done; done
	@$(call flat_verdict,$(flat_dir_main)/*.rpt)
	@$(call flat_verdict,$(flat_dir_g135)/*.rpt)

# Every mode and corner has its report, and no worst slack is negative. The
# verdict must fail on the fast report of a top whose event outputs missed
# hold by 0.154 ns.
flat_verdict = test $$(ls $(1) | wc -l) -eq 8 && ! grep -H -E '^worst slack (max|min) -' $(1)

.PHONY: check-flat-timing-bad
check-flat-timing-bad: flat-timing-top
	rm -rf build/$(TOP)/flat_bad && mkdir -p build/$(TOP)/flat_bad
	cp $(FLAT_DIR)/*.rpt build/$(TOP)/flat_bad/
	cp tests/cases/flat_timing_hold_fast.rpt build/$(TOP)/flat_bad/func_fast.rpt
	if $(call flat_verdict,build/$(TOP)/flat_bad/*.rpt) > build/$(TOP)/flat_bad/verdict.log 2>&1; then \
	  echo "the flat timing verdict passed a negative hold slack"; false; fi
	grep -F "func_fast.rpt:worst slack min -0.154" build/$(TOP)/flat_bad/verdict.log

# BAD LAYOUTS
# Each check must fail on its bad case from tests/cases and name the fault:
# a channel widened to 33.9 um, a VSS tap moved inland, evt_valid moved to
# the west edge, the decap of one row taken out, every spare group removed,
# half the groups doubled, and late clocks at u_head0 and at one of the top's
# own flops.
bad_check = if $(1) > $(2) 2>&1; then echo "the check passed a bad case: $(2)"; false; fi; \
  grep -E "^FAIL +$(strip $(3))" $(2)

.PHONY: check-floorplan-top-bad check-layout-top-bad
check-floorplan-top-bad: $(top_stages)/3_place
	mkdir -p build/$(TOP)/check_bad
	$(call bad_check,$(call top_run,flow/check_floorplan.tcl,check_floorplan_channel) OPENROAD_EXE=$(LAYOUT_VIEWER) \
	  CHECK_LEVEL=$(TOP) CHECK_DEF=$(CURDIR)/build/$(TOP)/placed.def \
	  CHECK_EDIT=$(CURDIR)/tests/cases/floorplan_wide_channel_shimla_sdt.tcl,build/$(TOP)/check_bad/channel.log,\
	  channel of 33.9 um above u_head1)
	$(call bad_check,$(call top_run,flow/check_floorplan.tcl,check_floorplan_taps) OPENROAD_EXE=$(LAYOUT_VIEWER) \
	  CHECK_LEVEL=$(TOP) CHECK_DEF=$(CURDIR)/build/$(TOP)/placed.def \
	  CHECK_TAPS=$(CURDIR)/tests/cases/taps_inland_shimla_sdt.toml,build/$(TOP)/check_bad/taps.log,\
	  VSS taps on the north edge: 3$(comma) 3 on the net's TopMetal2$(comma) 2 in the margin under a pin)
	$(call bad_check,$(call top_run,flow/check_floorplan.tcl,check_floorplan_pins) OPENROAD_EXE=$(LAYOUT_VIEWER) \
	  CHECK_LEVEL=$(TOP) CHECK_DEF=$(CURDIR)/build/$(TOP)/placed.def \
	  CHECK_EDIT=$(CURDIR)/tests/cases/floorplan_pin_moved_shimla_sdt.tcl,build/$(TOP)/check_bad/pins.log,\
	  pins off their interface's edge: evt_valid \(west$(comma) target east\))

check-layout-top-bad: $(top_stages)/6_final
	mkdir -p build/$(TOP)/check_bad
	$(call bad_check,$(call check_layout,$(TOP),$(CURDIR)/$(top_results)/6_final.def,$(CURDIR)/$(top_results)/6_final.spef,$(CURDIR)/$(top_results)/6_final.sdc) \
	  CHECK_EDIT=$(CURDIR)/tests/cases/layout_decap_removed.tcl,build/$(TOP)/check_bad/decap.log,[0-9]+ of [0-9]+ row gaps .* without decap)
	$(call bad_check,$(call check_layout,$(TOP),$(CURDIR)/$(top_results)/6_final.def,$(CURDIR)/$(top_results)/6_final.spef,$(CURDIR)/$(top_results)/6_final.sdc) \
	  CHECK_EDIT=$(CURDIR)/tests/cases/layout_spares_removed.tcl,build/$(TOP)/check_bad/spares.log,632 of 632 flops further than 150 um)
	$(call bad_check,$(call check_layout,$(TOP),$(CURDIR)/$(top_results)/6_final.def,$(CURDIR)/$(top_results)/6_final.spef,$(CURDIR)/$(top_results)/6_final.sdc) \
	  CHECK_EDIT=$(CURDIR)/tests/cases/layout_spares_extra.tcl,build/$(TOP)/check_bad/spares_extra.log,[0-9]+ spare groups take (1\.2[6-9]|1\.[3-9][0-9]|[2-9]\.[0-9]+)% of the cell area)
	$(call bad_check,$(call check_layout,$(TOP),$(CURDIR)/$(top_results)/6_final.def,$(CURDIR)/$(top_results)/6_final.spef,$(CURDIR)/$(top_results)/6_final.sdc) \
	  CHECK_EDIT=$(CURDIR)/tests/cases/layout_late_clocks.tcl,build/$(TOP)/check_bad/clocks.log,clk skew among the registers of shimla_sdt)
	grep -E "^FAIL +u_head0 registers" build/$(TOP)/check_bad/clocks.log

# The partition's outline cut back to its width before freeze, and half its
# spare groups doubled.
.PHONY: check-layout-head-bad
check-layout-head-bad: $(TOP_VIEWS)/sdt_head_slow.lib
	mkdir -p build/sdt_head/check_bad
	$(call bad_check,$(call check_layout,sdt_head,$(head_final)/sdt_head.def,$(CURDIR)/$(TOP_VIEWS)/sdt_head_slow.spef,$(CURDIR)/$(TOP_VIEWS)/sdt_head_slow.sdc) \
	  CHECK_LEFS="$(view_lefs)" CHECK_LIBS="$(call view_libs,slow)" CHECK_VIEW=$(CURDIR)/$(TOP_VIEWS)/sdt_head_slow.lib \
	  CHECK_EDIT=$(CURDIR)/tests/cases/layout_outline_narrow.tcl,build/sdt_head/check_bad/outline.log,utilization after the tree 5[3-9])
	$(call bad_check,$(call check_layout,sdt_head,$(head_final)/sdt_head.def,$(CURDIR)/$(TOP_VIEWS)/sdt_head_slow.spef,$(CURDIR)/$(TOP_VIEWS)/sdt_head_slow.sdc) \
	  CHECK_LEFS="$(view_lefs)" CHECK_LIBS="$(call view_libs,slow)" CHECK_VIEW=$(CURDIR)/$(TOP_VIEWS)/sdt_head_slow.lib \
	  CHECK_EDIT=$(CURDIR)/tests/cases/layout_spares_extra.tcl,build/sdt_head/check_bad/spares_extra.log,[0-9]+ spare groups take (1\.2[6-9]|1\.[3-9][0-9]|[2-9]\.[0-9]+)% of the cell area)

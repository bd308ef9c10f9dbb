# CORE PERIOD
# The constraints take the core clock's period from CORE_PERIOD_NS alone.
# One layout serves both grades: it is built at the 135 MHz grade's period,
# and the main sign-off times it at the specification's 115 MHz.
MAIN_PERIOD_NS := 8.695
GRADE_PERIOD_NS := 7.407
LAYOUT_PERIOD_NS := $(GRADE_PERIOD_NS)

# LAYOUT
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_TOOL := /usr/local/bin/laypnr
LAYOUT_VIEWER := $(shell command -v openroad)
LAYOUT_CORES := 6
LAYOUT_LEVELS := sdt_head shimla_sdt
LAYOUT_VARIANT ?= base

layout_work = build/$(1)/flow
layout_results = build/$(1)/flow/results/ihp-sg13g2/$(1)/$(LAYOUT_VARIANT)
layout_stamps = build/$(1)/flow/stamps/$(LAYOUT_VARIANT)
layout_outputs = build/$(1)$(if $(filter base,$(LAYOUT_VARIANT)),,/$(LAYOUT_VARIANT))

LAYOUT_NETLIST_sdt_head ?= build/sdt_head/synth/sdt_head.v
LAYOUT_SDC_sdt_head ?= flow/constraints/sdt_head/flow.sdc
LAYOUT_NETLIST_shimla_sdt ?= build/shimla_sdt/synth/shimla_sdt.v
LAYOUT_SDC_shimla_sdt ?= flow/constraints/shimla_sdt/flow.sdc

# PARTITION VIEWS AT THE TOP
LAYOUT_VIEWS = $(call layout_outputs,sdt_head)/views
LAYOUT_INPUTS_shimla_sdt = $(addprefix $(LAYOUT_VIEWS)/sdt_head,.lef _slow.lib _typ.lib _fast.lib)
LAYOUT_FLOW_VARIABLES_shimla_sdt = PARTITION_VIEWS=$(CURDIR)/$(LAYOUT_VIEWS)

# PARTITION CLOCK TREE
# The partition's script builds the whole tree, so the tree step only keeps
# it, and the trunk's layers are set by the router's own command.
LAYOUT_FLOW_VARIABLES_sdt_head = CTS_ARGS=-keep_tree CLOCK_LAYERS_TCL=$(CURDIR)/tools/clock_layers.tcl

# STAGE INPUTS
# Scripts that no stage list names are floorplan inputs.
LAYOUT_PLACE_SCRIPTS := scan_clock.tcl scan_stitch.tcl scan_ports.tcl post_place.tcl anchors.tcl
LAYOUT_CTS_SCRIPTS := spare_cells.tcl clock_tree.tcl post_cts.tcl
LAYOUT_ROUTE_SCRIPTS := port_antennas.tcl decap.tcl
LAYOUT_GDS_SCRIPTS := fill.py
LAYOUT_LATER_SCRIPTS := abstract.tcl picture.tcl timing.tcl
LAYOUT_STAGE_SCRIPTS = $(LAYOUT_PLACE_SCRIPTS) $(LAYOUT_CTS_SCRIPTS) $(LAYOUT_ROUTE_SCRIPTS) \
  $(LAYOUT_GDS_SCRIPTS) $(LAYOUT_LATER_SCRIPTS)
layout_constraints = $(filter-out $(foreach other,$(filter-out $(1),$(LAYOUT_LEVELS)),flow/constraints/$(other)/%),\
  $(shell find flow/constraints -type f 2>/dev/null | sort))
layout_scripts = $(wildcard flow/$(1)/*.tcl flow/sdt_head/*.tcl flow/$(1)/*.py flow/sdt_head/*.py flow/$(1)/*.toml)
layout_floorplan_inputs = $(LAYOUT_NETLIST_$(1)) $(LAYOUT_SDC_$(1)) $(call layout_constraints,$(1)) \
  $(LAYOUT_INPUTS_$(1)) tools/flow.mk \
  $(filter-out $(foreach script,$(LAYOUT_STAGE_SCRIPTS),%/$(script)),$(call layout_scripts,$(1)))
layout_stage_inputs = $(filter $(foreach script,$(2),%/$(script)),$(call layout_scripts,$(1)))

# SETTINGS BY STAGE
# A stage hashes only its own part of the level's config.mk, from its heading
# in capitals to the next one, so that a routing setting leaves placement
# alone. The floorplan takes everything above the placement's heading.
layout_hash := \#
layout_config = flow/$(1)/config.mk
layout_settings_head = awk '/^$$(layout_hash) PLACE$$$$/ {exit} {print}' $(call layout_config,$(1))
layout_settings_part = awk '/^$$(layout_hash) [A-Z][A-Z ]*$$$$/ {on = ($$$$0 == "$$(layout_hash) $(2)")} on' \
  $(call layout_config,$(1))

# Every variable reaches the flow on its command line, so that its own
# sub-makes see the same values.
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  PROJECT_ROOT=$(CURDIR) \
  WORK_HOME=$(CURDIR)/$(call layout_work,$(1)) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(LAYOUT_NETLIST_$(1)) \
  SDC_FILE=$(CURDIR)/$(LAYOUT_SDC_$(1)) \
  OPENROAD_EXE=$(LAYOUT_TOOL) \
  NUM_CORES=$(LAYOUT_CORES) \
  FLOW_VARIANT=$(LAYOUT_VARIANT) \
  CORE_PERIOD_NS=$(LAYOUT_PERIOD_NS) \
  $(LAYOUT_FLOW_VARIABLES_$(1))

layout_run = $(call layout_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(3)

# A stage's hash file changes only when the content of its inputs does, and
# the stage then runs its steps unconditionally: the flow's own rules go by
# time stamps and would redo every stage from its Yosys step on.
define layout_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(filter-out layout-force,$^)); $(LAYOUT_SETTINGS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: layout-force

define layout_level
$(call layout_stamps,$(1))/floorplan.sha: LAYOUT_SETTINGS = $(call layout_settings_head,$(1))
$(call layout_stamps,$(1))/floorplan.sha: $(call layout_floorplan_inputs,$(1)) layout-force
	$$(layout_stamp)

$(call layout_stamps,$(1))/place.sha: LAYOUT_SETTINGS = $(call layout_settings_part,$(1),PLACE)
$(call layout_stamps,$(1))/place.sha: $(call layout_stage_inputs,$(1),$(LAYOUT_PLACE_SCRIPTS)) layout-force
	$$(layout_stamp)

$(call layout_stamps,$(1))/cts.sha: LAYOUT_SETTINGS = $(call layout_settings_part,$(1),CLOCK TREE)
$(call layout_stamps,$(1))/cts.sha: $(call layout_stage_inputs,$(1),$(LAYOUT_CTS_SCRIPTS)) tools/clock_layers.tcl layout-force
	$$(layout_stamp)

$(call layout_stamps,$(1))/route.sha: LAYOUT_SETTINGS = $(call layout_settings_part,$(1),ROUTE)
$(call layout_stamps,$(1))/route.sha: $(call layout_stage_inputs,$(1),$(LAYOUT_ROUTE_SCRIPTS)) layout-force
	$$(layout_stamp)

$(call layout_stamps,$(1))/final.sha: LAYOUT_SETTINGS = $(call layout_settings_part,$(1),FINAL)
$(call layout_stamps,$(1))/final.sha: layout-force
	$$(layout_stamp)

# The fill goes into the stream alone, so a change to it leaves the database
# and the views as they are.
$(call layout_stamps,$(1))/gds.sha: LAYOUT_SETTINGS = true
$(call layout_stamps,$(1))/gds.sha: $(call layout_stage_inputs,$(1),$(LAYOUT_GDS_SCRIPTS)) layout-force
	$$(layout_stamp)

# FLOORPLAN
# The netlist and constraints stand in for the Yosys step's results.
$(call layout_results,$(1))/2_floorplan.odb: $(call layout_stamps,$(1))/floorplan.sha
	mkdir -p $(call layout_results,$(1))
	cp $(LAYOUT_NETLIST_$(1)) $(call layout_results,$(1))/1_2_yosys.v
	cp $(LAYOUT_SDC_$(1)) $(call layout_results,$(1))/1_2_yosys.sdc
	$(call layout_flow,$(1)) do-1_synth do-floorplan

# PLACEMENT
$(call layout_results,$(1))/3_place.odb: $(call layout_results,$(1))/2_floorplan.odb $(call layout_stamps,$(1))/place.sha
	$(call layout_flow,$(1)) do-place

# CLOCK TREE
$(call layout_results,$(1))/4_cts.odb: $(call layout_results,$(1))/3_place.odb $(call layout_stamps,$(1))/cts.sha
	$(call layout_flow,$(1)) do-cts

# ROUTING
# Global and detailed routing, then the row fill.
$(call layout_results,$(1))/5_route.odb: $(call layout_results,$(1))/4_cts.odb $(call layout_stamps,$(1))/route.sha
	$(call layout_flow,$(1)) do-route

# FINAL DATABASE, DEF, NETLIST AND PARASITICS
$(call layout_results,$(1))/6_final.def: $(call layout_results,$(1))/5_route.odb $(call layout_stamps,$(1))/final.sha
	$(call layout_flow,$(1)) do-finish

# GDS
# The layout is streamed with the macros' and cells' layouts, and the fill
# goes into the top cell of that stream alone.
$(call layout_outputs,$(1))/final/$(1).gds: $(call layout_results,$(1))/6_final.def $(call layout_stamps,$(1))/gds.sha
	mkdir -p $$(@D)
	$(call layout_flow,$(1)) do-gds
	klayout -b -r $(CURDIR)/flow/sdt_head/fill.py \
	  -rd input=$(CURDIR)/$(call layout_results,$(1))/6_final.gds -rd output=$(CURDIR)/$$@ \
	  -rd top=$(1) -rd def_file=$(CURDIR)/$$< > $(call layout_work,$(1))/logs/ihp-sg13g2/$(1)/$(LAYOUT_VARIANT)/6_fill_gds.log 2>&1 \
	  || { tail -20 $(call layout_work,$(1))/logs/ihp-sg13g2/$(1)/$(LAYOUT_VARIANT)/6_fill_gds.log; false; }
	cp $(call layout_results,$(1))/6_final.def $$(@D)/$(1).def
	cp $(call layout_results,$(1))/6_final.v $$(@D)/$(1).v

# DEF AND NETLIST
# The open tools can't read this database, so they get the DEF.
$(call layout_outputs,$(1))/placed.def: $(call layout_results,$(1))/3_place.odb
	mkdir -p $$(@D)
	ODB_FILE=$$< DEF_FILE=$$@ $(LAYOUT_TOOL) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl

$(call layout_outputs,$(1))/placed.v: $(call layout_results,$(1))/3_place.odb
	mkdir -p $$(@D)
	ODB_FILE=$$< VERILOG_FILE=$$@ $(LAYOUT_TOOL) -exit -no_init $(FLOW_HOME)/scripts/write_verilog.tcl

# PLACEMENT REPORTS
$(call layout_outputs,$(1))/placed_timing.rpt: $(call layout_results,$(1))/3_place.odb flow/sdt_head/timing.tcl
	mkdir -p $$(@D)
	$(call layout_run,$(1),flow/sdt_head/timing.tcl,placed_timing) TIMING_REPORT=$(CURDIR)/$$@

$(call layout_outputs,$(1))/placed_congestion.rpt: $(call layout_results,$(1))/3_place.odb tools/congestion.tcl
	mkdir -p $$(@D)
	$(call layout_run,$(1),tools/congestion.tcl,placed_congestion) CONGESTION_REPORT=$(CURDIR)/$$@

$(call layout_outputs,$(1))/placed.png: $(call layout_outputs,$(1))/placed.def flow/sdt_head/picture.tcl
	mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen $(call layout_run,$(1),flow/sdt_head/picture.tcl,placed_picture) \
	  OPENROAD_EXE=$(LAYOUT_VIEWER) PICTURE_DEF=$(CURDIR)/$$< PICTURE_PNG=$(CURDIR)/$$@ PICTURE_RESOLUTION=1.2

# FLOORPLAN CHECK
check-floorplan-$(1): $(call layout_outputs,$(1))/placed.def
	$(call layout_run,$(1),flow/check_floorplan.tcl,check_floorplan) OPENROAD_EXE=$(LAYOUT_VIEWER) \
	  CHECK_LEVEL=$(1) CHECK_DEF=$(CURDIR)/$$<

# VIEWS
# One corner a session, from the final database and its parasitics.
$(call layout_outputs,$(1))/views/$(1)_slow.lib $(call layout_outputs,$(1))/views/$(1).lef &: \
    $(call layout_results,$(1))/6_final.def flow/sdt_head/abstract.tcl
	$(call layout_run,$(1),flow/sdt_head/abstract.tcl,views_slow) \
	  VIEW_CORNER=slow VIEW_SOURCE=6_final VIEW_DIR=$(CURDIR)/$(call layout_outputs,$(1))/views
	test -s $(call layout_outputs,$(1))/views/$(1)_slow.lib -a -s $(call layout_outputs,$(1))/views/$(1).lef

$(call layout_outputs,$(1))/views/$(1)_typ.lib: $(call layout_results,$(1))/6_final.def flow/sdt_head/abstract.tcl
	$(call layout_run,$(1),flow/sdt_head/abstract.tcl,views_typ) \
	  VIEW_CORNER=typ VIEW_SOURCE=6_final VIEW_DIR=$(CURDIR)/$(call layout_outputs,$(1))/views
	test -s $$@

$(call layout_outputs,$(1))/views/$(1)_fast.lib: $(call layout_results,$(1))/6_final.def flow/sdt_head/abstract.tcl
	$(call layout_run,$(1),flow/sdt_head/abstract.tcl,views_fast) \
	  VIEW_CORNER=fast VIEW_SOURCE=6_final VIEW_DIR=$(CURDIR)/$(call layout_outputs,$(1))/views
	test -s $$@

.PHONY: floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) def-$(1) reports-$(1) views-$(1) \
  check-floorplan-$(1)
floorplan-$(1): $(call layout_results,$(1))/2_floorplan.odb
place-$(1): $(call layout_results,$(1))/3_place.odb
cts-$(1): $(call layout_results,$(1))/4_cts.odb
route-$(1): $(call layout_results,$(1))/5_route.odb
final-$(1): $(call layout_outputs,$(1))/final/$(1).gds
def-$(1): $(call layout_outputs,$(1))/placed.def $(call layout_outputs,$(1))/placed.v
reports-$(1): $(addprefix $(call layout_outputs,$(1))/,placed_timing.rpt placed_congestion.rpt placed.png)
views-$(1): $(addprefix $(call layout_outputs,$(1))/views/$(1),.lef _slow.lib _typ.lib _fast.lib)
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# BAD FLOORPLAN
# The check must fail on a floorplan with the zone SRAM's pins facing the
# core edge and a pixel pin on the east edge, and name both faults.
.PHONY: check-floorplan-bad
check-floorplan-bad:
	mkdir -p build/sdt_head/check_bad
	if $(call layout_run,sdt_head,flow/check_floorplan.tcl,check_floorplan_bad) OPENROAD_EXE=$(LAYOUT_VIEWER) \
	    CHECK_LEVEL=sdt_head CHECK_DEF=$(CURDIR)/tests/cases/floorplan_bad_sdt_head.def \
	    > build/sdt_head/check_bad/check.log 2>&1; then \
	  echo "the floorplan check passed a bad floorplan"; false; fi
	grep -F "FAIL  u_zone.g_64x64.u_macro turned R0, allowed MX" build/sdt_head/check_bad/check.log
	grep -F "FAIL  u_zone.g_64x64.u_macro pins face south, target north" build/sdt_head/check_bad/check.log
	grep -F "FAIL  pins off their interface's edge: pix_valid (east, target west)" build/sdt_head/check_bad/check.log

# README PICTURE
# A small copy of the partition's placed layout, committed under doc/images.
doc/images/sdt_head_placed.png: $(call layout_outputs,sdt_head)/placed.def flow/sdt_head/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(call layout_run,sdt_head,flow/sdt_head/picture.tcl,readme_picture) \
	  OPENROAD_EXE=$(LAYOUT_VIEWER) PICTURE_DEF=$(CURDIR)/$< PICTURE_PNG=$(CURDIR)/$@ PICTURE_RESOLUTION=2.6

# ROUTED PICTURE
doc/images/sdt_head_routed.png: $(call layout_outputs,sdt_head)/final/sdt_head.gds flow/sdt_head/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(call layout_run,sdt_head,flow/sdt_head/picture.tcl,routed_picture) \
	  OPENROAD_EXE=$(LAYOUT_VIEWER) PICTURE_DEF=$(CURDIR)/$(call layout_outputs,sdt_head)/final/sdt_head.def \
	  PICTURE_PNG=$(CURDIR)/$@ PICTURE_RESOLUTION=4.2

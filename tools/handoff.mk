# HAND-OFF VIEWS
# Each set goes into a folder of its own, written from its routed database.
# The partition's abstract and Liberty are its own views, copied. The
# targets here need the layouts' final outputs and name no layout stage, so
# a layout run remakes what it changed and nothing else.
HANDOFF := build/handoff
HANDOFF_CORES := 4
HANDOFF_CORNERS := slow typ fast
HANDOFF_RC := nom
HANDOFF_RC_CORNERS := min nom max

# SETS
# A set is named after its folder, and its files and cells after the level
# whose flow writes it. A layout variant of a level's flow can give another set.
HANDOFF_LEVELS := sdt_head $(TOP)
handoff_level_sdt_head = sdt_head
handoff_level_$(TOP) = $(TOP)

# $(1) set, $(2) script, $(3) log name, $(4) the script's variables. Each
# session writes its log under build/handoff/logs and shows its end on a
# failure.
handoff_session = $(call layout_run,$(handoff_level_$(1)),flow/handoff/$(2).tcl,$(3))$(if $(handoff_variant_$(1)), \
  FLOW_VARIANT=$(handoff_variant_$(1))) NUM_CORES=$(HANDOFF_CORES) \
  LOG_DIR=$(CURDIR)/$(HANDOFF)/logs/$(1) $(4) > /dev/null \
  || { tail -n 20 $(HANDOFF)/logs/$(1)/$(3).log; false; }

# ROUTED LAYOUTS
# The GDS recipe of each level also copies its final netlist beside it.
handoff_final_sdt_head = $(call layout_outputs,sdt_head)/final/sdt_head
handoff_final_$(TOP) = $(top_routed)/$(TOP)
handoff_db_sdt_head = $(CURDIR)/$(call layout_results,sdt_head)/6_final.odb
handoff_db_$(TOP) = $(CURDIR)/$(top_results)/6_final.odb
handoff_flow_sdc_$(TOP) = $(CURDIR)/$(top_results)/6_final.sdc

# LIBRARIES
# The top reads its partitions through the views that its own flow used,
# and the queue SRAM beside the cells.
handoff_queue = $(patsubst %_$(view_macro_slow).lib,%,$(notdir $(call flat_queue,slow)))
handoff_libs_sdt_head = $(call view_libs,$(1))
handoff_libs_$(TOP) = $(call view_libs,$(1)) $(call flat_queue,$(1)) $(TOP_VIEWS)/sdt_head_$(1).lib
handoff_received_sdt_head = $(call view_libs,$(1))
handoff_received_$(TOP) = $(firstword $(call view_libs,$(1))) $(call flat_queue,$(1)) \
  $(HANDOFF)/sdt_head/sdt_head_$(1).lib

# The partition's set carries the kit's cells and its SRAMs, and the top's
# takes that netlist whole, with the queue SRAM.
handoff_cdl_sdt_head = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl \
  $(foreach macro,$(view_macros),$(view_srams)/cdl/$(macro).cdl)
handoff_cdl_$(TOP) = $(HANDOFF)/sdt_head/sdt_head.cdl $(view_srams)/cdl/$(handoff_queue).cdl

# CONSTRAINT CHECKS
# $(1) set, $(2) SDC. It must stand alone: no line sources a file or
# names a path on this machine, and it reads back at the slow and the fast
# corner onto the set's hand-off netlist, every object query matching.
handoff_sdc_text = awk '/^[[:space:]]*\#/ {next} \
  /(^|[[:space:][{;])source[[:space:]]/ || /(^|[[:space:]{"])\/[A-Za-z]/ {print FILENAME ":" FNR ": " $$0; bad = 1} \
  END {exit bad}' $(1) || { echo "SDC FAIL $(1) does not stand alone"; false; }
handoff_read_back = { $(call handoff_session,$(1),read_back,read_back_$(basename $(notdir $(2)))_$(3),\
  HANDOFF_SDC=$(CURDIR)/$(2) HANDOFF_NETLIST=$(CURDIR)/$(HANDOFF)/$(1)/$(handoff_level_$(1)).v \
  HANDOFF_LIBS="$(call handoff_received_$(handoff_level_$(1)),$(3))"); }
handoff_sdc_check = $(call handoff_sdc_text,$(2)) && $(call handoff_read_back,$(1),$(2),slow) \
  && $(call handoff_read_back,$(1),$(2),fast) && echo "SDC PASS $(2)"

# $(1) set, $(2) level
define handoff_set
# GDS AND NETLISTS
$(HANDOFF)/$(1)/$(2).gds: $(handoff_final_$(1)).gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2).v: $(handoff_final_$(1)).gds
	mkdir -p $$(@D)
	cp $(handoff_final_$(1)).v $$@

$(HANDOFF)/$(1)/$(2).cdl: $(handoff_final_$(1)).gds flow/handoff/netlist.tcl $(handoff_cdl_$(2))
	mkdir -p $$(@D)
	@echo "LVS netlist of $(1)"
	@$$(call handoff_session,$(1),netlist,netlist,HANDOFF_DB=$(handoff_db_$(1)) \
	  HANDOFF_CDL=$(CURDIR)/$$@ HANDOFF_CDL_LIBRARY="$(handoff_cdl_$(2))")
	grep -q "^\.SUBCKT $(2) " $$@

# PARASITICS
# One file for each resistance corner; the views and the mode constraints
# read the nominal one.
$(foreach rc,$(HANDOFF_RC_CORNERS),$(HANDOFF)/$(1)/$(2)_$(rc).spef): $(HANDOFF)/$(1)/$(2)_%.spef: \
    $(handoff_final_$(1)).gds flow/handoff/parasitics.tcl
	mkdir -p $$(@D)
	@echo "parasitics of $(1), $$* resistance"
	@$$(call handoff_session,$(1),parasitics,parasitics_$$*,HANDOFF_DB=$(handoff_db_$(1)) HANDOFF_RC=$$* HANDOFF_SPEF=$(CURDIR)/$$@)
	test -s $$@

# MODES
# Each mode's constraints as the sign-off reads them, resolved on the routed
# layout at the flow's corners, then checked: the 115 MHz grade's under the
# level's name, the 135 MHz grade's with _g135 after it.
$(HANDOFF)/$(1)/$(2)_%.sdc: flow/constraints/$(2)/%.sdc $(handoff_final_$(1)).gds \
    $(HANDOFF)/$(1)/$(2)_$(HANDOFF_RC).spef $(HANDOFF)/$(1)/$(2).v flow/handoff/constraints.tcl \
    flow/handoff/read_back.tcl $(call layout_constraints,$(2)) \
    $(call handoff_libs_$(2),slow) $(call handoff_libs_$(2),fast) \
    $(call handoff_received_$(2),slow) $(call handoff_received_$(2),fast)
	@echo "constraints of $(1), mode $$*"
	@$$(call handoff_session,$(1),constraints,constraints_$$*,HANDOFF_DB=$(handoff_db_$(1)) \
	  HANDOFF_SPEF=$(CURDIR)/$(HANDOFF)/$(1)/$(2)_$(HANDOFF_RC).spef HANDOFF_MODE_SDC=$$< \
	  HANDOFF_SDC=$(CURDIR)/$$@ HANDOFF_CORNERS="slow fast" CORE_PERIOD_NS=$(MAIN_PERIOD_NS) \
	  HANDOFF_LIBS_slow="$(call handoff_libs_$(2),slow)" HANDOFF_LIBS_fast="$(call handoff_libs_$(2),fast)")
	@$$(call handoff_sdc_check,$(1),$$@)

$(HANDOFF)/$(1)/$(2)_g135_%.sdc: flow/constraints/$(2)/%.sdc $(handoff_final_$(1)).gds \
    $(HANDOFF)/$(1)/$(2)_$(HANDOFF_RC).spef $(HANDOFF)/$(1)/$(2).v flow/handoff/constraints.tcl \
    flow/handoff/read_back.tcl $(call layout_constraints,$(2)) \
    $(call handoff_libs_$(2),slow) $(call handoff_libs_$(2),fast) \
    $(call handoff_received_$(2),slow) $(call handoff_received_$(2),fast)
	@echo "constraints of $(1), mode $$*, 135 MHz"
	@$$(call handoff_session,$(1),constraints,constraints_g135_$$*,HANDOFF_DB=$(handoff_db_$(1)) \
	  HANDOFF_SPEF=$(CURDIR)/$(HANDOFF)/$(1)/$(2)_$(HANDOFF_RC).spef HANDOFF_MODE_SDC=$$< \
	  HANDOFF_SDC=$(CURDIR)/$$@ HANDOFF_CORNERS="slow fast" CORE_PERIOD_NS=$(GRADE_PERIOD_NS) \
	  HANDOFF_LIBS_slow="$(call handoff_libs_$(2),slow)" HANDOFF_LIBS_fast="$(call handoff_libs_$(2),fast)")
	@$$(call handoff_sdc_check,$(1),$$@)

.PHONY: handoff-$(1)
handoff-$(1): $(addprefix $(HANDOFF)/$(1)/$(2),.gds .v .cdl .lef $(foreach rc,$(HANDOFF_RC_CORNERS),_$(rc).spef) \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(FLAT_MODES),_$(mode).sdc _g135_$(mode).sdc))
endef
$(foreach set,$(HANDOFF_LEVELS),$(eval $(call handoff_set,$(set),$(handoff_level_$(set)))))

# PARTITION VIEWS
$(HANDOFF)/sdt_head/sdt_head.lef: $(LAYOUT_VIEWS)/sdt_head.lef scripts/lef_antennas.py
	mkdir -p $(@D)
	cp $< $@
	python3 scripts/lef_antennas.py $@

$(HANDOFF)/sdt_head/sdt_head_%.lib: $(LAYOUT_VIEWS)/sdt_head_%.lib
	mkdir -p $(@D)
	cp $< $@

# TOP VIEWS
# Abstract, and Liberty one corner a session from the flow's final
# constraints. $(1) set, $(2) level.
define handoff_top_abstract
$(HANDOFF)/$(1)/$(2).lef: $(handoff_final_$(1)).gds flow/handoff/abstract.tcl scripts/lef_antennas.py
	mkdir -p $$(@D)
	@echo "abstract of $(1)"
	@$$(call handoff_session,$(1),abstract,abstract,HANDOFF_DB=$(handoff_db_$(1)) HANDOFF_LEF=$(CURDIR)/$$@)
	grep "^antenna areas added" $(HANDOFF)/logs/$(1)/abstract.log || true
	python3 scripts/lef_antennas.py $$@
endef

# $(1) set, $(2) level, $(3) corner
define handoff_top_liberty
$(HANDOFF)/$(1)/$(2)_$(3).lib: $(handoff_final_$(1)).gds $(HANDOFF)/$(1)/$(2)_$(HANDOFF_RC).spef \
    flow/handoff/liberty.tcl $(call handoff_libs_$(2),$(3))
	mkdir -p $$(@D)
	@echo "Liberty of $(1) at the $(3) corner"
	@$$(call handoff_session,$(1),liberty,liberty_$(3),HANDOFF_DB=$(handoff_db_$(1)) \
	  HANDOFF_CORNER=$(3) HANDOFF_LIBS="$(call handoff_libs_$(2),$(3))" \
	  HANDOFF_FLOW_SDC=$(handoff_flow_sdc_$(1)) \
	  HANDOFF_SPEF=$(CURDIR)/$(HANDOFF)/$(1)/$(2)_$(HANDOFF_RC).spef HANDOFF_LIBERTY=$(CURDIR)/$$@)
	grep -q "^library ($(2)_$(3))" $$@
endef
$(foreach set,$(TOP),$(eval $(call handoff_top_abstract,$(set),$(handoff_level_$(set)))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_liberty,$(set),$(handoff_level_$(set)),$(corner)))))

.PHONY: handoff
handoff: $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))

# BAD HAND-OFF VIEWS
# Each check must fail on its bad case and name the fault: constraints that
# source the sign-off's helper, constraints that name a pixel port the
# partition lacks, and an abstract with an input pin that gives no gate area.
.PHONY: handoff-bad
handoff-bad: $(HANDOFF)/sdt_head/sdt_head.v
	mkdir -p $(HANDOFF)/bad
	@if ( $(call handoff_sdc_check,sdt_head,tests/cases/handoff_sdc_source.sdc) ) > $(HANDOFF)/bad/source.log 2>&1; then \
	  echo "the constraint check passed a bad case: handoff_sdc_source.sdc"; false; fi
	grep -F "handoff_sdc_source.sdc:5: source /opt/signoff/sdc.tcl" $(HANDOFF)/bad/source.log
	@if ( $(call handoff_sdc_check,sdt_head,tests/cases/handoff_sdc_unmatched.sdc) ) > $(HANDOFF)/bad/unmatched.log 2>&1; then \
	  echo "the constraint check passed a bad case: handoff_sdc_unmatched.sdc"; false; fi
	grep -E "get_ports .*pix_data\[16\].* matches nothing" $(HANDOFF)/bad/unmatched.log
	@if python3 scripts/lef_antennas.py tests/cases/handoff_lef_no_antenna.lef > $(HANDOFF)/bad/antenna.log 2>&1; then \
	  echo "the antenna check passed a bad case: handoff_lef_no_antenna.lef"; false; fi
	grep -F "ANTENNA FAIL sdt_head: pix_valid (input) has no ANTENNAGATEAREA" $(HANDOFF)/bad/antenna.log

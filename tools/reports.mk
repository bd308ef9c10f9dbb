# LAYOUT REPORTS
# Timing of every mode at the slow and the fast corner, power and static IR
# drop on the workload at the typical corner, for each level's routed
# database and its flow parasitics. Every input is named by full path, so
# that no layout target runs from here: the reports take the layouts that
# stand and run again when they change.
REPORT_DIR := build/reports
REPORT_THREADS := 4
REPORT_MODES = $(FLAT_MODES)
REPORT_CORNERS := slow fast
report_run = $(LAYOUT_TOOL) -exit -no_init -threads $(REPORT_THREADS)

report_db_sdt_head = $(CURDIR)/$(call layout_results,sdt_head)/6_final.odb
report_spef_sdt_head = $(CURDIR)/$(call layout_results,sdt_head)/6_final.spef
report_db_shimla_sdt = $(CURDIR)/$(top_results)/6_final.odb
report_spef_shimla_sdt = $(CURDIR)/$(top_results)/6_final.spef

# The top reads its partitions through the timing views it wrote itself.
report_views_sdt_head =
report_views_shimla_sdt = $(CURDIR)/$(TOP_VIEWS)/sdt_head_$(1).lib
report_libs_sdt_head = $(call view_libs,$(1))
report_libs_shimla_sdt = $(call view_libs,$(1)) $(call flat_queue,$(1)) $(report_views_shimla_sdt)

# The workload's activity, from the sign-off's run of the bench on the final
# netlist. It is never made here.
report_activity = $(CURDIR)/build/signoff/$(1)/activity/activity.tcl
report_partition_power_shimla_sdt = $(REPORT_DIR)/sdt_head/power.rpt

$(CURDIR)/build/signoff/%/activity/activity.tcl:
	@echo "the workload's activity $@ is missing: run the sign-off of $* first"; false

# $(1) level, $(2) script, $(3) log name, $(4) variables
# The layout reports are those of the main grade, 115 MHz.
report_session = mkdir -p $(REPORT_DIR)/$(1)/logs; \
  CORE_PERIOD_NS=$(MAIN_PERIOD_NS) $(4) REPORT_LEVEL=$(1) REPORT_CONFIG=$(REPORT_DIR)/$(1)/config.tcl \
  REPORT_DB=$(report_db_$(1)) REPORT_SPEF=$(report_spef_$(1)) \
  $(report_run) $(2) > $(REPORT_DIR)/$(1)/logs/$(3).log 2>&1 \
  || { tail -20 $(REPORT_DIR)/$(1)/logs/$(3).log; false; }

define report_level
$(REPORT_DIR)/$(1)/config.tcl: scripts/report_config.py $(wildcard signoff/$(1).toml signoff/$(1).limits.toml flow/$(1)/taps.toml)
	mkdir -p $$(@D)
	python3 scripts/report_config.py signoff/$(1).toml > $$@

# POWER AND IR DROP
$(REPORT_DIR)/$(1)/power.rpt: $(report_db_$(1)) $(report_spef_$(1)) $(call report_libs_$(1),typ) \
    $(call report_activity,$(1)) $(call layout_constraints,$(1)) $(report_partition_power_$(1)) \
    flow/reports/power.tcl $(REPORT_DIR)/$(1)/config.tcl
	$$(call report_session,$(1),flow/reports/power.tcl,power,\
	  REPORT_LIBS="$(call report_libs_$(1),typ)" REPORT_ACTIVITY=$(call report_activity,$(1)) \
	  REPORT_PARTITION_POWER=$(report_partition_power_$(1)) REPORT_DIR=$(REPORT_DIR)/$(1) REPORT_FILE=$$@)

$(REPORT_DIR)/$(1)/ir_map.png: $(REPORT_DIR)/$(1)/power.rpt scripts/drop_map.py
	python3 scripts/drop_map.py $$< $(REPORT_DIR)/$(1)/VDD.voltage.csv $(REPORT_DIR)/$(1)/VSS.voltage.csv $$@ \
	  --blocks $(REPORT_DIR)/$(1)/blocks.csv
endef

# TIMING
# One mode and corner a session.
define report_timing
$(REPORT_DIR)/$(1)/timing_$(2)_$(3).rpt: $(report_db_$(1)) $(report_spef_$(1)) $(call report_libs_$(1),$(3)) \
    $(call layout_constraints,$(1)) flow/reports/timing.tcl $(REPORT_DIR)/$(1)/config.tcl
	$$(call report_session,$(1),flow/reports/timing.tcl,timing_$(2)_$(3),\
	  REPORT_MODE=$(2) REPORT_CORNER=$(3) REPORT_SDC=flow/constraints/$(1)/$(2).sdc \
	  REPORT_LIBS="$(call report_libs_$(1),$(3))" REPORT_VIEWS="$(call report_views_$(1),$(3))" REPORT_FILE=$$@)
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call report_level,$(level))))
$(foreach level,$(LAYOUT_LEVELS),$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),\
  $(eval $(call report_timing,$(level),$(mode),$(corner))))))

# SUMMARY
# Every report is parsed whole, and a missing section or an unknown line
# fails the target.
report_files = $(foreach level,$(LAYOUT_LEVELS),$(REPORT_DIR)/$(level)/power.rpt $(REPORT_DIR)/$(level)/ir_map.png \
  $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(REPORT_DIR)/$(level)/timing_$(mode)_$(corner).rpt)))

$(REPORT_DIR)/summary.txt: $(report_files) scripts/check_reports.py
	python3 scripts/check_reports.py summary --modes $(REPORT_MODES) --corners $(REPORT_CORNERS) --out $@ \
	  $(foreach level,$(LAYOUT_LEVELS),$(level)=$(REPORT_DIR)/$(level)) > /dev/null

$(REPORT_DIR)/$(TOP)_ir.png: $(REPORT_DIR)/$(TOP)/ir_map.png
	cp $< $@

.PHONY: reports check-reports-bad
reports: $(REPORT_DIR)/summary.txt $(REPORT_DIR)/$(TOP)_ir.png
	@cat $<

# BAD REPORT
# The check must fail on a timing report that a session left cut off in its
# interfaces, and name the section that is missing.
check-reports-bad:
	mkdir -p $(REPORT_DIR)/check_bad
	if python3 scripts/check_reports.py timing tests/cases/reports_timing_cut.rpt > $(REPORT_DIR)/check_bad/timing.log 2>&1; then \
	  echo "the report check passed a cut report"; false; fi
	grep -F "REPORT FAIL tests/cases/reports_timing_cut.rpt: section 'CLOCKS' is missing" $(REPORT_DIR)/check_bad/timing.log

# POWER AND CLOCK BASELINE
# Power by group on the workload at the typical corner, the clock trees at
# the slow corner and the register bits behind clock gates and enable
# multiplexers, for each level's routed database. The slow session runs
# first and the typical one joins its sections into the report. The top's
# partition views are read but not named as inputs, so that no view is
# remade from here.
baseline_libs_sdt_head = $(call view_libs,$(1))
baseline_libs_shimla_sdt = $(call view_libs,$(1)) $(call flat_queue,$(1)) $(call report_views_shimla_sdt,$(1))
baseline_partition_shimla_sdt = $(REPORT_DIR)/sdt_head/baseline.rpt

define baseline_level
$(REPORT_DIR)/$(1)/baseline_slow.part: $(report_db_$(1)) $(report_spef_$(1)) $(call view_libs,slow) \
    $(call layout_constraints,$(1)) flow/reports/baseline.tcl $(REPORT_DIR)/$(1)/config.tcl
	$$(call report_session,$(1),flow/reports/baseline.tcl,baseline_slow,\
	  REPORT_CORNER=slow REPORT_LIBS="$(call baseline_libs_$(1),slow)" REPORT_FILE=$$@)

$(REPORT_DIR)/$(1)/baseline.rpt: $(REPORT_DIR)/$(1)/baseline_slow.part $(call view_libs,typ) \
    $(call report_activity,$(1)) $(baseline_partition_$(1)) scripts/check_reports.py
	$$(call report_session,$(1),flow/reports/baseline.tcl,baseline_typ,\
	  REPORT_CORNER=typ REPORT_LIBS="$(call baseline_libs_$(1),typ)" REPORT_ACTIVITY=$(call report_activity,$(1)) \
	  REPORT_SLOW_PART=$$< REPORT_PARTITION_BASELINE=$(baseline_partition_$(1)) REPORT_FILE=$$@.new)
	python3 scripts/check_reports.py baseline --level $(1) $$@.new
	mv $$@.new $$@
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call baseline_level,$(level))))

.PHONY: baseline check-baseline-bad
baseline: $(foreach level,$(LAYOUT_LEVELS),$(REPORT_DIR)/$(level)/baseline.rpt)
	@for report in $^; do echo "$$report"; sed -n '/^## POWER/,/^timer total/p' $$report; done

# The check must fail on a baseline whose clock network row does not add up,
# and on one whose count of multiplexed groups is wrong.
check-baseline-bad:
	mkdir -p $(REPORT_DIR)/check_bad
	if python3 scripts/check_reports.py baseline tests/cases/reports_baseline_unbalanced.rpt > $(REPORT_DIR)/check_bad/baseline.log 2>&1; then \
	  echo "the baseline check passed a report that does not add up"; false; fi
	grep -F "REPORT FAIL tests/cases/reports_baseline_unbalanced.rpt:18: clock_network internal, switching and leakage add up to 10.8748 mW, the row says 9.8748 mW" \
	  $(REPORT_DIR)/check_bad/baseline.log
	if python3 scripts/check_reports.py baseline tests/cases/reports_baseline_groups_miscount.rpt > $(REPORT_DIR)/check_bad/groups.log 2>&1; then \
	  echo "the baseline check passed a report whose group count is wrong"; false; fi
	grep -F "REPORT FAIL tests/cases/reports_baseline_groups_miscount.rpt:55: 0 groups listed, the count says 1" \
	  $(REPORT_DIR)/check_bad/groups.log

# TIMING BY ENDPOINT CLASS
# The failing endpoints of every mode that times clk, at the slow and the
# fast corner, in classes (flow/reports/endpoint_classes.tcl), on the
# database and parasitics of a sign-off run: CLASS_RUN names the run under
# build/signoff, and CLASS_PERIOD_NS the core period to time it at. The top
# is timed through its partition views, as its sign-off times it; flat
# timing gives the same classes across the hierarchy.
CLASS_RUN ?= sdt_head-g135
CLASS_PERIOD_NS ?= $(GRADE_PERIOD_NS)
CLASS_DIR ?= build/reports/classes/$(CLASS_RUN)
CLASS_MODES := func capture mbist
class_level = $(if $(findstring shimla_sdt,$(CLASS_RUN)),shimla_sdt,sdt_head)
class_prefix = $(if $(findstring shimla_sdt,$(CLASS_RUN)),u_head,)
class_corner_slow = slow_1p08V_125C
class_corner_fast = fast_1p32V_m40C

.PHONY: timing-classes
timing-classes:
	@mkdir -p $(CLASS_DIR)
	@for mode in $(CLASS_MODES); do for corner in slow fast; do \
	  case $$corner in slow) full=$(class_corner_slow);; fast) full=$(class_corner_fast);; esac; \
	  run=build/signoff/$(CLASS_RUN); \
	  test -s $$run/layout/final.odb -a -s $$run/parasitics/$$full.spef -a -s $$run/timing/$$mode/$$full/sta.tcl \
	    || { echo "CLASSES FAIL $$run has no layout, parasitics or $$mode timing at $$full"; exit 1; }; \
	  libs=$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $$run/timing/$$mode/$$full/sta.tcl | tr -d '"'); \
	  test -n "$$libs" || { echo "CLASSES FAIL no libraries in $$run/timing/$$mode/$$full/sta.tcl"; exit 1; }; \
	  CORE_PERIOD_NS=$(CLASS_PERIOD_NS) GRADE_LIBS="$$libs" GRADE_ODB=$$run/layout/final.odb \
	    GRADE_SPEF=$$run/parasitics/$$full.spef GRADE_SDC=flow/constraints/$(class_level)/$$mode.sdc \
	    GRADE_PREFIX=$(class_prefix) GRADE_REPORT=$(CLASS_DIR)/$${mode}_$$corner.rpt \
	    timeout 1800 $(LAYOUT_VIEWER) -no_splash -no_init -threads $(REPORT_THREADS) -exit flow/reports/grade_timing.tcl \
	    > $(CLASS_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { tail -n 20 $(CLASS_DIR)/$${mode}_$$corner.log; echo "CLASSES FAIL $$mode $$corner"; exit 1; }; \
	  grep -q "^failing hold endpoints by class" $(CLASS_DIR)/$${mode}_$$corner.rpt \
	    || { echo "CLASSES FAIL $(CLASS_DIR)/$${mode}_$$corner.rpt is cut off"; exit 1; }; \
	  echo "$(CLASS_RUN) $$mode $$corner: $$(grep -E '^worst slack|in all' $(CLASS_DIR)/$${mode}_$$corner.rpt | tr '\n' ' ')"; \
	done; done

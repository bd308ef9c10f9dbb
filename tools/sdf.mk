# BIST AND TAP WITH THE DELAYS OF THE ROUTED LAYOUT
# Each corner writes both levels' delays from their final databases, one
# layout session a level, and runs the BIST and TAP bench on the netlists
# written from the same databases. The databases are copied first and no
# layout target is asked for, as in the checks of check-dft, whose bench
# folder (DFT_BENCH) they share.
SDF_HEAD_ODB ?= $(call layout_results,sdt_head)/6_final.odb
SDF_TOP_ODB ?= $(call layout_results,shimla_sdt)/6_final.odb
SDF_VIEWS ?= $(TOP_VIEWS)
SDF_WORK ?= build/sdf
SDF_HEAD_INSTANCES := u_head0 u_head1 u_head2 u_head3
SDF_THREADS ?= 4
SDF_TIMEOUT_S ?= 600
SDF_CORNERS := slow fast

# The slow corner is read at its maximum and the fast one at its minimum.
sdf_triple_slow = max
sdf_triple_fast = min
sdf_libs_sdt_head = $(call view_libs,$(1))
sdf_libs_shimla_sdt = $(view_kit)/lib/sg13g2_stdcell_$(view_cells_$(1)).lib $(call flat_queue,$(1)) \
  $(2)/sdt_head_$(1).lib

# $(1) level, $(2) corner, $(3) database, $(4) work folder
sdf_write = $(call dft_copy,$(3),$(4)/$(1).odb,SDF); \
  $(call dft_copy,$(dir $(3))6_final.sdc,$(4)/$(1).sdc,SDF); \
  SDF_LIBS="$(call sdf_libs_$(1),$(2),$(4))" SDF_PARTITIONS="$(LAYOUT_LEVELS)" SDF_ODB=$(4)/$(1).odb SDF_SDC=$(4)/$(1).sdc \
  SDF_RCX_RULES=$(view_kit)/rcx_patterns.rules SDF_SPEF=$(4)/$(1).spef SDF_NETLIST=$(4)/$(1).v SDF_FILE=$(4)/$(1).sdf \
  $(LAYOUT_TOOL) -threads $(SDF_THREADS) -exit -no_init flow/sdf/write_sdf.tcl > $(4)/$(1).log 2>&1 \
  || { tail -n 20 $(4)/$(1).log; exit 1; }; \
  echo "$(1), $(2), database $$(sha256sum $(4)/$(1).odb | cut -c1-12): $$(grep '^SDF edits' $(4)/$(1).log | cut -c12-)"

# $(1) corner, $(2) work folder
sdf_layout = rm -rf $(2); \
  $(call dft_copy,$(SDF_VIEWS)/sdt_head_$(1).lib,$(2)/sdt_head_$(1).lib,SDF); \
  $(call sdf_write,sdt_head,$(1),$(SDF_HEAD_ODB),$(2)); \
  $(call sdf_write,shimla_sdt,$(1),$(SDF_TOP_ODB),$(2))

# $(1) work folder, $(2) corner, $(3) models, $(4) bench (the locked bench
# by default)
# The SRAM models are read without FUNCTIONAL, so that their own timing
# paths and checks take the delays. A timing violation turns the flop's
# state unknown. Only exit 0 with the bench's PASS line and no violation
# passes.
sdf_simulate = name=$(notdir $(1)); \
  printf '%s\n' $(3) $(1)/shimla_sdt.v $(1)/sdt_head.v $(or $(4),$(DFT_BENCH)/bist_tap_tb.sv) > $(1)/files.f; \
  annotations="-sdf $(sdf_triple_$(2)):bist_tap_tb.dut=$(1)/shimla_sdt.sdf"; \
  for instance in $(SDF_HEAD_INSTANCES); do \
    annotations="$$annotations -sdf $(sdf_triple_$(2)):bist_tap_tb.dut.$$instance=$(1)/sdt_head.sdf"; \
  done; \
  status=0; \
  timeout $(SDF_TIMEOUT_S) poppy sim -f $(1)/files.f --top bist_tap_tb $$annotations -tchk_xgen \
    -tchk_report $(1)/violations.tsv --threads $(SDF_THREADS) --build-threads $(SDF_THREADS) \
    > $(1)/sim.log 2>&1 || status=$$?; \
  grep -E "^\[sdf\] \S+ \(.*(dut|u_head0)\): cells" $(1)/sim.log | sed -E 's/^\[sdf\] \S+\/([a-z_]+\.sdf)/\1/; s/; empty selected.*//' \
    | sed "s|^|$$name: |" || true; \
  grep -E "^(BIST (PASS|FAIL)|ERROR|FATAL|\[tchk\])" $(1)/sim.log | sed "s|^|$$name: |" || tail -n 20 $(1)/sim.log; \
  if [ $$status -eq 124 ]; then echo "$$name: BIST FAIL no verdict within $(SDF_TIMEOUT_S) s"; \
  elif ! grep -qE "^BIST (PASS|FAIL)" $(1)/sim.log; then \
    echo "$$name: BIST FAIL the simulation ended without a verdict (exit $$status)"; fi; \
  violations=$$(($$(wc -l < $(1)/violations.tsv) - 1)); \
  if [ $$violations -gt 0 ]; then echo "$$name: BIST FAIL $$violations timing violations, listed in $(1)/violations.tsv"; fi; \
  test $$status -eq 0 && grep -q "^BIST PASS" $(1)/sim.log && test $$violations -eq 0

.PHONY: check-bist-sdf check-bist-sdf-bad $(addprefix check-bist-sdf-,$(SDF_CORNERS))
check-bist-sdf: $(addprefix check-bist-sdf-,$(SDF_CORNERS))

# Each corner runs the bench at both grades' core periods on the same
# delays. The 135 MHz run takes a copy of the locked bench whose clk period
# alone is changed, and the copy must differ from it in that one line.
SDF_GRADE_LINE = localparam real CLK_PERIOD = $(GRADE_PERIOD_NS);
sdf_grade_bench = sed 's/^\(  *\)localparam real CLK_PERIOD = $(MAIN_PERIOD_NS);$$/\1$(SDF_GRADE_LINE)/' \
  $(DFT_BENCH)/bist_tap_tb.sv > $(1); \
  test "$$(diff $(DFT_BENCH)/bist_tap_tb.sv $(1) | grep -c '^[<>]')" -eq 2 \
  || { echo "BIST FAIL the bench's clk period line was not found once"; exit 1; }; \
  grep -q '$(SDF_GRADE_LINE)' $(1)

$(addprefix check-bist-sdf-,$(SDF_CORNERS)): check-bist-sdf-%:
	@$(call sdf_layout,$*,$(SDF_WORK)/$*)
	@$(call sdf_simulate,$(SDF_WORK)/$*,$*,$(dft_models))
	@rm -rf $(SDF_WORK)/g135_$* && cp -r $(SDF_WORK)/$* $(SDF_WORK)/g135_$*
	@$(call sdf_grade_bench,$(SDF_WORK)/g135_$*/bist_tap_tb.sv)
	@$(call sdf_simulate,$(SDF_WORK)/g135_$*,$*,$(dft_models),$(SDF_WORK)/g135_$*/bist_tap_tb.sv)

# The check has to fail at the slow corner with the queue SRAM's read arcs
# set to 20 ns, above two clock periods, and name memory 16 alone.
check-bist-sdf-bad:
	@$(call sdf_layout,slow,$(SDF_WORK)/bad)
	@sed -f tests/cases/sdf_queue_read_late.sed $(SDF_WORK)/bad/shimla_sdt.sdf > $(SDF_WORK)/bad/late.sdf
	@test "$$(grep -c '(IOPATH [AB_IST]*CLK A_DOUT\[[0-9]*\] (20.000' $(SDF_WORK)/bad/late.sdf)" -eq 96
	@mv $(SDF_WORK)/bad/late.sdf $(SDF_WORK)/bad/shimla_sdt.sdf
	@if ($(call sdf_simulate,$(SDF_WORK)/bad,slow,$(dft_models))); then \
	  echo "the timed BIST check passed a memory read later than the clock"; false; fi
	@grep -q "BIST FAIL memory 16 (queue) fail bit is 1" $(SDF_WORK)/bad/sim.log
	@test "$$(grep -c 'fail bit is' $(SDF_WORK)/bad/sim.log)" -eq 1
	@echo "check-bist-sdf-bad: memory 16 failed alone, as it must"

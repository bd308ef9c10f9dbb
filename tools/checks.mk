# DESIGN-FOR-TEST CHECKS
# Every check copies the netlists it reads into its own folder under
# DFT_WORK first and never asks make for them, so that no layout stage
# runs and a layout run in progress can't change them under the simulator.
# Give routed netlists the same way:
#   make check-dft DFT_HEAD_NETLIST=build/sdt_head/final/sdt_head.v
# Another revision gives its RTL, bench folder and work folder too.
DFT_HEAD_NETLIST ?= build/sdt_head/placed.v
DFT_TOP_NETLIST ?= build/shimla_sdt/placed.v
DFT_HEAD_SYNTH ?= build/sdt_head/synth/sdt_head.v
DFT_TOP_SYNTH ?= build/shimla_sdt/synth/shimla_sdt.v
DFT_HEAD_RTL ?= $(call design_files,sdt_head)
DFT_TOP_RTL ?= $(call design_files,shimla_sdt)
DFT_BENCH ?= tb/checks
DFT_WORK ?= build/dft
DFT_MAX_CHAIN ?= 400
DFT_TIMEOUT_S ?= 600
DFT_THREADS ?= 4

dft_kit = $(PDK_ROOT)/ihp-sg13g2/libs.ref
dft_cells = $(dft_kit)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
dft_srams = $(foreach macro,1P_512x32_c2_bm_bist 1P_64x64_c2_bm_bist 2P_512x32_c2_bm_bist 1P_256x48_c2_bm_bist \
  1P_core_behavioral_bm_bist 2P_core_behavioral_bm_bist_ideal,$(dft_kit)/sg13g2_sram/verilog/RM_IHPSG13_$(macro).v)
dft_models = $(dft_cells) $(dft_kit)/sg13g2_stdcell/verilog/sg13g2_udp.v $(dft_srams)

# $(1) file, $(2) copy, $(3) verdict word
dft_copy = test -s $(1) || { echo "$(3) FAIL $(1) is missing"; false; }; mkdir -p $(dir $(2)); cp $(1) $(2)

# $(1) work folder, $(2) level, $(3) netlists
dft_chains = status=0; python3 $(DFT_BENCH)/scan_chains.py --top $(2) --library $(dft_cells) \
  --max-length $(DFT_MAX_CHAIN) --lengths $(1)/chains.txt --members $(1)/members.txt $(3) \
  > $(1)/chains.log || status=$$?; head -n 1 $(1)/chains.log; grep "^SCAN FAIL" $(1)/chains.log || true; \
  exit $$status

# $(1) work folder, $(2) bench, $(3) verdict word, $(4) plusargs, $(5) sources
# Four states from X, at zero delay. Only exit 0 with the bench's own PASS
# line passes: a missing source, a compile error, a time-out or a run that
# ends without a verdict fails.
dft_simulate = name=$(notdir $(1)); \
  for source in $(5); do test -s $$source || { echo "$$name: $(3) FAIL $$source is missing"; exit 1; }; done; \
  printf '%s\n' $(5) > $(1)/files.f; \
  status=0; \
  timeout $(DFT_TIMEOUT_S) poppy sim -f $(1)/files.f --top $(2) -nospecify -DFUNCTIONAL \
    --threads $(DFT_THREADS) --build-threads $(DFT_THREADS) $(4) > $(1)/sim.log 2>&1 || status=$$?; \
  grep -E "^($(3) (PASS|FAIL)|ERROR|FATAL)" $(1)/sim.log | sed "s|^|$$name: |" || tail -n 20 $(1)/sim.log; \
  if [ $$status -eq 124 ]; then echo "$$name: $(3) FAIL no verdict within $(DFT_TIMEOUT_S) s"; \
  elif ! grep -qE "^$(3) (PASS|FAIL)" $(1)/sim.log; then \
    echo "$$name: $(3) FAIL the simulation ended without a verdict (exit $$status)"; fi; \
  test $$status -eq 0 && grep -q "^$(3) PASS" $(1)/sim.log

.PHONY: check-dft check-dft-bad check-scan-sdt_head check-scan-shimla_sdt check-scan-bad \
  check-xprop-sdt_head check-xprop-shimla_sdt check-xprop-bad check-bist-netlist check-bist-rtl check-bist-bad
check-dft: check-scan-sdt_head check-scan-shimla_sdt check-xprop-sdt_head check-xprop-shimla_sdt check-bist-netlist
check-dft-bad: check-scan-bad check-xprop-bad check-bist-bad

# SCAN SHIFT
check-scan-sdt_head:
	@rm -rf $(DFT_WORK)/scan/sdt_head
	@$(call dft_copy,$(DFT_HEAD_NETLIST),$(DFT_WORK)/scan/sdt_head/sdt_head.v,SCAN)
	@$(call dft_chains,$(DFT_WORK)/scan/sdt_head,sdt_head,$(DFT_WORK)/scan/sdt_head/sdt_head.v)
	@$(call dft_simulate,$(DFT_WORK)/scan/sdt_head,scan_head_tb,SCAN,+chains=$(DFT_WORK)/scan/sdt_head/chains.txt,\
	  $(dft_models) $(DFT_WORK)/scan/sdt_head/sdt_head.v $(DFT_BENCH)/scan_shift_check.sv $(DFT_BENCH)/scan_head_tb.sv)

check-scan-shimla_sdt:
	@rm -rf $(DFT_WORK)/scan/shimla_sdt
	@$(call dft_copy,$(DFT_TOP_NETLIST),$(DFT_WORK)/scan/shimla_sdt/shimla_sdt.v,SCAN)
	@$(call dft_copy,$(DFT_HEAD_NETLIST),$(DFT_WORK)/scan/shimla_sdt/sdt_head.v,SCAN)
	@$(call dft_chains,$(DFT_WORK)/scan/shimla_sdt,shimla_sdt,$(addprefix $(DFT_WORK)/scan/shimla_sdt/,shimla_sdt.v sdt_head.v))
	@$(call dft_simulate,$(DFT_WORK)/scan/shimla_sdt,scan_top_tb,SCAN,+chains=$(DFT_WORK)/scan/shimla_sdt/chains.txt,\
	  $(dft_models) $(addprefix $(DFT_WORK)/scan/shimla_sdt/,shimla_sdt.v sdt_head.v) \
	  $(DFT_BENCH)/scan_shift_check.sv $(DFT_BENCH)/scan_top_tb.sv)

# The check has to fail on a copy of the partition whose chain 5 has one
# flop, halfway along, with its scan enable tied low, and name that chain.
check-scan-bad:
	@rm -rf $(DFT_WORK)/scan/bad
	@$(call dft_copy,$(DFT_HEAD_NETLIST),$(DFT_WORK)/scan/bad/good.v,SCAN)
	@$(call dft_chains,$(DFT_WORK)/scan/bad,sdt_head,$(DFT_WORK)/scan/bad/good.v)
	@flop=$$(awk '$$1 == 5 {name[n++] = $$2} END {print name[int(n / 2)]}' $(DFT_WORK)/scan/bad/members.txt); \
	  test -n "$$flop"; \
	  echo "tying SCE of $$flop low"; \
	  awk -v flop="$$flop" -f tests/cases/scan_break_chain.awk $(DFT_WORK)/scan/bad/good.v > $(DFT_WORK)/scan/bad/sdt_head.v
	@$(call dft_chains,$(DFT_WORK)/scan/bad,sdt_head,$(DFT_WORK)/scan/bad/sdt_head.v)
	@if ($(call dft_simulate,$(DFT_WORK)/scan/bad,scan_head_tb,SCAN,+chains=$(DFT_WORK)/scan/bad/chains.txt,\
	    $(dft_models) $(DFT_WORK)/scan/bad/sdt_head.v $(DFT_BENCH)/scan_shift_check.sv $(DFT_BENCH)/scan_head_tb.sv)); then \
	  echo "the scan check passed a broken chain"; false; fi
	@grep -q "SCAN FAIL chain 5:" $(DFT_WORK)/scan/bad/sim.log
	@echo "check-scan-bad: chain 5 failed, as it must"

# FOUR-STATE RESET
# RTL, synthesized and placed views of each level. At the top the heads are
# the partition's netlist of the same stage.
dft_xprop_bench_sdt_head = xprop_head_tb
dft_xprop_bench_shimla_sdt = xprop_top_tb
dft_rtl_sdt_head = $(DFT_HEAD_RTL)
dft_rtl_shimla_sdt = $(DFT_TOP_RTL)
dft_netlist_sdt_head_synth = $(DFT_HEAD_SYNTH)
dft_netlist_sdt_head_placed = $(DFT_HEAD_NETLIST)
dft_netlist_shimla_sdt_synth = $(DFT_TOP_SYNTH)
dft_netlist_shimla_sdt_placed = $(DFT_TOP_NETLIST)

define dft_xprop
.PHONY: check-xprop-$(1)-rtl check-xprop-$(1)-synth check-xprop-$(1)-placed
check-xprop-$(1): check-xprop-$(1)-rtl check-xprop-$(1)-synth check-xprop-$(1)-placed

check-xprop-$(1)-rtl:
	@rm -rf $$(DFT_WORK)/xprop/$(1)-rtl
	@mkdir -p $$(DFT_WORK)/xprop/$(1)-rtl
	@$$(call dft_simulate,$$(DFT_WORK)/xprop/$(1)-rtl,$(dft_xprop_bench_$(1)),XPROP,,\
	  $$(dft_models) $$(dft_rtl_$(1)) $$(DFT_BENCH)/$(dft_xprop_bench_$(1)).sv)

check-xprop-$(1)-synth check-xprop-$(1)-placed: check-xprop-$(1)-%:
	@rm -rf $$(DFT_WORK)/xprop/$(1)-$$*
	@$$(call dft_copy,$$(dft_netlist_$(1)_$$*),$$(DFT_WORK)/xprop/$(1)-$$*/$(1).v,XPROP)
	$(if $(filter shimla_sdt,$(1)),@$$(call dft_copy,$$(dft_netlist_sdt_head_$$*),$$(DFT_WORK)/xprop/$(1)-$$*/sdt_head.v,XPROP))
	@$$(call dft_simulate,$$(DFT_WORK)/xprop/$(1)-$$*,$(dft_xprop_bench_$(1)),XPROP,,\
	  $$(dft_models) $$(addprefix $$(DFT_WORK)/xprop/$(1)-$$*/,$(if $(filter shimla_sdt,$(1)),shimla_sdt.v) sdt_head.v) \
	  $$(DFT_BENCH)/$(dft_xprop_bench_$(1)).sv)
endef
$(foreach level,sdt_head shimla_sdt,$(eval $(call dft_xprop,$(level))))

# The check has to fail on a copy of the RTL whose ahb_hreadyout flop has
# lost its reset, and name that output.
check-xprop-bad:
	@rm -rf $(DFT_WORK)/xprop/bad
	@mkdir -p $(DFT_WORK)/xprop/bad
	@cp -r rtl $(DFT_WORK)/xprop/bad/rtl
	@patch -s -p1 -d $(DFT_WORK)/xprop/bad < tests/cases/xprop_hreadyout_no_reset.patch
	@if ($(call dft_simulate,$(DFT_WORK)/xprop/bad,xprop_top_tb,XPROP,,\
	    $(dft_models) $(addprefix $(DFT_WORK)/xprop/bad/,$(call design_files,shimla_sdt)) $(DFT_BENCH)/xprop_top_tb.sv)); then \
	  echo "the four-state check passed an unreset control flop"; false; fi
	@grep -q "XPROP FAIL ahb_hreadyout unknown" $(DFT_WORK)/xprop/bad/sim.log
	@echo "check-xprop-bad: ahb_hreadyout failed, as it must"

# MEMORY BIST AND TAP
# The top's netlist with the four heads' netlists and the SRAM models.
check-bist-netlist:
	@rm -rf $(DFT_WORK)/bist/netlist
	@$(call dft_copy,$(DFT_TOP_NETLIST),$(DFT_WORK)/bist/netlist/shimla_sdt.v,BIST)
	@$(call dft_copy,$(DFT_HEAD_NETLIST),$(DFT_WORK)/bist/netlist/sdt_head.v,BIST)
	@$(call dft_simulate,$(DFT_WORK)/bist/netlist,bist_tap_tb,BIST,,\
	  $(dft_models) $(addprefix $(DFT_WORK)/bist/netlist/,shimla_sdt.v sdt_head.v) $(DFT_BENCH)/bist_tap_tb.sv)

check-bist-rtl:
	@rm -rf $(DFT_WORK)/bist/rtl
	@mkdir -p $(DFT_WORK)/bist/rtl
	@$(call dft_simulate,$(DFT_WORK)/bist/rtl,bist_tap_tb,BIST,,\
	  $(dft_models) $(DFT_TOP_RTL) $(DFT_BENCH)/bist_tap_tb.sv)

# The check has to fail with a copy of the queue SRAM's model whose read
# data bit 5 is stuck at 1, and name memory 16 alone.
dft_bad_sram = $(DFT_WORK)/bist/bad/RM_IHPSG13_1P_256x48_c2_bm_bist.v

check-bist-bad:
	@rm -rf $(DFT_WORK)/bist/bad
	@$(call dft_copy,$(DFT_TOP_NETLIST),$(DFT_WORK)/bist/bad/shimla_sdt.v,BIST)
	@$(call dft_copy,$(DFT_HEAD_NETLIST),$(DFT_WORK)/bist/bad/sdt_head.v,BIST)
	@sed -f tests/cases/sram_queue_stuck_bit.sed $(filter %/$(notdir $(dft_bad_sram)),$(dft_srams)) > $(dft_bad_sram)
	@grep -q "core_dout | 48'h20" $(dft_bad_sram)
	@if ($(call dft_simulate,$(DFT_WORK)/bist/bad,bist_tap_tb,BIST,,\
	    $(filter-out %/$(notdir $(dft_bad_sram)),$(dft_models)) $(dft_bad_sram) \
	    $(addprefix $(DFT_WORK)/bist/bad/,shimla_sdt.v sdt_head.v) $(DFT_BENCH)/bist_tap_tb.sv)); then \
	  echo "the BIST check passed a faulty memory"; false; fi
	@grep -q "BIST FAIL memory 16 (queue) fail bit is 1" $(DFT_WORK)/bist/bad/sim.log
	@test "$$(grep -c 'fail bit is' $(DFT_WORK)/bist/bad/sim.log)" -eq 1
	@echo "check-bist-bad: memory 16 failed alone, as it must"

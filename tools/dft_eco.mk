# DESIGN-FOR-TEST CHECKS OF THE ECO
# The top's checks of check-dft and check-bist-sdf, run again by a second make
# on the ECO's final netlist and database with the patched bench, each in a
# work folder of its own, and a capture from power-up that only the patched
# bench has. The partitions are the released ones. Like the 1.0 checks, these
# copy what they read and never ask make for a netlist or a database, so a
# missing one fails the check.
DFT_ECO_NETLIST ?= $(ECO_ROUTED)/$(ECO_TOP).v
DFT_ECO_SYNTH ?= $(ECO_DIR)/synth/$(ECO_TOP).v
DFT_ECO_RTL ?= $(eco_files)
DFT_ECO_HEAD_NETLIST ?= build/sdt_head/final/sdt_head.v
DFT_ECO_HEAD_SYNTH ?= build/sdt_head/synth/sdt_head.v
DFT_ECO_BENCH ?= $(ECO_SRC)/tb/checks
DFT_ECO_WORK ?= build/dft/$(ECO)
DFT_ECO_CHECKS ?= check-scan-shimla_sdt check-capture-shimla_sdt check-xprop-shimla_sdt check-bist-netlist check-bist-rtl
DFT_ECO_BAD_CHECKS ?= check-capture-bad
dft_eco_settings = DFT_TOP_NETLIST=$(DFT_ECO_NETLIST) DFT_TOP_SYNTH=$(DFT_ECO_SYNTH) DFT_TOP_RTL="$(DFT_ECO_RTL)" \
  DFT_HEAD_NETLIST=$(DFT_ECO_HEAD_NETLIST) DFT_HEAD_SYNTH=$(DFT_ECO_HEAD_SYNTH) \
  DFT_BENCH=$(DFT_ECO_BENCH) DFT_WORK=$(DFT_ECO_WORK)

.PHONY: check-dft-eco check-dft-eco-bad check-bist-sdf-eco
check-dft-eco: eco-sources
	$(MAKE) $(DFT_ECO_CHECKS) $(dft_eco_settings)

check-dft-eco-bad: eco-sources
	$(MAKE) $(DFT_ECO_BAD_CHECKS) $(dft_eco_settings)

# CAPTURE FROM POWER-UP
# The top's routed netlist in test mode with rst_n never asserted. The chains
# load a read of GLOBAL_STATUS into the register port's command registers and
# 0 into every other flop, which keeps the queue level below 256, so bit 9 of
# the response is QUEUE_FULL's held bit alone. After one capture clock the
# host fan-out's response must shift out known. The synthesized netlist and
# the RTL have no chains at the top, which are stitched in layout.
DFT_CAPTURE_LOAD ?= u_ahb_port.cmd_valid,u_ahb_port.cmd_addr[0]
DFT_CAPTURE_OBSERVE ?= u_host_fanout.rsp_valid,u_host_fanout.rsp_error,u_host_fanout.rsp_rdata
DFT_CAPTURE_HELD ?= spare_8_flop

# $(1) work folder
dft_capture = $(call dft_simulate,$(1),scan_top_tb,SCAN,+chains=$(1)/chains.txt +members=$(1)/members.txt \
    '+capture_load=$(DFT_CAPTURE_LOAD)' '+capture_observe=$(DFT_CAPTURE_OBSERVE)',\
    $(dft_models) $(addprefix $(1)/,shimla_sdt.v sdt_head.v) $(DFT_BENCH)/scan_shift_check.sv $(DFT_BENCH)/scan_top_tb.sv)

.PHONY: check-capture-shimla_sdt check-capture-bad
check-capture-shimla_sdt:
	@rm -rf $(DFT_WORK)/capture/shimla_sdt
	@$(call dft_copy,$(DFT_TOP_NETLIST),$(DFT_WORK)/capture/shimla_sdt/shimla_sdt.v,SCAN)
	@$(call dft_copy,$(DFT_HEAD_NETLIST),$(DFT_WORK)/capture/shimla_sdt/sdt_head.v,SCAN)
	@$(call dft_chains,$(DFT_WORK)/capture/shimla_sdt,shimla_sdt,$(addprefix $(DFT_WORK)/capture/shimla_sdt/,shimla_sdt.v sdt_head.v))
	@$(call dft_capture,$(DFT_WORK)/capture/shimla_sdt)

# The check has to fail on a copy of the netlist whose QUEUE_FULL flop is
# never held in reset, and name bit 9 of the response alone.
check-capture-bad:
	@rm -rf $(DFT_WORK)/capture/bad
	@$(call dft_copy,$(DFT_TOP_NETLIST),$(DFT_WORK)/capture/bad/good.v,SCAN)
	@$(call dft_copy,$(DFT_HEAD_NETLIST),$(DFT_WORK)/capture/bad/sdt_head.v,SCAN)
	@echo "tying RESET_B of $(DFT_CAPTURE_HELD) high"
	@awk -v flop=$(DFT_CAPTURE_HELD) -f tests/cases/scan_reset_tied_high.awk $(DFT_WORK)/capture/bad/good.v \
	  > $(DFT_WORK)/capture/bad/shimla_sdt.v
	@$(call dft_chains,$(DFT_WORK)/capture/bad,shimla_sdt,$(addprefix $(DFT_WORK)/capture/bad/,shimla_sdt.v sdt_head.v))
	@if ($(call dft_capture,$(DFT_WORK)/capture/bad)); then \
	  echo "the capture check passed a flop that runs free in test mode"; false; fi
	@grep -qF "SCAN FAIL capture: u_host_fanout.rsp_rdata[9]" $(DFT_WORK)/capture/bad/sim.log
	@test "$$(grep -c 'SCAN FAIL capture: .* unknown (' $(DFT_WORK)/capture/bad/sim.log)" -eq 1
	@echo "check-capture-bad: bit 9 of the response failed alone, as it must"

# TIMED BIST AND TAP
# The partition's database is named by its 1.0 path, because a layout
# variant given for the top would otherwise move it too.
SDF_ECO_TOP_ODB ?= $(ECO_RESULTS)/6_final.odb
SDF_ECO_HEAD_ODB ?= build/sdt_head/flow/results/ihp-sg13g2/sdt_head/base/6_final.odb
SDF_ECO_VIEWS ?= build/$(ECO_TOP)/views
SDF_ECO_WORK ?= build/sdf/$(ECO)

check-bist-sdf-eco: eco-sources
	$(MAKE) check-bist-sdf \
	  SDF_TOP_ODB=$(SDF_ECO_TOP_ODB) SDF_HEAD_ODB=$(SDF_ECO_HEAD_ODB) SDF_VIEWS=$(SDF_ECO_VIEWS) \
	  SDF_WORK=$(SDF_ECO_WORK) DFT_BENCH=$(DFT_ECO_BENCH)

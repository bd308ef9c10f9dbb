# DESIGN-FOR-TEST CHECKS OF THE ECO
# The top's checks of check-dft and check-bist-sdf, run again by a second make
# on the ECO's final netlist and database with the patched bench, each in a
# work folder of its own. The partitions are the released ones. Like the 1.0
# checks, these copy what they read and never ask make for a netlist or a
# database, so a missing one fails the check.
DFT_ECO_NETLIST ?= $(ECO_ROUTED)/$(ECO_TOP).v
DFT_ECO_SYNTH ?= $(ECO_DIR)/synth/$(ECO_TOP).v
DFT_ECO_RTL ?= $(eco_files)
DFT_ECO_HEAD_NETLIST ?= build/sdt_head/final/sdt_head.v
DFT_ECO_HEAD_SYNTH ?= build/sdt_head/synth/sdt_head.v
DFT_ECO_BENCH ?= $(ECO_SRC)/tb/checks
DFT_ECO_WORK ?= build/dft/$(ECO)
DFT_ECO_CHECKS ?= check-scan-shimla_sdt check-xprop-shimla_sdt check-bist-netlist check-bist-rtl

.PHONY: check-dft-eco check-bist-sdf-eco
check-dft-eco: eco-sources
	$(MAKE) $(DFT_ECO_CHECKS) \
	  DFT_TOP_NETLIST=$(DFT_ECO_NETLIST) DFT_TOP_SYNTH=$(DFT_ECO_SYNTH) DFT_TOP_RTL="$(DFT_ECO_RTL)" \
	  DFT_HEAD_NETLIST=$(DFT_ECO_HEAD_NETLIST) DFT_HEAD_SYNTH=$(DFT_ECO_HEAD_SYNTH) \
	  DFT_BENCH=$(DFT_ECO_BENCH) DFT_WORK=$(DFT_ECO_WORK)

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

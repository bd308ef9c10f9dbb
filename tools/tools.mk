# SYNTHESIS
SYNTH_THREADS ?= 4
SYNTH_INPUTS = tools/synth.tcl
SYNTH_VERSION = $(shell gatesyn --version)
# The constraints read the core period from CORE_PERIOD_NS: synthesis takes
# the layout's period, and the first synthesis its own.
SYNTH_PERIOD_NS ?= $(LAYOUT_PERIOD_NS)
synthesize = CORE_PERIOD_NS=$(SYNTH_PERIOD_NS) SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
	|| { grep -E "ERROR|Error" $(2)/synth.log | head -20; false; }

# EQUIVALENCE
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800
EQUIV_INPUTS = tools/eq.sh
EQUIV_VERSION = $(shell eqcheck --version)
prove_equal = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) tools/eq.sh $(1) $(2) $(3) $(4) $(5) $(6)

# SIMULATION
SIM_SEED ?= 1
# The SRAM models' timing checks fire at zero delay, so specify blocks are off.
simulate = poppy sim -f $(1) --top $(2) --seed $(SIM_SEED) -nospecify $(3)


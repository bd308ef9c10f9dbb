export DESIGN_NAME = sdt_head
export DESIGN_NICKNAME = sdt_head
export PLATFORM = ihp-sg13g2

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_DIR = $(PROJECT_ROOT)/flow/sdt_head
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/sdt_head/synth/sdt_head.v
export SDC_FILE ?= $(PROJECT_ROOT)/flow/constraints/sdt_head/flow.sdc

# LIBRARIES
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# PARASITICS
# Every stage reads our RC values in place of the platform's. The stages
# source LAYER_PARASITICS_FILE; SET_RC_TCL names the same file in the flow's
# list of variables. Detailed placement sources the platform's script once
# more, so that step's own report alone sees the old values.
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/rc.tcl
export SET_RC_TCL = $(LAYER_PARASITICS_FILE)

# FLOORPLAN
# Utilization counts cells, buffers, the tree, spares, diodes and macros over
# the core, after the tree. With clock gating, the ring window and the
# designed tree, a routed layout on the old core of 315 rows took 1,093,618
# um2 (49.6%), so 52% asks for 2,103,112 um2 of core: 300.3 rows of 1,852.8
# um. At global route 300 rows overflowed on 30 edges and 301 on 12, and
# routed they took 52.1% and 51.7%. We keep 301 rows (1,137.78 um), with
# one row and ten sites of margin to the die edge.
export DIE_AREA = 0 0 1862.4 1145.34
export CORE_AREA = 4.8 3.78 1857.6 1141.56
export MAKE_TRACKS = $(LEVEL_DIR)/tracks.tcl
export FASTROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# PLACE
# The chains are stitched after this placement by our own script, so the
# placer may stay timing-driven. Their ports get buffers there too.
export GPL_TIMING_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/post_place.tcl

# CLOCK TREE
# The tree is built by its own script ahead of the tree step, which then
# keeps it and only makes the clocks propagated (the tool settings give the
# tree step its arguments). The tree step's own repair
# ignores the port budgets, which follow the tree: the hook sets the tree as
# built, reads the constraints again and repairs.
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
export LEVEL_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1

# ROUTE
# Decap goes into the rows before detailed routing. The fill cells that
# close the gaps after it carry no decap, which would break Metal1 spacing
# to the wires already drawn.
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/port_antennas.tcl
export PRE_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/decap.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

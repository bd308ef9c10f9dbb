export DESIGN_NAME = shimla_sdt
export DESIGN_NICKNAME = shimla_sdt
export PLATFORM = ihp-sg13g2

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_DIR = $(PROJECT_ROOT)/flow/shimla_sdt
PARTITION_DIR = $(PROJECT_ROOT)/flow/sdt_head
PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/sdt_head/views
PARTITION_TIMING ?= $(PROJECT_ROOT)/build/shimla_sdt/views
PARTITION_GDS ?= $(PROJECT_ROOT)/build/sdt_head/final/sdt_head.gds
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
QUEUE = RM_IHPSG13_1P_256x48_c2_bm_bist

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/shimla_sdt/synth/shimla_sdt.v
export SDC_FILE ?= $(PROJECT_ROOT)/flow/constraints/shimla_sdt/flow.sdc

# LIBRARIES
# The partition enters as the abstract of its layout and as timing views that
# the top writes from the partition's database with test_mode held at 0.
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(QUEUE).lef $(PARTITION_VIEWS)/sdt_head.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(QUEUE).gds $(PARTITION_GDS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(QUEUE)_slow_1p08V_125C.lib $(PARTITION_TIMING)/sdt_head_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/$(QUEUE)_fast_1p32V_m55C.lib $(PARTITION_TIMING)/sdt_head_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# PARASITICS
# The partition's RC values, read by every stage in place of the platform's.
export LAYER_PARASITICS_FILE = $(PARTITION_DIR)/rc.tcl
export SET_RC_TCL = $(LAYER_PARASITICS_FILE)

# FLOORPLAN
# Four partitions of 303 rows stand in one column with 5 rows between them,
# 1,227 rows in all. Margins of 18 rows north and south carry the supply
# buses; 21 sites on the west leave the pixel pins a short way in. A strip
# of 125 sites, one strap pitch, holds the pixel ports' buffers west of the
# column, and the east column of 521 sites holds the queue and the top's own
# logic.
export DIE_AREA = 0 0 2192.64 4774.14
export CORE_AREA = 10.08 68.04 2182.56 4706.1
export MAKE_TRACKS = $(PARTITION_DIR)/tracks.tcl
export FASTROUTE_TCL = $(PARTITION_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/grid.tcl

# PLACE
export GPL_TIMING_DRIVEN = 1
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan_stitch.tcl

# CLOCK TREE
# The hook before the tree joins the spare groups, moves the spare flops far
# from any register of clk to their nearest register's clock, and takes the
# partitions' clock pins off clk, so that the tree builder grows short trees
# for the top's own registers alone. After the tree, the partitions get a
# trunk of their own and the top's registers delay stages ahead of their
# tree, until they see the clock with the partitions' registers. Buffers
# 400 um apart keep the levels that the long column asks for few. The tree
# step's own repair ignores the port budgets, which follow the tree: the
# hook sets the tree as built, reads the constraints again and repairs.
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_tree.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 400
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -max_skew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
export LEVEL_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1

# Hold repair at the top works at the fast corner, and what it puts in front
# of the pixel inputs is paid again at slow inside the pixel port's 1.50 ns
# at 135 MHz. The delay cells gain 3.1 times their fast delay at slow
# (sg13g2_dlygate4sd1_1: 0.077 and 0.236 ns on a pixel input), a buffer 2.6
# times (sg13g2_buf_1: 0.037 and 0.097 ns), so hold is repaired with buffers.
export DONT_USE_CELLS += sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# ROUTE
# A diode beside each partition input and each gate that a partition drives
# goes in before global routing, since the partition's abstract carries no
# antenna values. Decap fills the row gaps before detailed routing; the fill
# cells that close the rest after it carry none, which would break Metal1
# spacing to the wires already drawn. The antenna repair after detailed
# routing takes decap out for its diodes, so its gaps get decap again.
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/block_antennas.tcl
export PRE_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/decap.tcl
export POST_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/decap_after_route.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ECO
# On the routed database, the pixel inputs that the top's hold repair left
# short of setup at 135 MHz give up hold buffers, one an input each round
# (eco.tcl). The bounds are the flow's own extraction's, through the
# partition's views. Flat timing reads these inputs 0.09 to 0.12 ns worse in
# setup at slow and 0.13 to 0.16 ns better in hold at fast, because it counts
# the port budgets from the mean arrival of every register and the views
# from the top's own, which arrive about 0.15 ns earlier at slow. So the
# stage takes every input under 0.13 ns of setup, for about 0.01 ns flat. A buffer is
# worth up to 0.05 ns of hold, and the floor of 0.03 ns keeps about 0.015 ns
# by the sign-off, which counts hold 15 ps under the flow here; flat timing
# reads over 0.2 ns on these inputs.
export ECO_ROUNDS = 3
export ECO_SETUP_BELOW = 0.13
export ECO_HOLD_ABOVE = 0.08
export ECO_HOLD_FLOOR = 0.03

# What both grades of the top share: one layout, ports, macros, structure,
# crossings and scan. Each grade's configuration includes this file and sets
# its own modes, with the core period as a variable of every mode, its
# partition entry, which names the partition's run of the same grade, and
# its goals.
design = "designs/shimla_sdt.json"

# One layout for both grades: the routed layout and its filled GDS, with the four partitions merged.
[files]
synth = "build/shimla_sdt/synth/shimla_sdt.v"
def = "build/shimla_sdt/routed/shimla_sdt.def"
gds = "build/shimla_sdt/routed/shimla_sdt.gds"

# The whole die holds about 160,000 cells as placed, partitions included
# (make unit-sizes), so the decks run without the extra rules, as at a release.
[decks]
extra_rules = false

# PORTS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pix*"
modes = ["shift"]
input_ns = [0.0, 5.65]
output_ns = [0.0, 5.65]

[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "tms"
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tdi"
input_ns = [0.0, 10.0]

[[timing.port]]
name = "bsr_*"
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "tdo*"
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite port serves every transfer as a single one, so SEQ counts as NONSEQ, and no access means anything else by its protection"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_head*.rst_n"]
modes = ["func", "mbist"]
reason = "each partition releases rst_n through its own two-stage synchronizer on clk, which the partition's own crossings check holds"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_head*.scan_in"]
modes = ["func", "capture", "mbist"]
reason = "scan data moves only in shift mode; with scan_en low each chain's first flop takes its functional input"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n is asserted asynchronously and clears only the core's reset synchronizer on clk and the first stage of the AHB-Lite port's core-state synchronizer on hclk. The port's state machine reads the second stage, which only the hclk reset sets"

[[crossing]]
scheme = "reset"
from = ["hresetn", "trst_n"]
modes = ["func", "mbist"]
reason = "each reset is asserted asynchronously and released through the two-stage synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn", "trst_n"]
modes = ["shift", "capture"]
reason = "in test mode every reset synchronizer passes its port straight to the registers, and the tester changes it only between clock edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_port.request"]
reason = "AHB request level from hclk into the core's request synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_port.acknowledge", "u_ahb_port.busy"]
reason = "acknowledge and busy levels from clk into synchronizers on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_reset.stage2"]
to = ["u_ahb_port.u_core_ready_sync.stage1"]
reason = "the core's reset state from clk into the AHB-Lite port's two-stage synchronizer on hclk. rst_n also clears the first stage at once to catch a short core reset, and the port's state machine reads only the second stage"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_port.held_addr", "u_ahb_port.held_write", "u_ahb_port.held_wdata"]
reason = "address and data held on hclk while the request is high, taken on clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_port.response_error", "u_ahb_port.response_rdata"]
reason = "response held on clk while acknowledge is high, taken on hclk only after the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request"]
reason = "BIST start request level from tck into the BIST controller's synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.request_seen", "u_mbist.busy", "u_mbist.done", "u_mbist.refused"]
reason = "BIST acknowledge and status levels from clk into the TAP's synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.pass", "u_mbist.fail"]
reason = "BIST result held on clk while done is high, taken on tck only after the synchronized done"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after the floorplan, so the RTL ties their outputs low and reads no scan_in there"

# BENCHES
# BIST status read through the TAP and over AHB-Lite from about the end of the March sequence on, and
# memory writes refused while a head runs.
[[extra_bench]]
top = "shimla_sdt_bist_tb"
files = ["tb/shimla_sdt_bist_tb.sv"]
plusargs = ["+test=bist_done", "+test=refused_memory"]

# Head 0's line cut by a core reset pulse, one that a clk edge samples and one between two edges, then
# the lost events raised again; every head's mark queue filled to its depth on a crowded zone table; and
# combs that start mid-line with a peak on every second pixel, which must leave pix_ready at 1.
[[extra_bench]]
top = "shimla_sdt_lines_tb"
files = ["tb/sdt_model_pkg.sv", "tb/shimla_sdt_lines_tb.sv"]
plusargs = ["+test=edge_cut", "+test=short_cut", "+test=mark_queue", "+test=late_comb"]

# What both grades of the partition share: ports, macros, crossings, scan
# and benches. Each grade's configuration includes this file and sets its
# own modes, with the core period as a variable of every mode, and goals.
design = "designs/sdt_head.json"

# One layout for both grades.
[files]
synth = "build/sdt_head/synth/sdt_head.v"
def = "build/sdt_head/final/sdt_head.def"
gds = "build/sdt_head/final/sdt_head.gds"

# PORTS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "pix_*"
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "evt_*"
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "host_*"
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "mbist_*"
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The partition is tested where it stands, and the top around it holds the event queue.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n is asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizer passes rst_n straight to the registers, and the tester changes it only between clock edges"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the floorplan, so the RTL ties scan_out low and reads no scan_in"

# BENCHES
# The top's bench cannot see mbist_drained, which must stay low for the whole of a processed line.
[[extra_bench]]
top = "sdt_head_tb"
files = ["tb/sdt_head_tb.sv"]
plusargs = ["+test=drain"]

# Runs of comb peaks inside the supported range, after missing marks too, a
# comb from mid-line, dense peaks with marks missing and peaks past zone 63
# in lines without an accepted mark, and zone tables outside the range.
[[extra_bench]]
top = "sdt_head_zone_tb"
files = ["tb/sdt_model_pkg.sv", "tb/sdt_head_zone_tb.sv"]
plusargs = ["+test=peak_run", "+test=peak_run_missing", "+test=comb_mid_line", "+test=dense_missing",
            "+test=late_peaks", "+test=off_range_left", "+test=off_range_reverse", "+test=off_range_ahead",
            "+test=off_range_drift"]


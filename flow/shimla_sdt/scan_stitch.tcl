# The top stitches only its own chains, three on clk and one on hclk; the
# partitions' chains pass straight through to their ports.
set ::scan_chains {{72 clk} {73 clk} {74 clk} {75 hclk}}
source [file join [file dirname [info script]] .. sdt_head scan_stitch.tcl]

# ANCHORED REGISTERS, SCAN CHAINS AND THEIR PORTS
# The anchored registers move first, since the chains are stitched by
# location.
source [file join [file dirname [info script]] anchors.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_ports.tcl]

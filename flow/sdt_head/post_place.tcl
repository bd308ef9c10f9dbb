# SCAN CHAINS AND THEIR PORTS
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_ports.tcl]

# TOPMETAL1 SUPPLY STRAPS
# The partition's north-south straps are its supply pins, and the top draws
# its TopMetal2 straps directly over them. Both levels read these numbers, so
# a change here moves the straps at both at once. The offset runs from the
# partition's west edge (at the top, the core's west edge, which the
# partitions share) to the centre of the first VDD strap; each VSS strap
# follows its VDD strap by half a pitch.
set ::strap_width 8.0
set ::strap_pitch 60.0
set ::strap_offset 20.0

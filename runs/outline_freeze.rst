Outline at freeze, density fill and port diodes
===============================================

We widened the partition to its frozen outline, mended the fill that left the
partition under the kit's density minima, and cleared the top's one antenna
violation. Each level was rebuilt from the synthesized netlists to its filled
GDS, and the partition's views were written again, one corner a session.

Outline
-------

The first routed layout took 53.4% of its 3,730-site core after the tree. We
sized the core for 52% twice, each time from the cells and macros of the
routed layout before it, since a wider core brings longer wires and more
buffers. The layout check of our own reads the routed partition::

    die 1862.40 by 1198.26 um, core 1852.80 by 1190.70 um, cells 714317 um2, macros 431509 um2
    ok    utilization after the tree 51.94% of the core, target 51.5 to 52.5%

====================  ==============  ==============  ==============
Core                  3,730 sites     3,829 sites     3,860 sites
====================  ==============  ==============  ==============
Cells and macros      1,137,893 um2   1,146,992 um2   1,145,826 um2
Utilization           53.4%           52.4%           51.9%
====================  ==============  ==============  ==============

The 3,829-site layout already had the port diodes below. The top widened by
the same 62.4 um, to 2,192.64 um.

Density fill
------------

The first whole sign-off run of the partition failed drc on the global
density of Metal2, Metal3 and TopMetal2. The fill placed two TopMetal2
columns in every other gap between the TopMetal1 straps and one in the rest.
KLayout's fill_region had been given a glue box, which puts every shape on one
grid for the whole die, whatever polygon it fills. Without it each polygon
takes its own grid, and the TopMetal2 columns grew from 5.5 to 6.3 um, two to
a 22 um gap. The kit's density deck on the filled 3,829-site layout, before
the port diodes, then read:

==========  ===========  ===========  =======
Layer       Before       After        Minimum
==========  ===========  ===========  =======
Metal2      34.9%        42.3%        35%
Metal3      36.8%        43.9%        35%
Metal4      41.2%        49.8%        35%
Metal5      44.4%        54.9%        35%
TopMetal2   17.4%        31.9%        25%
==========  ===========  ===========  =======

A whole sign-off run of that layout passed drc, lvs, antenna, ir and every
timing group; it failed only on the stale pending rows of drc and record, and
mutants stayed open::

    PASS  lvs          12 of 12 items passed, 642 s
    PASS  ir           2 of 2 items passed, 743 s
    FAIL  drc          3 of 4 items passed, 1551 s
          fail pending/*: nothing fails under the pending row sdt_head:drc: remove the row

Metal5 at 54.9% is the nearest to its maximum of 60%.

Port diodes
-----------

The top's router reported one violation, on the same pin that the first top
sign-off run had named::

    Net: net2696
      Pin:   u_head1/host_wdata[8] (sdt_head)
        Layer: Metal5
          Cumulative area ratio:  306.10
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

The partition's own wire from that pin to its buffer held a Metal5 ratio of
194 (``ANTENNAMAXAREACAR`` in its LEF), so any top wire on Metal5 broke the
rule. The top's diode for that pin stood 130 um south of it: u_head1's pins
there face the queue, which leaves no row beside them, and the router joined
diode and pin only through TopMetal1. The partition now places a diode in the
row beside each input pin but ``clk`` (99 diodes), so its LEF shows the
diffusion area on each input. The top's router then found no violation::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

What was not run
----------------

- The kit's density deck on the 3,860-site layout, other than through the
  whole sign-off run.
- The stricter antenna deck on the top's GDS (see the record of the top's
  whole sign-off runs).

Whole sign-off runs of the top
==============================

With the partition signed off (``signoff run --record``, SIGNOFF PASS at
35ede28), we ran the whole sign-off of ``shimla_sdt`` on the top routed
against the partition's frozen outline. The partition's lvs and levels rows
then passed at the top, and so did antenna, ir and routing. drc failed on
two causes, both in the top's own drawing.

First run
---------

At 69d041e, 31 minutes::

    FAIL  drc          3 of 8 items passed, 1843 s
          fail rule/M3Fil.b: 15 of 'Min. Metal3:filler space = 0.42' at (1974.61, 1224.48) in shimla_sdt, ...
          fail rule/M4Fil.b: 1 of 'Min. Metal4:filler space = 0.42' at (26.02, 3988.81) in shimla_sdt
          fail rule/M5Fil.b: 8 of 'Min. Metal5:filler space = 0.42' at (1973.20, 1052.70) in shimla_sdt, ...
          fail rule/Slt.c.TM1: 2 of 'Max. TopMetal1 width without requiring a slit = 30.00' at (1096.32, 34.02) ...
          fail rule/Slt.c.TM2: 8 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (263.04, 21.02) ...
    SIGNOFF FAIL shimla_sdt (not signed off): 29 passed; failed: drc

**Fill spacing.** The top's fill kept its spacing from one pass to the next
by growing the placed shapes, and the grown shapes' cut corners let a later
shape come within 0.42 um of an earlier one across a corner. The top's fill
now works as the partition's does: each shape carries half the spacing round
it as a footprint, and no two footprints overlap.

**Slits.** The VSS bus on TopMetal1 spanned the whole margin (60 um) and the
VDD bus on TopMetal2 34 um, and the kit asks for slits in metal wider than
30 um. Each bus is now at most 28 um wide: the VDD bus keeps to the die edge,
where the taps are, and the VSS bus becomes two bands of 28 um, one at each
side of the margin, both joined to the VSS pads and straps above them.

Second run
----------

At 7b54c5f, 32 minutes, on the top rebuilt from its floorplan with the new
buses and restreamed with the new fill::

    PASS  drc          3 of 3 items passed, 1942 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS shimla_sdt: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: ... power_mw=161.49 period_ns=8.695 setup_slack_ns=0.99011 hold_slack_ns=0.083275 timed_endpoints=8463

==========================  ===============  ===============
Figure                      First run        Second run
==========================  ===============  ===============
drc rules failed            5 (34 markers)   0
Setup slack, worst          +0.960 ns        +0.990 ns
Hold slack, worst           +0.094 ns        +0.083 ns
IR drop, VDD                0.405%           0.345%
IR drop, VSS                0.106%           0.171%
Power, workload             161.9 mW         161.5 mW
Top's Metal2 fill           250,863 um2      192,603 um2
==========================  ===============  ===============

Flat timing of both levels on the sign-off runs' netlists and parasitics
(``make flat-timing-top``) reads a worst setup slack of +0.843 ns (slow
corner, every functional mode) and a worst hold slack of +0.034 ns (fast
corner), the partition's own worst hold path. The scan shift, four-state
and BIST simulations pass on both routed netlists.

What was not run
----------------

- The kit's density deck alone on the second run's GDS; the whole run's drc
  read the density rules.
- The stricter antenna deck on the first run's GDS: it
  had not passed its rule Ant.i after an hour and was stopped.

Stricter antenna deck
---------------------

On the second run's GDS, a copy of the kit's antenna deck in which a diode
counts only where a lower metal joins it (made at run time outside the
repository) ran in 25 minutes and wrote its 31 rules with no
marker. The sign-off's antenna check reads the same GDS as clean.

Rebuild from a clean copy
-------------------------

``make signoff`` in a clean clone of 4b49d4d, with an empty build folder,
took 73 minutes: both levels to their filled GDS, the partition's views, the
project's own layout, scan, four-state, BIST and flat timing checks with their
bad cases, and a whole sign-off run of each level::

    SIGNOFF PASS sdt_head: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS shimla_sdt: 30 passed; not applicable: lock, frozen, rebuilt, faults
    PASS  record       16 of 16 items passed, 0 s

The record checks held every figure within 2% of ``runs/signoff.csv``. The
lock check read N/A there, since no lock stood beside the clone.

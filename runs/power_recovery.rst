Power and area recovery, release 1.2
====================================

Release 1.2 is revision 3 with the clock gating restored at its cause, the
residual window's ring store, a designed clock tree in the partition and at
the top, the outline derived again at 52%, the sign-off's via resistance in
the flow and one fill method. The baseline is revision 3 on main
(``runs/power_baseline.rst``). Every figure here comes from the clone of the
sign-off record (``runs/release_1.2.rst``): ``make baseline`` on its routed
databases with the activity of its whole runs, and the whole runs themselves.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 3 baseline
     - Aim
     - Release 1.2
     - Change
   * - Partition, ``make baseline``, typical
     - 28.17 mW
     - at most 19.7 mW
     - 16.53 mW
     - -41.3%
   * - Chip, ``make baseline``, typical
     - 116.45 mW
     - at most 81.5 mW
     - 68.47 mW
     - -41.2%
   * - Partition, sign-off's power figure
     - 39.15 mW
     - at most 27.4 mW
     - 20.76 mW
     - -47.0%
   * - Chip, sign-off's power figure
     - 161.5 mW
     - at most 113 mW
     - 85.95 mW
     - -46.8%

Every aim is met. The sign-off's figures are those of the whole runs with
``--record`` (``runs/release_1.2.rst``). The top's own cells take 2.35 mW by ``make baseline``
(3.77 mW in revision 3). The sign-off's figure stays higher than the
baseline's because its timer also counts the scan flops' unconditioned
clock-pin power (``runs/power_baseline.rst``).

Partition by group, ``make baseline`` at typical on the workload, in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Revision 3
     - Budget
     - Release 1.2
     - Cells, revision 3 and 1.2
   * - Clock network
     - 10.87
     - 6.5
     - 5.75
     - 1,639 and 968
   * - Registers
     - 13.04
     - 8.5
     - 5.57
     - 6,555 and 6,573
   * - Clock gates
     - 0.08
     - 0.6
     - 1.10
     - 43 and 564
   * - Logic
     - 0.75
     - 0.7
     - 0.69
     -
   * - SRAMs
     - 3.42
     - 3.42
     - 3.42
     - 4
   * - Total
     - 28.17
     - 19.7
     - 16.53
     -

The clock gates' group is over its budget by 0.5 mW, because a gate carries
the switching of the net behind it as well as its own latch, and 527 of the
564 gates drive their four to seven registers directly. The clock network
and the registers come in under theirs by 3.7 mW together.

Clock trees
-----------

Late arrival of the rising edge at slow, pin by pin (``make baseline``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion min / mean / max (ns)
     - Spread (ns)
     - Levels
     - Buffers and inverters, gates, area
     - Wire
   * - ``sdt_head`` clk, revision 3
     - 2.112 / 2.204 / 2.294
     - 0.182
     - 28
     - 1,639, 43, 27,020 um2 in all
     - 197.3 mm
   * - ``sdt_head`` clk, release 1.2
     - 1.319 / 1.423 / 1.499
     - 0.180
     - 8
     - 968, 564, 35,706 um2 in all
     - 215.9 mm
   * - top clk, revision 3
     - 3.470 / 3.518 / 3.631
     - 0.162
     - 33
     - 212 buffers and inverters, 3 gates, 3,014 um2 in all
     - 18.3 mm
   * - top clk, release 1.2
     - 1.988 / 2.148 / 2.188
     - 0.200
     - 14
     - 151 buffers, inverters and delay cells, 46 gates, 3,458 um2 in all
     - 19.1 mm
   * - top tck, revision 3 and 1.2
     - 1.251 / 1.302 / 1.323 and 0.778 / 0.796 / 0.808
     - 0.072 and 0.030
     - 21 and 11
     - 73 and 52 cells
     - 5.4 and 4.9 mm

The top's four partition clock pins see clk at 0.859 to 0.901 ns (1.125 to
1.155 ns in revision 3), through a trunk of ``sg13g2_buf_16`` of their own,
and the top's registers now hang on that trunk behind one delay stage
instead of 33 levels of padding. hclk is unchanged (5 levels, 0.51 to 0.54
ns). The top's clk tree has 29% fewer buffers and inverters than revision
3's, 19 fewer levels and 1.4 ns less insertion; its spread of 0.200 ns
includes the gates' stage, which the top's 46 new gates add.

The partition's tree meets every aim of the plan: 968 buffers and inverters
(aim 1,000) with the 564 gates apart, 8 levels (14), 1.499 ns of latest
insertion with the stage after the gate (1.6 ns) and a spread of 0.180 ns
(0.18 ns). The sign-off's clocks check on the same layout reads a clock-pin
slew of 126.5 ps at typical (150 ps) and a port-register skew of 0.078 at slow (0.5 ns allowed) ns.
The gates sit at three depths by class (a gate that drives its registers
directly, one behind a buffer, and the event FIFO's), not at one, so the
gating check has a margin for each class (1.66, 1.91 and 2.08 ns at slow by
the tree stage's estimate, ``runs/clock_tree.rst``).

Register bits
-------------

.. list-table::
   :header-rows: 1

   * - Level
     - Bits
     - Behind a clock gate
     - Behind an enable multiplexer
     - Both
     - Neither
     - Groups of 32 bits or more behind a multiplexer alone
   * - ``sdt_head``, revision 3
     - 6555
     - 1596 (24.3%)
     - 3273 (49.9%)
     - 0
     - 1686 (25.7%)
     -
   * - ``sdt_head``, release 1.2
     - 6573
     - 4905 (74.6%)
     - 72 (1.1%)
     - 4 (0.1%)
     - 1600 (24.3%)
     - none
   * - ``shimla_sdt`` own, revision 3
     - 639
     - 15 (2.3%)
     - 453 (70.9%)
     - 15 (2.3%)
     - 186 (29.1%)
     -
   * - ``shimla_sdt`` own, release 1.2
     - 638
     - 392 (61.4%)
     - 176 (27.6%)
     - 94 (14.7%)
     - 164 (25.7%)
     - none

No group of 32 bits or more stays behind a multiplexer at either level, so
no such group needs a reason. The bits left behind multiplexers are sets of
fewer than four registers, which keep their multiplexers by design, and, at
the top, the registers whose enable is unknown in their asynchronous reset,
which keep a multiplexer beside a gate that the reset holds open.

Cells and area
--------------

By the sign-off's whole runs (``runs/signoff.csv``), cells and area of each
level's own, the partitions aside at the top:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sdt_head``, revision 3
     - ``sdt_head``, release 1.2
     - ``shimla_sdt``, revision 3
     - ``shimla_sdt``, release 1.2
   * - Cells, synthesized
     - 31,333
     - 24,758
     - 2,651
     - 2,229
   * - Cell area, routed
     - 714,317 um2
     - 659,137 um2
     - 81,458 um2
     - 80,187 um2
   * - Die area
     - 2,231,639 um2
     - 2,133,081 um2
     - 10,931,637 um2
     - 10,467,970 um2
   * - Wire
     - 2,133 mm
     - 1,991 mm
     - 1,379 mm
     - 1,324 mm

The routed partition holds 31,035 cells, decap and fill aside, counted on
its final database. ``make unit-sizes`` was not run on release 1.2.

Outline
-------

The partition's die is 1,862.4 x 1,145.34 um (2,133,081 um2, 4.4% under
revision 3's 2,231,639 um2) and its core 1,852.8 x 1,137.78 um, derived in
``runs/outline_1.2.rst``. The top's die is 2,192.64 x 4,774.14 um
(10.468 mm2, against 10.932 mm2).

``make check-layout-head`` reads 51.74% after the tree on the routed
partition (target 51.5 to 52.5%), and the sign-off's own utilisation figure
is the same 51.74%.

Masks against release 1.1
-------------------------

The comparison of ``make check-masks-release`` (``scripts/gds_masks.py --all
--first``, run as that command in the clone) with release 1.1's top GDS (built from the tag
``v1.1`` in a clone of its own with ``make gds-eco``; its SHA-256 begins
``a75128078a444b1f``, as ``runs/eco_rev2.rst`` records) against release
1.2's: every one of the 46 layers of the two files differs, so the release is
a new mask set on every layer. The comparison stops each layer at its first
differing tile of 200 um, so the figures are those of one tile. The lines of
some base layers::

    cells compared: 428, equal with their subtrees: 426, differing: 2
    layer                    gds  result         added    added um2 removed  removed um2  labels
    Activ                    1/0  differs          545      208.116     582      210.660  +0 -0  expected
    GatPoly                  5/0  differs         1185      501.882    1209      370.433  +0 -0  expected
    Cont                     6/0  differs         3100       71.501    3073       70.738  +0 -0  expected
    NWell                   31/0  differs           18       20.130      17        6.999  +0 -0  expected
    TopMetal2              134/0  differs            7     4256.000       9     4960.320  +0 -0  expected
    time: read 4.3 s, cell proof 236.8 s, exact comparison 66.4 s
    MASKS PASS

``make check-masks-bad`` shows the comparison failing on the top's GDS
against itself ("equal in a new mask set").

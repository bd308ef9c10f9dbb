Revision 2 ECO (release 1.1)
============================

The metal-only change of the routed release 1.0 top that adds QUEUE_FULL
(GLOBAL_STATUS bit 9, write 1 to clear) and the revision 2 CHIP_ID and
IDCODE (Shimla-SDT interface, section Revision 2). The mapping and the
choice of register are in the plan (Shimla-SDT plan, section Revision 2
ECO).

Every figure here comes from one ``make signoff SIGNOFF_FLAGS=--record`` in
the working tree of commit 54c8b5b on 2026-12-23, and from ``make
flat-timing-top`` runs on the same results afterwards (named below). The
tree's ``build/`` was empty at the start of that day's work; the layouts
were built in it just before, by ``make final-sdt_head views-sdt_head``,
``make gds-top`` and ``make gds-eco``.
The commits after 54c8b5b up to the one that adds this record change only
documents and ``runs/signoff.csv``.

Base
----

The build of 1.0 in that tree gave the release's files: ``6_final.def``
SHA-256 ``1152105eb9bbc449...`` (``sdt_head``) and ``cd9cf352f02cb49e...``
(``shimla_sdt``), GDS ``9f44e9536f306ccc...`` and ``17e072d2499a08c4...``,
as in ``runs/reproducible_layouts.rst``. The ECO starts from that top's
``6_final.odb``. Its DEF (``cf770879b5898ad2...``) equals that of the ECO
built in an earlier tree from the same inputs.

Spare cells taken up
--------------------

Coordinates are the cells' origins in um. The groups stand in the east
column beside the host fan-out and the register port.

.. list-table::
   :header-rows: 1

   * - Group
     - Flop at
     - Cells taken
     - Cone
     - Group still counts
   * - 8
     - (1,992.0, 2,676.2)
     - flop, nand, nor, inverter
     - held bit, next state and read term
     - no (all its flops have another group)
   * - 0
     - (2,050.1, 2,547.7)
     - nand, nor
     - CHIP_ID bit 1; its tie cell takes CHIP_ID bit 0's moved pin
     - yes
   * - 5
     - (2,104.3, 2,521.3)
     - inverter, nor
     - port write filter
     - yes
   * - 3
     - (2,023.7, 2,842.6)
     - nand, nor
     - held bit, next state and read term
     - yes
   * - 6
     - (2,119.7, 3,031.6)
     - nand, nor
     - clear (global write with data bit 9)
     - yes
   * - 2
     - (2,138.4, 3,197.9)
     - inverter, nor
     - held bit's reset (core reset and not ``test_mode``)
     - yes

The inverter ``_2785_`` at (2,050.6, 2,562.8), left idle by CHIP_ID bit 1,
drives GLOBAL_STATUS bit 9. IDCODE bits 28 and 29 swap four pins between two
existing gates and two TAP flops. 15 cells in all; none added, removed, moved
or resized.

After the change (``make check-layout-eco``): 10 groups count, at 0.99% of
the cell area (1.0: 11 groups, 1.17%), and the farthest of the 629 flops is
143.4 um from a group (1.0: 139.6 um of 628). ``make check-layout-eco-bad``
failed as it must: without the list of used spares on untied inputs
(``spare_0_nand/A`` first), and with group 0's last gate taken as well on
20 of 629 flops out of reach (farthest 174.4 um).

Routing
-------

The ECO stage (``eco/rev2/layout.tcl``, about 10 s) reconnected the pins,
destroyed the wires of the 40 nets whose pins changed and routed them again
with guides kept off TopMetal1. The global router's first pass left an
overflow of 16; after rerouting the nets around it, 8 gcell edges stayed 8
tracks over their adjusted capacity in all, each with free tracks. The
detailed router ended with 0 violations after four iterations. One antenna violation was
mended with a jumper. The sign-off's frozen check counts 54 nets rerouted:
the 40 and 14 neighbours.

Layers touched, from ``make check-masks-eco`` (the 1.0 and ECO GDS
compared layer by layer): Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and
Metal5 differ, drawing and fill. Metal1, TopVia1, TopMetal1, TopVia2,
TopMetal2 and every base layer are equal. The first build of the ECO's GDS
failed this comparison on Activ.filler (16 squares removed, 19 added): the
top's fill script keeps Activ fill clear of every instance of the top cell,
the router's via cells included. The ECO's GDS now takes the release's
Activ and GatPoly fill back after the metal fill is drawn
(``eco/rev2/keep_base_fill.py``), and the comparison passes.
``make check-masks-bad`` failed as it must, on one Activ shape of a decap
cell moved by 0.5 um ("base layers differ: Activ") and on one 2 um square
added on TopMetal1 ("not expected to differ: TopMetal1").

Timing before and after
-----------------------

Whole sign-off runs (``shimla_sdt`` for 1.0, ``shimla_sdt-rev2`` for the
ECO), mode func, the top's own paths with the partitions timed by their
Liberty views:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, 1.0
     - Setup, ECO
     - Hold, 1.0
     - Hold, ECO
   * - slow (1.08 V, 125 C)
     - +0.958 ns
     - +0.957 ns
     - +0.209 ns
     - +0.208 ns
   * - fast (1.32 V, −40 C)
     - +2.057 ns
     - +2.057 ns
     - +0.080 ns
     - +0.080 ns

The worst paths are the same in both: setup from ``pix0_data[10]`` into
``u_head0``, hold into the queue SRAM's data input. No path through the
changed logic is the worst at any corner.

Flat timing, the top with the four partitions' netlists and parasitics,
every mode, worst setup at slow and worst hold at fast:

.. list-table::
   :header-rows: 1

   * - Parasitics from
     - 1.0
     - ECO
   * - the flow's extraction (``make flat-timing-top`` before the whole
       runs, and ``FLAT_SOURCE=eco_flow`` after)
     - +0.854 / +0.068 ns
     - +0.854 / +0.068 ns
   * - the sign-off runs' extraction (``make flat-timing-eco`` in
       ``make signoff``, and ``make flat-timing-top`` after)
     - +0.843 / +0.034 ns
     - +0.843 / +0.034 ns

func, capture and mbist give the same figures; shift is +3.788 / +0.094 ns
(1.0) and +3.789 / +0.094 ns (ECO) from the sign-off's extraction. The two
extractions differ from each other by 11 ps of setup and 34 ps of hold; the
ECO changes neither figure by more than 1 ps. Of the figures not in the
table, shift's worst hold at slow moves from +0.273 to +0.303 ns.

Sign-off
--------

``signoff run signoff/shimla_sdt_rev2.toml --record``::

    PASS  frozen       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        5 of 5 items passed
    figures: ... power_mw=161.52 period_ns=8.695 setup_slack_ns=0.95656 hold_slack_ns=0.079638 ...
    SIGNOFF PASS shimla_sdt-rev2: 31 passed; not applicable: rebuilt, faults, record

In the same ``make signoff``: ``sdt_head`` SIGNOFF PASS (29 passed) and
``shimla_sdt`` SIGNOFF PASS (30 passed), their records unchanged.

The release bars: ``make release``, started in the same tree at commit
45208b9, ended SIGNOFF PASS for ``sdt_head`` (30 passed), ``shimla_sdt``
(31 passed) and ``shimla_sdt-rev2`` (32 passed, record 16 of 16 within
bounds).

- Goals: cells_added, cells_removed, cells_moved and cells_resized 0 (at most
  0); nets_rerouted 54 (recorded, no bound).
- Frozen: ports, pins, pin order, outline, placement, base layers, clock
  tree and the layers TopVia1, TopMetal1, TopVia2 and TopMetal2, 0 changes
  each.
- Bench: the 12 runs of the revision 2 bench pass on the patched RTL and in
  gate simulation; line and branch coverage 98.8% and 98.0%.
- Mutants on the patched RTL: 26 of 30 (86.7%, bar 85%) and 15 of 20 in
  control (75%, bar 70%). The survivors are those of release 1.0 (2, 15,
  23, 29; control 96, 98, 100, 109, 110), each traced in the README.
- Levels: the partition's own run says PASS on the same GDS and RTL. The
  first whole run of the ECO, in an earlier tree, failed lvs and levels on
  this: the patch changed the shared package, which the partition is built
  from, so the ECO's partition RTL was not the signed-off one. The revision
  2 IDs now live in a package of their own.
- Static IR drop 0.347% (VDD) and 0.171% (VSS), power 161.5 mW, as 1.0.

Own checks on the ECO
---------------------

- ``make check-dft-eco``: scan shift, 76 chains, 26,526 flops, every bit out
  as sent; capture from power-up in test mode, 34 observed flops known; the
  four-state check at RTL, synthesized and final netlists, 13 control outputs
  known; the BIST and TAP bench on the final netlist reads IDCODE
  0x205D7001, March C− on 17 memories passes. ``make check-dft-eco-bad``
  fails on ``u_host_fanout.rsp_rdata[9]`` with the new flop's reset tied
  high, as it must.
- ``make check-bist-sdf-eco``: the BIST and TAP bench on the final netlists
  with the routed delays, slow and fast, BIST PASS with IDCODE 0x205D7001.
- ``make handoff``: the revision 2 set in ``build/handoff/shimla_sdt_rev2``,
  every written SDC read back; its LEF equals release 1.0's byte for byte.

Not run or not checked
----------------------

- The ECO was not signed off in a fresh clone. During the runs above the
  tree's only uncommitted change was to the integration notes, which no run
  reads. It was built in one: ``make eco``
  in a fresh clone of 69e4944 (whose layout inputs equal 54c8b5b's) took 9
  min 52 s and gave the same files, ``sdt_head.gds``
  ``9f44e9536f306ccc...``, the 1.0 ``shimla_sdt.gds``
  ``17e072d2499a08c4...``, the ECO's DEF ``cf770879b5898ad2...`` and its
  GDS ``a75128078a444b1f...``.
- No timing report was taken of the changed paths alone; they are among the
  whole runs' endpoints, none of which is below the figures above.
- The ECO's hand-off LVS netlist was not compared with its GDS outside the
  sign-off's own lvs.

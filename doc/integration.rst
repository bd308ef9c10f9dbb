Shimla-SDT integration notes
============================

Shimla-SDT is delivered as one hard block, ``shimla_sdt``, for the chip that
carries the four-head printbar's inspection processor. It holds four copies of
the partition ``sdt_head`` and 17 SRAMs. The block is 2,192.64 x 4,774.14 um
(10.47 mm²), with its core at (10.08, 68.04) to (2,182.56, 4,706.1) um. The
partitions stand in one column, head 0 at the north, and the top's own logic
and the event queue SRAM in a strip along the east edge.

The block routes signals on Metal1 to TopMetal1 and uses TopMetal1 and
TopMetal2 for its supply grid. The chip should route nothing over the block on
TopMetal2 and lands its own grid on the block's taps (see Supply).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge, layer
     - Clock
     - Budget, ns
   * - pixels, heads 0 to 3
     - ``pixH_data[15:0]``, ``pixH_last``, ``pixH_valid``, ``pixH_ready``
     - west, Metal3, each head's beside its own partition, head 0 at the
       north (76 pins)
     - ``clk``
     - 5.65
   * - events
     - ``evt_data[47:0]``, ``evt_valid``, ``evt_ready``
     - east, Metal3
     - ``clk``
     - 3.9
   * - AHB-Lite
     - ``hclk``, ``hresetn``, ``ahb_*``
     - east, Metal3
     - ``hclk``
     - 5.0
   * - core clock and reset
     - ``clk``, ``rst_n``
     - east, Metal3, mid-height
     -
     -
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[75:0]``, ``scan_out[75:0]``,
       ``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``trst_n``,
       ``bsr_*``
     - south, Metal2 (166 pins)
     - ``clk``, ``hclk``, ``tck``
     -

The east edge holds 151 pins. The meaning of every port is given in the
interface specification (Shimla-SDT interface, section Top-level ports).
Budgets are input and output delays against the mean clock arrival at the
block's registers, with a minimum of 0. The block's timing assumes that:

* each input is driven by a buffer beside the pin at least as strong as
  ``sg13g2_buf_4``;
* each output drives at most 10 fF, a ``sg13g2_buf_4`` input and about 35 um
  of wire.

The pixel ports leave the block little time (2.27 ns from pin to flop after
setup and OCV), so the receiver's outputs should reach the pins with the
5.65 ns budget and no more wire than these assumptions allow. Every input
that the block reads meets a buffer beside its pin.

Speed grades
------------

Since release 1.3, one layout and one GDS serve two grades of the chip: 115 MHz
(8.695 ns), the main sign-off, and 135 MHz (7.407 ns), both at the slow
corner (1.08 V, 125 C). Only ``clk`` changes, in the func, capture and
mbist modes; scan shift stays at 25 MHz, ``hclk`` at 100 MHz and ``tck`` at
20 MHz, and the uncertainty stays 0.26 ns for setup and 50 ps for hold.
The port budgets are the same in ns at both grades, so what they leave
inside the block shrinks with the period:

.. list-table::
   :header-rows: 1

   * - Port
     - Budget
     - Inside the chip at 115 MHz
     - Inside the chip at 135 MHz
     - Partition's derived budget, and what it leaves inside at 135 MHz
   * - pixels in and ``pix_ready`` out
     - 5.65 ns
     - 2.79 ns
     - 1.50 ns
     - 6.0 ns, 1.15 ns
   * - events
     - 3.9 ns
     - 4.54 ns
     - 3.25 ns
     - 4.5 ns (east-edge ports), 2.65 ns
   * - AHB-Lite (``hclk``)
     - 5.0 ns
     - 4.74 ns
     - 4.74 ns
     - on ``hclk`` at the top only

Each mode's constraints in the hand-off take the period as the sign-off
does: ``shimla_sdt_<mode>.sdc`` at 115 MHz and ``shimla_sdt_g135_<mode>.sdc``
at 135 MHz, and the same for the partition. The chip must pick one set per
grade. At 135 MHz the pixel receiver has no more margin than at 115 MHz in
its own 5.65 ns, and inside the block the pixel inputs are what limits the
grade: flat timing of the release 1.4 layouts leaves +0.007 ns at slow
(``runs/release_1.4.rst``).

Power on the workload at the typical corner, by the sign-off: the
partition 21.25 mW at 115 MHz and 24.74 mW at 135 MHz; the chip 88.25 mW
and 102.63 mW.

Changes since release 1.2: the deficit and density SRAMs take their clock
about 0.4 to 0.5 ns before the registers on their outputs (useful skew by
design in the partition's tree), those registers and the pixel input's
registers sit beside their pins, the top's clock balance reads the
registers' insertion from the partition's view, hold at the top is
repaired with buffers, the partition's layout keeps 0.15 ns of margin on
its pixel paths, and an ECO stage on the routed top takes hold buffers
out of the pixel inputs that are short of setup with hold to spare. The
outline, the pins and the taps are release 1.2's, the function is revision
4's (Shimla-SDT interface, section Revision 4), and every layer of both
levels changes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Reset, active low
     - Insertion at the registers, slow corner
   * - ``clk``
     - 115 MHz
     - ``rst_n``
     - 2.0 to 2.4 ns, the partitions' registers included
   * - ``hclk``
     - 100 MHz
     - ``hresetn``
     - 0.5 to 0.6 ns
   * - ``tck``
     - 20 MHz
     - ``trst_n``
     - 0.8 ns

The three clocks are asynchronous to each other, and every crossing is
synchronized inside the block. The insertion figures come from ``make
baseline`` on release 1.2's layouts (``runs/power_recovery.rst``), the
partitions' registers as their clock pin's arrival plus their own tree; the port budgets already count from the mean
arrival, so the chip needs no latency of its own on these clocks. Each reset
may be asserted at any time, asynchronously, and its release is synchronized
inside the block, so the chip needs no reset sequencing. A reset of one
domain alone does what the interface specification states (section Reset of
one domain alone). No port accepts a transfer while the logic behind it is in
reset. The registers that steer the SRAMs take ``rst_n`` at ``clk`` edges,
so no SRAM input moves between edges, and a ``rst_n`` pulse of any width
resets the whole core. An
AHB-Lite transfer in flight when ``rst_n`` falls ends with ERROR within five
``hclk`` cycles.

Test
----

``test_mode`` and ``scan_en`` are tied to 0 in functional use.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - What the tester drives
   * - shift
     - 1
     - 1
     - ``clk`` and ``hclk`` at 25 MHz
   * - capture
     - 1
     - 0
     - one or more pulses of ``clk`` or ``hclk`` at the functional period
   * - mbist
     - 0
     - 0
     - ``clk`` at 115 MHz, the run started and read through the TAP

The block has 76 scan chains of at most 370 flops, so a full load takes
370 shifts, 14.8 us at 25 MHz. Bits 18H to 18H+17 belong to head H, bits 72
to 74 to the top's ``clk`` flops and bit 75 to its ``hclk`` flops. While
``test_mode`` is 1 every reset synchronizer passes its port straight through,
so ``rst_n`` and ``hresetn`` reach the registers directly and should change
only between clock pulses. ``test_mode`` also holds the TAP in
Test-Logic-Reset, and its flops on ``tck`` are not scanned, so ``tck`` may
stay still through scan. The SRAMs are not written in shift, since their
enables are 0 while ``scan_en`` is 1.

Memory BIST runs March C− over all 17 SRAMs at once, ten operations on each
of 512 words, about 45 us at 115 MHz. The tester starts it and reads its
pass and fail bits through the TAP (interface specification, sections TAP
and Memory BIST).

Boundary scan
-------------

The block's ports are not chip pins, so the chip's pad ring carries the
boundary-scan register and the block's TAP controls it over the ``bsr_``
ports. The chip connects:

* its TDI pad to ``tdi`` and to the serial input of the first boundary cell;
* the serial output of the last boundary cell to ``bsr_tdo``;
* ``tdo`` to its TDO pad, with ``tdo_en`` as the pad's output enable (high in
  Shift-IR and Shift-DR, ``tdo`` changes on the falling edge of ``tck``);
* ``tck``, ``tms`` and ``trst_n`` from their pads.

The boundary cells are clocked by ``tck``. While ``bsr_select`` is 1, a cell
captures its pad in Capture-DR (``bsr_capture``), shifts in Shift-DR
(``bsr_shift``) and loads its update stage on the falling edge of ``tck`` in
Update-DR (``bsr_update``). ``bsr_mode`` is 1 in EXTEST, where the update
stages drive the pads, and 0 otherwise. In Test-Logic-Reset IDCODE is
selected, ``bsr_mode`` is 0 and the pads work normally. The chip's BSDL
describes the boundary register. The block's IDCODE is 0x305D_7001 (revision 3).

Supply
------

One supply, VDD and VSS, at 1.2 V typical (1.08 V slow, 1.32 V fast). The
SRAM array supply is joined to VDD inside the block. The supply enters through
six TopMetal2 taps a rail, three on the north edge (y = 4,753.12 um) and three
on the south edge (y = 19.02 um), where the chip's grid lands:

.. list-table::
   :header-rows: 1

   * - Rail
     - x of the taps, um, on both edges
   * - VDD
     - 210.08, 870.08, 1,590.08
   * - VSS
     - 540.08, 1,260.08, 1,980.08

The specification allows 2% static drop per rail at 1.25 times the workload's
power, measured from these taps. We share it as 0.8% in the top's grid and
0.8% inside each partition at the workload's power (1.6% at 1.25 times is 2%).
The block's measured drop is given in the README's table with the run that
made it; the rest of the 2% is the block's margin, and the chip's own drop up
to the taps comes on top of it.

Hand-off views
--------------

``make handoff`` writes each level's set from its routed database into a
folder of its own: ``build/handoff/shimla_sdt`` for the block that the chip
takes, and ``build/handoff/sdt_head`` for the partition, which ships with it.
Nothing built is kept in the repository. The release record under ``runs/``
names the commit that the released set was built from.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Corner, mode
     - Built by
   * - ``shimla_sdt.gds``
     - filled layout with the four partitions and the 17 SRAMs merged
     - all
     - ``make gds-top``, copied
   * - ``sdt_head.gds``
     - filled layout of the partition with its SRAMs
     - all
     - ``make final-sdt_head``, copied
   * - ``LEVEL.v``
     - final gate-level Verilog
     - all
     - the level's GDS target, copied
   * - ``LEVEL.cdl``
     - LVS netlist: the kit's standard-cell and SRAM subcircuits once each,
       then the level's own, decap and fill cells included; the top's holds
       ``sdt_head`` as a subcircuit
     - all
     - ``make handoff``
   * - ``shimla_sdt.lef``
     - abstract, 2,192.64 x 4,774.14 um: signal pins on Metal2 and Metal3,
       six 20 um VDD and six VSS taps on TopMetal2 on the north and south
       edges, Metal1 to TopMetal2 blocked over the die, gate and diffusion
       antenna areas on every signal pin
     - all
     - ``make handoff``
   * - ``sdt_head.lef``
     - abstract, 1,862.4 x 1,145.34 um: signal pins on Metal3, VDD and VSS
       straps on TopMetal1, Metal1 to TopMetal1 blocked, antenna areas on
       every signal pin
     - all
     - ``make views-sdt_head``, copied
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model, each corner written in a session of its own, from the
       flow's constraints without driving cells and with ``test_mode`` at 0
     - slow 1.08 V 125 C, typical 1.2 V 25 C, fast 1.32 V −40 C (SRAMs
       −55 C)
     - ``make handoff``; the partition's by ``make views-sdt_head``
   * - ``LEVEL_min.spef``, ``LEVEL_nom.spef``, ``LEVEL_max.spef``
     - the level's own nets (the top's without the partitions' insides)
     - nominal capacitance; low, nominal and high wire and via resistance
     - ``make handoff``
   * - ``LEVEL_func.sdc``, ``_shift.sdc``, ``_capture.sdc``, ``_mbist.sdc``
     - each mode's constraints resolved on the routed layout: clocks, budgets
       against a named reference register, loads, driving cells, case
       analysis and exceptions, with no file sourced
     - one mode each, read at every corner
     - ``make handoff``

Each written SDC is read back in a fresh session onto the hand-off Verilog and
Liberty at the slow and the fast corner, where every object that it names must
exist. ``make handoff-bad`` shows each check failing on its bad input.

The abstract writer leaves out the eight top inputs that no logic reads
(``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]``). The top's LEF gives them
a gate area of 0 from the netlist. The timing
model of the top leaves out the constraints' exceptions that name a
``-through`` or ``-to`` point (the reset bounds to the synchronizers' pins and
the scan-out bounds), so it may be tighter than the constraints.

Delays and what rests on estimates
----------------------------------

* The kit gives one set of extraction rules. Every view, report and sign-off
  corner uses it; the slow and fast corners differ in the cells' Liberty only.
* The kit's fast Liberty for the standard cells is characterized at −40 C and
  its SRAMs' at −55 C. The fast view joins the two as the kit gives them.
* Power and IR drop rest on a simulated workload (full line rate on dense
  random labels with combs present) at the typical corner, without glitch
  power. The layout reports' own power figure is lower than the sign-off's
  (the two timers count the scan flops' clock-pin power differently), so the
  README gives the sign-off's.
* The BIST and TAP simulation with the routed delays (``make check-bist-sdf``)
  leaves out the top's wires into the partitions' pins (at most 0.118 ns),
  which flat timing covers, and the wires to antenna diodes, which the netlist
  does not hold.

Revisions
---------

Release 1.0 is revision 1, and release 1.1 revision 2, a metal-only change of
the 1.0 top whose notes stand at the tag ``v1.1``. Release 1.2 is revision 3,
a new mask set on every layer. For the chip, release 1.2 differs from
release 1.1 as follows:

* CHIP_ID reads 0x5344_5403 and the TAP's IDCODE 0x305D_7001 (version field
  ``[31:28]`` = 3). The chip's BSDL takes the new IDCODE; the boundary
  register is unchanged. GLOBAL_STATUS bit 9 (QUEUE_FULL) and the accepted
  GLOBAL_STATUS write behave as in release 1.1 (Shimla-SDT interface,
  sections Revision 2 and Revision 3).
* The block is 211.68 um shorter: 2,192.64 x 4,774.14 um, with each partition
  at 1,862.4 x 1,145.34 um. The width, the south supply taps and the taps'
  x positions are unchanged, and the north taps are at y = 4,753.12 um.
* Pins keep their edges and their order. The pixel pins stand level with
  their own partition's pixel pins, and the east and south pins are spread
  by the same rules along the shorter edges, so every pin except the south
  edge's has a new y; the LEF gives each position.
* The clocks' insertion and the block's power are those of the table under
  Clocks and resets and of the README. The port budgets are unchanged and
  still count from the mean arrival.
* Every view is new: GDS, LEF, Liberty at each corner, netlists, SPEF and
  SDC.

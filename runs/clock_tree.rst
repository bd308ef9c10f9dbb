Designed clock tree of the partition
====================================

The partition's clock tree is now built by ``flow/sdt_head/clock_tree.tcl``,
which the flow sources as ``PRE_CTS_TCL`` after the spare groups are placed.
The tree step then only keeps the tree (``CTS_ARGS = -keep_tree``) and the
``POST_CTS_TCL`` hook reads the constraints again and repairs timing as
before. The script finds the band between the SRAM strips, the ``clk`` pin
and every sink by query, so it follows the outline when it shrinks.

Structure
---------

Every register and macro clock pin sits eight cells from the pin:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Placement
   * - 1
     - trunk buffer
     - inside the core beside the ``clk`` pin
   * - 2
     - spine buffer
     - middle of the band
   * - 3
     - two half buffers
     - middle of each half of the spine
   * - 4
     - ten taps
     - along the middle line of the band, 185.3 um apart
   * - 5 to 7
     - branch, fork and twig buffers of the tap's column
     - centre of the group they drive
   * - 8
     - leaf drivers: clock gates, leaf buffers, macro buffers
     - centre of their registers

A clock gate moves to the middle of its registers. It drives them directly
when their estimated load is under 34 fF (seven flops and the wire of their
box), and otherwise drives one buffer and joins its column one level up, at
stage 7. The 33 gates of the event FIFO, whose 46 registers each spread over
the whole FIFO, drive a ``sg13g2_buf_16`` beside them and up to seven leaf
buffers, and join their column at stage 6. Ungated registers and the spare
flops are grouped seven at a time within their tap's column and get one leaf
buffer each. Groups are formed by halving across the wider side of their box,
and each buffer is chosen by its estimated load, the size doubling with the
load. No net drives more than eight pins. The trunk, spine, half and tap nets
are routed on Metal4 and Metal5, and every cell and net of the tree is
``dont_touch``.

Figures
-------

Both trees were built on the same placed database (the gated netlist, 562
gates) and measured after the ``POST_CTS_TCL`` repair, with one corner's
Liberty loaded at a time, placement parasitics and the flow's constraints.
Insertion is the late rise arrival at the register clock pins, derates
included. Wire is the sum of a minimum spanning tree over each clock net's
pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree
     - Designed tree
     - Aim
   * - Buffers and inverters
     - 2,248 (515 and 1,733)
     - 926 (0 inverters)
     - 1,000
   * - Clock gates
     - 562
     - 562
     -
   * - Buffer and inverter area (um2)
     - 28,595
     - 16,729
     -
   * - Levels, pin to deepest sink
     - 23
     - 8
     - 14
   * - Register insertion at slow (ns)
     - 2.073 to 2.176
     - 1.434 to 1.742
     - 1.6
   * - Spread at slow, fast, typical (ns)
     - 0.103, 0.056, 0.070
     - 0.309, 0.161, 0.217
     - 0.18
   * - Macro clock pins at slow (ns)
     - 2.055 to 2.099
     - 1.497 to 1.576
     -
   * - Worst clock-pin slew at typical (ps)
     - 91
     - 138
     - 150
   * - Clock gating setup slack at slow (ns)
     - 1.695
     - 1.665
     -
   * - Setup WNS at slow, fast (ns)
     - 0.906, 1.915
     - 0.858, 1.969
     - 0
   * - Hold WNS at slow, fast (ns)
     - 0.197, 0.100
     - 0.241, 0.100
     - 0
   * - Hold buffers from the repair
     - 216
     - 252
     -
   * - Clock wire (mm)
     - 226
     - 215
     -
   * - Slew, capacitance and fanout faults, every corner
     - 0
     - 0
     - 0

The script reports its structure in the log of the tree step::

    [INFO FLW-0940] Band from y = 195.12 to 974.71 um, 10 taps 185.3 um apart.
    [INFO FLW-0941] Clock tree: 926 buffers, 562 gates, 10 taps.

Spread
------

The tree meets the counts, the levels and the clock-pin slew, but its spread
of 0.309 ns at slow is well over the aim of 0.18 ns, and its latest register
arrives 0.14 ns after the 1.6 ns aim. The taps agree within 32 ps, so the
spread is built below them. Each of the four levels in a column adds up to
about 100 ps, because a stage's delay follows its load and its wire, and the buffer
sizes step by two. The latest registers sit behind gates that drive their
registers directly, since ``sg13g2_slgcp_1`` has one drive strength. The
trunk and spine take 0.8 ns to the tap outputs, half of the insertion, most
of it in the 1,100 um of trunk and the 930 um halves of the spine. Their
delay matches the flow's clock wire values rather than Metal5's, so the
estimate seems not to follow their layer range.

Three attempts did not help. The tree repair command of the layout tool
changed no cell of the standing tree. A sizing pass by timing, which moved a
buffer one size up or down by the average arrival of its registers, raised
the spread to 0.37 ns, because a larger buffer loads its parent and a
group's average hides its own spread. Leaf buffers chosen for a slower,
gate-like stage (``sg13g2_buf_2`` up to 45 fF) left the spread at 0.309 ns
and cost hold slack.

Open
----

- Balance below the taps: size or delay each leaf driver and twig by the
  arrival at its own output rather than by its registers' average, and give
  the late direct gates' twigs more drive.
- Repeaters on the trunk and the spine halves, or their estimate on Metal5,
  to bring the latest arrival under 1.6 ns.
- The gating check margin is not yet fixed: gates sit at stages 6, 7 and 8
  by class.
- Not run: routing, extraction and the sign-off's clock checks, among them
  the port-register skew rule. The clock-pin slew of 138 ps at typical rests
  on placement parasitics and has 12 ps to the limit.

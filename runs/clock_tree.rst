Designed clock tree of the partition
====================================

The partition's clock tree is now built by ``flow/sdt_head/clock_tree.tcl``,
which the flow sources as ``PRE_CTS_TCL`` after the spare groups are placed.
The tree step then only keeps the tree (``CTS_ARGS = -keep_tree``), and the
``POST_CTS_TCL`` hook reads the constraints again and repairs timing as
before. The script finds the band between the SRAM strips, the ``clk`` pin
and every sink by query, so it follows the outline when that shrinks.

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
     - spine inverter
     - middle of the band
   * - 3
     - two half-spine inverters
     - middle of each half of the spine
   * - 4
     - ten tap buffers
     - on the middle line of the band, 185.3 um apart
   * - 5 to 7
     - branch, fork and twig buffers of the tap's column
     - centre of the group they drive
   * - 8
     - leaf drivers: clock gates, leaf buffers, macro buffers
     - centre of their registers

The two inverting stages leave the clock's sense as it was and are faster
than buffers of the same drive. The trunk, spine, half and tap nets are
routed on Metal4 and Metal5.

A clock gate moves to the middle of its registers. It drives them directly
when their estimated load is under 34 fF (seven flops and the wire of their
box), and otherwise drives one buffer a group of seven and joins its column
one level up. The 33 gates of the event FIFO, whose 46 registers each spread
over the whole FIFO, drive a ``sg13g2_buf_16`` beside them and seven leaf
buffers, and join their column two levels up. Ungated registers and the
spare flops are grouped seven at a time within their tap's column. Groups
are formed by halving across the wider side of their box, gates and buffers
apart, and each buffer is first chosen by its estimated load.

The levels below the taps are then sized again by timing, three rounds from
the top down. A cell's arrival is the mean over the leaf drivers below it. A
cell later than the median of its level moves one size up, an earlier one
one size down, and the move stays only if the cell and its siblings end
nearer to the median. A leaf driver keeps its slew at slow under 0.19 ns.
Every cell and net of the tree is ``dont_touch``.

=========  ==========  ============================  ==========================
Gates      Stage       Clock arrival at slow (ns)    Gating setup slack (ns)
=========  ==========  ============================  ==========================
33 FIFO    6           0.843 to 0.871                1.664
267        7           1.075 to 1.174                1.908
262        8           1.172 to 1.273                2.076
=========  ==========  ============================  ==========================

Figures at the tree stage
-------------------------

Both trees were built on the same placed database (the gated netlist, 562
gates) and measured after the ``POST_CTS_TCL`` repair, with one corner's
Liberty loaded at a time, placement parasitics and the flow's constraints.
Insertion is the late rise arrival at the register clock pins, derates
included, and the spread is its maximum less its minimum. Wire is the sum of
a minimum spanning tree over each clock net's pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree
     - Designed tree
     - Aim
   * - Buffers and inverters
     - 2,248 (515 and 1,733)
     - 938 (935 and 3)
     - 1,000
   * - Clock gates
     - 562
     - 562
     -
   * - Buffer and inverter area (um2)
     - 28,595
     - 17,103
     -
   * - Levels, pin to deepest sink
     - 23
     - 8
     - 14
   * - Register insertion at slow (ns)
     - 2.073 to 2.176
     - 1.415 to 1.552
     - 1.6
   * - Spread at slow, typical, fast (ns)
     - 0.103, 0.070, 0.056
     - 0.137, 0.100, 0.081
     - 0.18
   * - Macro clock pins at slow (ns)
     - 2.055 to 2.099
     - 1.426 to 1.497
     -
   * - Worst clock-pin slew at typical (ps)
     - 91
     - 139
     - 150
   * - Worst gating setup slack at slow (ns)
     - 1.695
     - 1.664
     -
   * - Setup WNS at slow, fast (ns)
     - 0.906, 1.915
     - 0.930, 1.984
     - 0
   * - Hold WNS at slow, fast (ns)
     - 0.197, 0.100
     - 0.247, 0.100
     - 0
   * - Hold buffers from the repair
     - 216
     - 194
     -
   * - Clock wire (mm)
     - 226
     - 222
     -
   * - Slew, capacitance and fanout faults, every corner
     - 0
     - 0
     - 0

The script reports its structure and each balance step in the log of the
tree step::

    [INFO FLW-0940] Band from y = 195.12 to 974.71 um, 10 taps 185.3 um apart.
    [INFO FLW-0943] Balance round 1, stage 8: median 1.491 ns at the leaves, 237 cells resized.
    [INFO FLW-0943] Balance round 3, stage 8: median 1.492 ns at the leaves, 3 cells resized.
    [INFO FLW-0941] Clock tree: 938 buffers and inverters, 562 gates, 10 taps.

How it got there
----------------

The first version, with buffers on the spine and each buffer chosen by its
estimated load alone, reached 926 buffers and 8 levels but spread over
0.309 ns at slow, with the latest register at 1.742 ns. Each level below
the taps added up to about 100 ps of spread, because a stage's delay follows
its load and wire and the sizes step by two, and the gates that drive their
registers directly were the latest leaves, since ``sg13g2_slgcp_1`` has one
drive strength. The tree repair command of the layout tool changed no cell
of this tree. A first sizing pass, which judged each cell alone against the
middle of its registers' range, raised the spread to 0.37 ns: a larger
buffer also loads its parent and delays its siblings. Grouping gates and
buffers apart, judging a move over the cell and its siblings against the
median of the level, and driving the spine with inverters brought the
figures in the table above.

After routing
-------------

The designed tree was taken through routing and the final stage with the
flow (``make final-sdt_head``), and the sign-off was run on that layout for
its clock, slack and electrical checks alone (``signoff run
signoff/sdt_head.toml --only clocks,slack,electrical``). All three passed
in every mode at every corner, so the verdict is only partial::

    PASS  electrical   37 of 37 items passed, 112 s
    PASS  slack        78 of 78 items passed, 114 s
    PASS  clocks       20 of 20 items passed, 205 s
    figures: period_ns=8.695 setup_slack_ns=0.95848 hold_slack_ns=0.055352

.. list-table::
   :header-rows: 1

   * - Sign-off figure, routed designed tree
     - Value
     - Limit
   * - Mean register clock arrival at slow (ns)
     - 0.945
     -
   * - Clock skew at slow (ns)
     - 0.192
     -
   * - Port registers from the mean arrival at slow, func (ns)
     - 0.106
     - 0.5
   * - Worst clock-pin slew at typical (ps)
     - 129.6
     - 150
   * - Setup slack at slow, func (ns)
     - 0.958
     - 0
   * - Hold slack at fast, func (ns)
     - 0.055
     - 0

The routed stock tree of the main build, measured as in the table above but
with the platform's extraction rules, spread 0.279 ns at slow, against
0.182 ns for the designed tree, and reached its registers at 1.353 to
1.632 ns, against 0.859 to 1.041 ns. The stock tree was not run through the
sign-off, and the rest of the sign-off was not run on the designed tree.

Open
----

- The sign-off reads a clock skew of 0.192 ns at slow after routing, over
  the aim of 0.18 ns, where the tree stage read 0.137 ns. Balancing again on
  routed parasitics would close it.
- The gates sit at stages 6, 7 and 8 by class, so the gating check has one
  margin for each class, not one for all.
- A column whose gates and twigs need more than eight branches stops the
  script (FLW-942). That needs about 512 leaf drivers in one column, four
  times the largest column today.

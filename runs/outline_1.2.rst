Partition outline for release 1.2
=================================

The outline is sized by the measure of ``make check-layout-head``: standard
cells (buffers, the clock tree, spares and antenna diodes included, decap
and fill not) and the four SRAMs over the core that the rows span, on the
routed partition. The target is 52%, and the check allows 51.5 to 52.5%.
The SRAM strips stay on the north and south edges, so we kept the width of
3,860 sites (1,852.8 um of core) and took rows off the height, which also
shortens the top's column of four partitions.

Sizing run
----------

The recovered netlist (clock gating, the ring window, 23,574 logic cells and
6,513 registers by synthesis) was laid out on the revision 3 core of 315
rows with the designed clock tree and the flow's new RC values (trial L3 in
``runs.csv``):

=======================================  ==============
Figure                                   L3, 315 rows
=======================================  ==============
Cells after the tree, routed             31,258
Cell area                                662,109 um2
Macros                                   431,509 um2
Utilization                              49.57%
Flow setup slack at slow                 +0.86 ns
=======================================  ==============

That is close to the plan's corrected figure of about 49% (design review
P5). At 52% the core needs 2,103,112 um2, or 300.3 rows of 1,852.8 um.

Congestion at global route
--------------------------

Both neighbouring row counts were laid out to the routed database
(variants o300 and o301, same netlist and scripts):

.. list-table::
   :header-rows: 1

   * - Figure
     - 300 rows
     - 301 rows
   * - Core
     - 1,852.8 x 1,134.0 um
     - 1,852.8 x 1,137.78 um
   * - Overflow of the first global routes
     - 8,793 tracks
     - 9,303 tracks
   * - Final global-route overflow
     - 30 edges
     - 12 edges
   * - Tightest gcell window
     - 97%
     - 95%
   * - Router DRC after detailed routing
     - 0
     - 0
   * - Flow setup slack at slow
     - +0.79 ns
     - +1.05 ns
   * - Clock tree buffers and inverters
     - 981
     - 968
   * - Utilization after the tree, routed
     - 52.13%
     - 51.74%

The band between the SRAM strips shrinks from 780 to 727 um, and both
counts route clean, but 300 rows leaves two and a half times the global
overflow and 0.26 ns less slack for 0.4 points of utilization. We froze 301
rows.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Core
     - 1,852.8 x 1,137.78 um (301 rows, 3,860 sites)
   * - Die, one row and ten sites of margin
     - 1,862.4 x 1,145.34 um
   * - Die area
     - 2,133,081 um2 (2.133 mm2)
   * - Revision 3 die
     - 1,862.4 x 1,198.26 um (2,231,639 um2)

The top follows: four partitions of 303 rows (their die) with channels of five rows
make a column of 1,227 rows, so the top's die is 2,192.64 x 4,774.14 um,
211.68 um shorter, with its strip, east column and margins unchanged and its
north supply taps moved with the edge.

The utilization of the final layout is in ``runs/power_recovery.rst``.

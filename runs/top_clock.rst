Top clock tree
==============

The top's clk tree had 30 levels. Two causes were found. The spare groups
among the TAP's southern registers put two spare flops on clk 2.3 mm south
of the clk port, and the tree builder padded every register of clk to that
branch with a chain of inverters about 150 um apart. The partitions' clock
pins were sinks of the same tree, so the builder also held the top's
registers back by the partitions' insertion with more small cells. The tck
tree had 22 levels for the same reason as the first: its port is on the
south edge and most TAP registers stand 2.4 mm north of it, with a buffer
every 150 um. Nothing needs tck balanced to another clock.

We now move spare flops with no clk register within 150 um to the nearest
register's clock, take the partitions' pins off clk for the tree step, and
let the buffers stand up to 400 um apart. After the tree, the partitions get
a trunk of seven buffers (one beside each pin, one for each pair, one at the
centre) and a root buffer beside the port. The top's tree leaves the trunk
at the pair buffer nearest it, behind delay stages that are picked by timing
(``clock_balance.tcl``).

The first balance held the two corners' mean inside the window. Flat timing
then failed hold at the fast corner on the event port's outputs:

::

   evt_data[36] (output)                   1.359    1.333   -0.026 (VIOLATED)

The delay stages gain less from fast to slow than the partitions' trees, so
the window is now judged at the corner where the partitions are later, the
fast one. The partitions' registers then stand 0.26 to 0.36 ns ahead of the
top's mean at the slow corner.

Results, with the partition views of the trial layout (insertion 1.77 to
1.94 ns at slow), after the tree step's repair and, for flat timing, after
routing:

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree
     - Designed tree
   * - clk tree cells (buffers and gates)
     - 314 (268, 46)
     - 204 (158, 46)
   * - clk levels, pin to deepest sink
     - 30
     - 14
   * - tck levels, buffers
     - 22, 75
     - 10, 35
   * - Top registers at slow, estimate (ns)
     - 2.91 to 3.40
     - 2.88 to 3.27
   * - Top registers at fast, estimate (ns)
     - 1.25 to 1.45
     - 1.23 to 1.41
   * - Partition pins at slow, fast (ns)
     - 1.17 to 1.31, 0.52 to 0.60
     - 0.81 to 0.90, 0.42 to 0.46
   * - Partition registers against the top's mean, slow, fast (ns)
     - -0.02 to 0.00, not read
     - -0.37, -0.07
   * - Same, routed and extracted (ns)
     - not read
     - -0.36 to -0.26, -0.05 to +0.02
   * - Worst register clock pin slew at typical, routed (ps)
     - not read
     - 54
   * - Setup and hold WNS after the tree step's repair (ns)
     - +0.296, +0.101
     - +0.360, +0.101
   * - Hold buffers
     - 231
     - 148
   * - Flat timing setup WNS, slow and fast (ns)
     - 0.989, 2.075
     - 0.711, 1.950
   * - Flat timing hold WNS, slow and fast (ns)
     - 0.202, 0.021
     - 0.139, 0.062

The top's registers see the clock no earlier than before, because the
trial views still carry about 1.9 ns of insertion and the fast corner sets
the balance. They will come down with the partition's designed tree, since
the delay stages are picked from the views at run time. The sign-off
command was not run on this layout.

Placement trial of both levels
==============================

We took the full netlists of both levels through floorplan, scan
replacement, scan stitching and placement with the trial flow
(``make place-sdt_head place-shimla_sdt``, 8 threads), to set the partition's
outline and chain count and to see where timing stands before the clock tree.

Chain count
-----------

The first attempt stopped in the stitching step::

    6455 flops on clk do not fit 16 chains of 400

The residual window had grown to 64 beats, and the zone tracker and the event
FIFO hold more flops than the plan assumed. We raised ``HEAD_CHAINS`` to 18,
which gives chains of 360 or 361 flops and room for about 700 more flops. The
top's scan ports grew from 68 to 76.

Partition
---------

The outline was derived from the first full netlist: cells and macros took
about 1,106,000 um2 as placed, so 52% asks for a core of 1,790.4 x 1,190.7 um
(die 1,800 x 1,198.26 um). With ``TAPS`` 2 the check reads::

    ok    utilization 51.8% of the core, target 48.0 to 56.0%
    ok    18 of 18 chains traced
    ok    0 of 6495 flops further than 150.0 um from a spare group

Placed timing at the slow corner, with scan flops, clock gates, 5% derates
and 0.26 ns of setup uncertainty, met the clock. The SRAM read paths (R14)
had 1.05 to 2.40 ns to spare. The worst paths started at ``test_mode``, which
the flow's constraints left free with a 4.5 ns budget. Every sign-off mode
fixes ``test_mode`` by case analysis, so the flow now bounds it to the shift
period.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst setup slack (ns)
     - Hold before the tree (ns)
   * - ``test_mode`` with a 4.5 ns budget
     - 0.00
     - 0.00
     - +0.47
     - -0.44
   * - ``test_mode`` bound to the shift period
     - 0.00
     - 0.00
     - +0.77
     - -0.24

Top
---

The top was placed from an abstract of the placed partition (LEF, and a
Liberty view per corner written in its own session). The first run missed on
``test_mode`` into the north partitions (WNS -0.56 ns, TNS -0.72 ns). With
``test_mode`` bounded, the misses are on the raw ``rst_n`` into
``u_head0``, ``u_head1`` and ``u_head3`` (WNS -0.61 ns, TNS -1.03 ns)::

    u_head0/rst_n (sdt_head)                0.736    1.345   -0.608 (VIOLATED)

Inside the partition the raw reset also feeds the scan reset bypass, whose
output drives every flop's reset, and the partition's view carries that path
into the top. In every functional mode that path is cut by case analysis on
``test_mode``. The constraints of the flow still time it against the
functional bound of 4.35 ns. This is open: the bound for the bypass path
belongs with the shift period, and the flow's constraints must say so
without loosening the synchronizer's own path.

Not run
-------

Clock trees, routing and the sign-off's timing with extracted parasitics.
The hold figures above are before the clock tree and mean little.

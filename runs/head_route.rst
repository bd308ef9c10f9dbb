Partition sdt_head to a filled GDS
==================================

We took sdt_head from its synthesized netlist through the routed layout to a
filled GDS, with its LEF and Liberty views. The layout flow takes about two
minutes and the fill about five.

Port buffers
------------

The first routed layout passed slack but failed the electrical check::

    port_buffers: 18 ports meet logic with no buffer or pad between:
    scan_in[16], scan_in[17], scan_out[0], scan_out[10], scan_out[11] and 13 more

The flow buffers the ports before global placement, and the chains reach
their ports only after it. Hold repair had put buffers on 16 scan inputs by
chance. Every scan port now gets a buffer beside its pin, right after the
chains are stitched (36 buffers). Sign-off slack and electrical then pass::

    figures: period_ns=8.695 setup_slack_ns=0.99228 hold_slack_ns=0.042744

====================  ==========  =========
Figure                Before      After
====================  ==========  =========
Setup slack (ns)      +0.95       +0.992
Hold slack (ns)       +0.034      +0.043
Unbuffered ports      18          0
====================  ==========  =========

Fill
----

The flat fill ran for over 45 minutes and the GDS handed over was the unfilled
one. The fill now works in tiles of 200 um and searches each tile only for
the shapes near it. The kit's density deck on the unfilled layout gave Metal2
to Metal5 at 13.4, 16.1, 14.7 and 9.4% and TopMetal2 at 0% against minima of
35 and 25%, and the other layers passed.

==========  ========  ===================
Layer       Drawn     Fill of the die
==========  ========  ===================
Metal2      13.4%     21.5%
Metal3      16.1%     20.7%
Metal4      14.7%     26.5%
Metal5      9.4%      35.0%
TopMetal2   0%        17.4%
==========  ========  ===================

Metal2 (34.9%) and TopMetal2 (17.4%) are still short of their minima, so the
density deck still fails on them. TopMetal2 fill keeps clear of the
TopMetal1 straps, because the top draws its own straps over them.

What was not run
----------------

- The whole sign-off on this layout, and the kit's density deck on the filled
  GDS.
- The rebuild from a clean copy of the repository.

Utilization
-----------

After the clock tree with spares, cells, buffers, tree, spares and macros
take 1,137,893 um2 of the 1,790.4 by 1,190.7 um core (2,131,829 um2), which
is 53.4% against the 52% planned.

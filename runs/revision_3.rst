Revision 3 sign-off
===================

Main holds revision 3: the revision 2 function folded into the RTL and the
bench, the revision 3 IDs, and both levels laid out from a clean checkout.
This record gives what was run for the sign-off of main and what it found.

What was run
------------

All of it ran in one clone of main, with the specification's locked limits
beside it and ``build/`` empty at the start, on this machine.

#. ``make final-sdt_head views-sdt_head gds-top`` at c54ee09, 7 minutes.
#. The project's layout, mask, flat timing, scan, four-state and BIST checks,
   and a whole sign-off run of the top alone (``--out`` of its own). That run
   failed ``electrical`` on ``port_buffers`` (``bsr_tdo``) and found two
   things that were not faults of the design: its ``lvs`` and ``levels``
   wanted the partition's run first, and its ``drc`` ended with signal 9
   after 102 minutes while other simulations shared the machine's memory.
#. ``git pull`` to the fix of the port buffer and ``make gds-top``, which
   redid the top from its clock tree stage on (4 minutes).
#. ``git pull`` to ea221f1, whose later commits change the bench and
   documents and no layout input, and ``make signoff SIGNOFF_FLAGS=--record``,
   which stopped at ``check-masks-bad`` (below).
#. ``git pull`` to de45ac4, which mends that bad case, and
   ``make signoff SIGNOFF_FLAGS=--record`` again (67 minutes). No layout
   stage was redone.
#. ``make baseline check-baseline-bad`` and ``make unit-sizes``.

Partition equal to release 1.0
------------------------------

With the ID constants moved out of ``sdt_pkg`` into ``sdt_rev_pkg``, which
the partition's files do not include, synthesis of ``sdt_head`` gave the 1.0
netlist byte for byte, and its layout came out equal to release 1.0's:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
     - Against release 1.0
   * - ``build/sdt_head/final/sdt_head.def``
     - ``1152105eb9bbc449...``
     - equal
   * - ``build/sdt_head/final/sdt_head.gds``
     - ``9f44e9536f306ccc...``
     - equal
   * - ``build/shimla_sdt/routed/shimla_sdt.def``
     - ``02ed8dfd12a449d3...``
     - new layout
   * - ``build/shimla_sdt/routed/shimla_sdt.gds``
     - ``b3d84f8acd276d65...``
     - new layout

Port buffer on bsr_tdo
----------------------

The relaid top's first whole run failed one item::

    FAIL  electrical   36 of 37 items passed, 54 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: bsr_tdo

The clock tree hook gives every data input that still meets logic a buffer
of its own (``port_buffer``), as for release 1.0. Timing repair after the
tree then removed 202 buffers on paths with slack to spare, this one among
them; in release 1.0 repair had happened to leave an inverter pair on the
port. The hook now sets the port buffers dont_touch, and the next run's
``electrical`` passed all 37 items.

Bad case of the mask comparison
-------------------------------

``make check-masks-bad`` failed on the relaid top: the case moved the first
Activ shape of the first standard cell, which lay inside other Activ of the
same cell, so the merged mask did not change and the comparison rightly
passed. The case now moves a cell's largest Activ shape 0.5 um up, taking
the first cell whose merged Activ changes, and the comparison fails on
``Activ`` alone.

What passed
-----------

In the same clone at de45ac4:

.. list-table::
   :header-rows: 1

   * - Run
     - ``sdt_head``
     - ``shimla_sdt``
   * - whole run, ``--record``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - worst setup, slow; hold, fast
     - +0.858 ns; +0.034 ns
     - +0.979 ns; +0.092 ns
   * - flat timing, every mode, slow and fast
     -
     - +0.854 ns; +0.068 ns
   * - power on the workload, IR drop
     - 39.15 mW, 0.025%
     - 161.5 mW, 0.351%
   * - mutants by the top's bench (bar 26 of 30, 14 of 20)
     - 26 of 30, 18 of 20 (27 of 30 with the partition's own bench)
     - 26 of 30, 15 of 20
   * - coverage, lines and branches
     - 99.6%, 99.5%
     - 99.3%, 98.9%
   * - bench, simulation time
     - 15.5 s
     - 19.5 s

From the top's whole run::

    PASS  electrical   37 of 37 items passed, 60 s
    PASS  slack        90 of 90 items passed, 60 s
    PASS  mutants      2 of 2 items passed, 850 s
    PASS  lvs          11 of 11 items passed, 895 s
            note: black boxes, not checked inside: sdt_head (passed in build/signoff/sdt_head/report.json)
    PASS  drc          3 of 3 items passed, 2035 s
    figures: ... setup_slack_ns=0.97936 hold_slack_ns=0.09158 ... power_mw=161.51
    SIGNOFF PASS shimla_sdt: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's own checks in the same ``make signoff``: floorplan, layout
(10 spare groups at 1.07%, farthest flop 140.9 um; 0 of 3,978 row gaps
without decap; clk skew among the top's registers 0.154 ns) and their bad
cases; ``check-masks-bad``; flat timing; scan (76 chains, 26,527 flops, the
QUEUE_FULL flop on chain 72), four-state reset, and BIST and TAP at zero
delay and with the routed delays at slow and fast (IDCODE 0x305D_7001),
each with its bad case; the layout reports and the hand-off set.

Against release 1.0 the top's setup slack rose from +0.958 to +0.979 ns and
hold from +0.080 to +0.092 ns, its synthesized cells fell from 2,662 to
2,651 and its routed wire grew by 3.3%, from 1.335 to 1.379 m.

Not run
-------

``make release`` was not run on main. The top's whole run reads ``drc``
with the deck's extra rules, since the sign-off command skips them only
above 10,000 cells.

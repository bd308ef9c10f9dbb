Top level to GDS
================

We took ``shimla_sdt`` from its synthesized netlist through the clock tree,
routing and the GDS, with the four ``sdt_head`` copies merged from the
partition's filled GDS. The partition is read from what it hands over: its
routed DEF, LEF and GDS. The top extracts the partition's DEF itself and
writes its timing views from it, one corner a session, with ``test_mode``
held at 0.

Port buffer on bsr_tdo
----------------------

A sign-off run of the timing groups on the first routed top failed one item::

    FAIL  electrical
          1 ports meet logic with no buffer or pad between: bsr_tdo

The placement's port buffering had left out ``bsr_tdo``, the boundary
register's return into the TDO mux. The clock tree hook now gives every data
input that still meets logic directly a buffer of its own. The next run of the
same groups on the rebuilt top passed every item; each group failed only on
its stale pending row::

    FAIL  electrical   37 of 38 items passed, 55 s
          fail pending/*: nothing fails under the pending row shimla_sdt:electrical: remove the row
    figures: period_ns=8.695 setup_slack_ns=0.89631 hold_slack_ns=0.086284 timed_endpoints=8478

Partition views from the handed-over DEF
----------------------------------------

The top's views had been written from the partition's own flow database, so
the top could not be rebuilt from a copy of the partition's hand-off. They
are now written from ``final/sdt_head.def`` with the top's own extraction.
The insertion delay moved by about 35 ps against the earlier views, and the
``rst_n`` setup arc stayed set by the synchronizer alone.

.. list-table::
   :header-rows: 1

   * - View, slow corner
     - Clock tree path, min
     - Clock tree path, max
   * - From the partition's database
     - 1.955 ns
     - 2.104 ns
   * - From the handed-over DEF
     - 1.992 ns
     - 2.133 ns

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup slack, sign-off timing groups
     - +0.896 ns
   * - Hold slack, sign-off timing groups
     - +0.086 ns
   * - Global route overflow, router DRC, router antennas
     - 0, 0, 0
   * - Clock skew at the top's 447 registers, slow corner
     - 0.143 ns
   * - Partitions' registers against the top's mean arrival
     - -0.271 to -0.160 ns
   * - Spare groups, farthest flop
     - 9 groups, 1.19% of the cell area, 127 um
   * - Row gaps without decap
     - 0 of 3,930

Flat timing across both levels, both netlists and each copy's parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - func
     - +0.907 ns
     - +0.209 ns
     - +2.040 ns
     - +0.089 ns
   * - shift
     - +2.879 ns
     - +0.210 ns
     - +3.748 ns
     - +0.090 ns
   * - capture
     - +0.907 ns
     - +0.209 ns
     - +2.040 ns
     - +0.089 ns
   * - mbist
     - +0.907 ns
     - +0.209 ns
     - +2.040 ns
     - +0.089 ns

A copy of the repository with only the partition's ``final/``, ``views/`` and
``synth/`` rebuilt the top from synthesis to its filled, merged GDS with
``make synth-shimla_sdt gds-top`` in about six minutes, and its
``make check-layout-top`` passed.

Not run
-------

- The whole sign-off run of the top. The partition's whole run held the
  machine until after our time ran out, and only one runs at a time.
- The strict antenna deck ran on the GDS of the build before the last one
  (same scripts and partition) and had not finished when we stopped.
- The placement differs from run to run (9 or 11 spare groups), so figures
  from one build hold for that build alone.

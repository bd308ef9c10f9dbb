135 MHz speed grade, release 1.3
================================

The faster grade times the same layout at 7.407 ns in every mode that runs
the core clock (func, capture and mbist), at 1.08 V and 125 C. This record
follows the plan's section "Speed grade 135 MHz, release 1.3" and the
review's findings S1 to S5 ("Review of the 135 MHz speed grade plan").

Starting record: release 1.2 at 7.407 ns
----------------------------------------

Run on the release 1.2 layouts (tag ``v1.2``, d1e7493, rebuilt at daf172f),
with the constraints and configurations of commit ba77d4b, before any
change to the design or the flow:

* ``signoff run signoff/sdt_head_g135.toml --only timing`` and the same for
  ``signoff/shimla_sdt_g135.toml``, and for both 115 MHz configurations;
* ``make timing-classes`` on each grade run, which times every mode that
  runs ``clk``, at slow and fast, on the sign-off's database and
  parasitics, and puts each failing endpoint in a class
  (``flow/reports/endpoint_classes.tcl``);
* ``make flat-timing-top`` at both periods, whose reports now carry the
  same classes across the hierarchy.

At 8.695 ns both levels still pass every timing check with the new
constraints (partition 8 of 8 groups, top 8 of 8), and flat timing is
unchanged: +0.906 ns setup, +0.066 ns hold.

At 7.407 ns, worst setup and hold slack in ns. Func, capture and mbist give
the same figures at each corner, since their paths differ only in the test
controls' case analysis:

.. list-table::
   :header-rows: 1

   * - Timing
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
     - Failing setup endpoints at slow
   * - partition (sign-off, flat layout)
     - −0.255
     - +0.212
     - +0.740
     - +0.032
     - 78
   * - top (sign-off, partitions by their views)
     - −0.324
     - +0.220
     - +0.905
     - +0.066
     - 37
   * - flat (both levels' netlists)
     - −0.382
     - +0.172
     - +0.694
     - +0.066
     - 398

No endpoint misses hold at either corner. The failing setup endpoints at the
slow corner, by class, with the worst path of each:

.. list-table::
   :header-rows: 1

   * - Timing
     - Class
     - Endpoints
     - Worst, ns
     - Worst path
   * - partition
     - memory read
     - 64
     - −0.255
     - deficit SRAM 1 ``B_CLK`` (1.414 ns) to ``B_DOUT[30]`` in 6.968 ns,
       straight into ``rd_data_q[30]``, clocked at 1.243 ns (early)
   * - partition
     - other ports
     - 1
     - −0.155
     - ``evt_ready`` (4.5 ns budget) through 13 gates to
       ``u_event_out.ring_count[4]``
   * - partition
     - partition logic
     - 13
     - −0.128
     - deficit 0 ``rd_data_q[14]`` through a ``sg13g2_buf_1`` loaded with
       0.18 pF (1.05 ns) to ``kept3[0][14]``
   * - top
     - pixel port
     - 37
     - −0.324
     - ``pix2_valid`` (5.65 ns budget) through a hold delay cell
       ``sg13g2_dlygate4sd3_1`` (0.590 ns) and the input buffer (0.208 ns)
       to ``u_head2/pix_valid``
   * - flat
     - memory read
     - 256
     - −0.241
     - ``u_head1``'s deficit SRAM 1 ``B_DOUT[30]`` to ``rd_data_q[30]``
   * - flat
     - pixel port
     - 106
     - −0.382
     - ``pix2_valid`` through the same delay cell and both levels' input
       buffers to ``u_head2/u_pixel_in.ready_q``
   * - flat
     - partition logic
     - 36
     - −0.104
     - ``u_head0/u_resampler.next_scale[0]`` to ``next_sum[31]``

The classes memory input, partition edge and top logic have no failing
endpoint at either level or flat. The pixel port passes in the partition's
own timing (budget 6.0 ns); it misses only where the top's hold delay cell
comes in front of it.

SRAM paths in the partition at the slow corner, setup slack in ns, with the
clock's arrival at the macro and the mean arrival at the registers on its
outputs (late edge, no derate):

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock
     - Output registers
     - Read, 8.695 ns
     - Read, 7.407 ns
     - Address, 8.695 ns
     - Enable, 8.695 ns
     - Data, 8.695 ns
   * - deficit 0 (2P 512x32)
     - 1.407
     - 1.443
     - +1.080
     - −0.208
     - +3.498
     - +3.667
     - +4.024
   * - deficit 1 (2P 512x32)
     - 1.414
     - 1.418
     - +1.033
     - −0.255
     - +4.888
     - +3.577
     - +4.838
   * - density (1P 512x32)
     - 1.374
     - 1.419
     - +1.288
     - 0.000
     - +3.944
     - +3.425
     - +5.653
   * - zone (1P 64x64)
     - 1.357
     - 1.419
     - +2.417
     - +1.129
     - +2.996
     - +2.232
     - +2.643

The macro input paths at risk from the skew are those whose 115 MHz slack
is under 1.288 ns plus the move, 1.74 ns for a move of 0.45 ns. None of the
deficit and density SRAMs' address, enable or data paths is: the tightest is
the density SRAM's enable at +3.425 ns. The zone SRAM takes no skew. At the
fast corner the tightest macro input hold is deficit 1's address at
+0.032 ns; an earlier macro clock adds to it.

The period variable
-------------------

Every mode's constraints read the core period from ``CORE_PERIOD_NS``
(``flow/constraints/common/core_period.sdc``) and stop when it is unset.
Both configurations of each level set it in all four modes: shift mode
keeps its 40 ns clocks and reads the period for its reset bound, which is
half of the core period. The bad case
``tests/cases/period_unset_sdt_head_g135.toml`` leaves it out of the
capture mode.
``signoff run tests/cases/period_unset_sdt_head_g135.toml --only timing``
on the release 1.2 partition stopped in that mode, as it must: every timing
group failed with ``Error: flow/constraints/common/core_period.sdc:8:
CORE_PERIOD_NS is unset or not a number`` from the capture mode's session
at the slow corner, and the verdict was SIGNOFF FAIL. Synthesis, which only
warns on a constraint that fails, checks the variable itself in
``tools/synth.tcl`` before it reads the constraints.

Layouts of release 1.3
----------------------

Each layout below was built from a clean ``build/`` at the commit named,
with the flow at 7.407 ns (``LAYOUT_PERIOD_NS``), and timed with
``signoff run ... --only timing`` on both configurations of its level,
``make timing-classes`` on the grade's run and ``make flat-timing-top``.
Worst setup and hold slack in ns; func, capture and mbist gave the same
figures at each corner in every run, so the mbist mode follows the func
read paths (S4).

.. list-table::
   :header-rows: 1

   * - Step
     - Change, and the cause it answers
     - Partition 135 MHz, slow setup / fast hold
     - Top 135 MHz
     - Flat 135 MHz, slow setup
   * - g1 (1a5a987, b87fd22)
     - deficit and density SRAM clocks on early leaves, output registers
       beside ``B_DOUT`` with no buffer, pixel registers beside their
       pins; top delay stages of buffers
     - +0.021 / +0.057
     - −0.018
     - −0.201
   * - g2 (2dba3af)
     - the partition view's ``min_clock_tree_path`` follows the earliest
       register (the early SRAM clocks had set it, the top balanced 0.19 ns
       off and ``make check-layout-head`` failed: mean insertion 1.269 ns
       against 1.075 ns in the view)
     - same layout
     - −0.005
     - −0.070
   * - g3 (f6bf7be)
     - top hold repair with buffers, not delay cells (the two delay cells on
       each pixel input cost 0.517 ns at slow for 0.172 ns at fast)
     - same layout
     - +0.021 / +0.067
     - −0.025

A fourth step was laid out after g3 and is not on main, since no whole
sign-off run read it. Its cause: flat timing counts the pixel paths from
the mean arrival of every register, where each level counts from its own,
and the partition's repair stopped where its own timing passed. The
partition's layout constraints (``flow/constraints/sdt_head/flow.sdc``)
gave the pixel inputs and ``pix_ready`` 6.15 ns in place of the derived
6.0 ns (``set_input_delay {*}$outside -max 6.15 $pixel_inputs`` and the
same for the output), the sign-off modes unchanged. The partition and top
were laid out again from f6bf7be with that change: the flow's own worst
setup slack at 7.407 ns +0.06 ns, utilisation 51.95%, the view's insertion
1.244 ns against the registers' 1.279 ns, and flat timing +0.001 ns setup
at slow at 135 MHz (+1.289 ns at 115 MHz) and +0.085 ns hold at fast. The
partition's and the top's own timing runs and the whole runs were not made
on it.

At g1 the 115 MHz timing of the same layouts was +1.309 ns (partition,
against +1.033 ns in release 1.2) and +1.270 ns (top); at g3 flat timing at
8.695 ns is +1.263 ns setup and +0.082 ns hold, and the top's 115 MHz
setup +1.283 ns at g2.

Memory reads and inputs
~~~~~~~~~~~~~~~~~~~~~~~

SRAM paths of the g1 partition at the slow corner, from ``make
timing-classes`` on its runs at both periods (clock arrival at the macro
and mean arrival at the registers on its outputs, late edge, ns):

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock
     - Output registers
     - Move from release 1.2
     - Read, 8.695 / 7.407
     - Address, 8.695 / 7.407
     - Enable, 8.695 / 7.407
     - Data, 8.695 / 7.407
     - Hold at fast, address / enable / data
   * - deficit 0
     - 1.002
     - 1.422
     - 0.456 earlier
     - +1.470 / +0.182
     - +3.618 / +2.330
     - +3.308 / +2.020
     - +4.282 / +2.994
     - +0.303 / +0.372 / +0.223
   * - deficit 1
     - 1.046
     - 1.445
     - 0.403 earlier
     - +1.436 / +0.148
     - +5.027 / +3.739
     - +3.967 / +2.679
     - +5.207 / +3.919
     - +0.091 / +0.315 / +0.068
   * - density
     - 0.969
     - 1.411
     - 0.487 earlier
     - +1.712 / +0.424
     - +3.401 / +2.113
     - +3.106 / +1.818
     - +5.644 / +4.356
     - +0.146 / +0.379 / +0.282
   * - zone (no skew)
     - 1.430
     - 1.441
     - none by design
     - +2.313 / +1.025
     - +3.507 / +2.219
     - +2.439 / +1.151
     - +2.765 / +1.477
     - +0.084 / +0.151 / +0.057

The read paths went from −0.208, −0.255 and 0.000 ns at 7.407 ns to
+0.182, +0.148 and +0.424 ns. The density macro moved 0.487 ns, a little
past the plan's 0.35 to 0.45 ns, since its leaf sits at the same depth as
the deficit macros' and its output registers take the clock later. No
macro input path was under the 1.74 ns of the starting record, and the
tightest after the move is the density enable at +1.818 ns at 7.407 ns.
Hold at fast on the macro inputs is at least +0.068 ns (deficit 1 data).

Pixel port
~~~~~~~~~~

Release 1.2 at 7.407 ns: top −0.324 ns and flat −0.382 ns, both on
``pix2_valid`` behind a 0.590 ns delay cell that hold repair put at the
top. At g3 the top's worst pixel path is +0.021 ns and flat timing's is
−0.025 ns (``pix2_valid`` to ``u_head2/u_pixel_in.ready_q``: 0.346 ns at
the top through two ``sg13g2_buf_1`` hold buffers and the input buffer,
0.584 ns in the partition through its input buffer, a hold buffer and
three gates, 0.339 ns setup, and 0.247 ns between the flat mean arrival at
its late edge and the ready flop's early edge). Only two endpoints fail,
both at slow; every other class passes flat.

Cells, area and utilisation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The g1 partition: 24,961 cells synthesized (release 1.2: 24,758), cell
area 666,509 um² (659,137), utilisation after the tree 52.09% of the core
by ``make check-layout-head`` (51.74%), inside the 51.5% to 52.5% window
(S3). The outline is release 1.2's.

Power
~~~~~

Whole runs on the g1 partition: ``sdt_head`` SIGNOFF PASS (29 passed),
power 20.879 mW against release 1.2's 20.76 (guard 21.8, aim 27.4);
``sdt_head-g135`` SIGNOFF PASS (29 passed), 24.306 mW (aim 25.6).

Whole run of the top at 115 MHz on the g3 layouts (commit f6bf7be):
``shimla_sdt`` SIGNOFF PASS (30 passed), setup +1.309 ns, hold
+0.067 ns, chip power 86.505 mW against release 1.2's 85.95 (guard 90.2,
aim 113); it names the partition's run ``build/signoff/sdt_head``. The
grade's top run, ``shimla_sdt-g135``, reads ``build/signoff/sdt_head-g135``
(its log names that report for the partition's black box); it ended
SIGNOFF PASS (30 passed), setup +0.021 ns at slow, hold +0.067 ns at fast,
chip power 100.58 mW (aim 106). Flat timing at 135 MHz, the project's own
check, still misses by 0.025 ns on these layouts (``signoff/pending``).

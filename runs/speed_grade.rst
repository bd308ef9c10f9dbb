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
   * - g4 (bb588e1)
     - the partition's layout gives its pixel paths 0.15 ns of margin:
       flat timing counts them from the mean arrival of every register,
       where each level counts from its own, and the partition's repair had
       stopped where its own timing passed
     - +0.141 / +0.058
     - −0.001
     - +0.001 (flow's extraction), −0.017 (sign-off's)
   * - g5 (2b28b9e)
     - a scripted ECO stage on the routed top (``flow/shimla_sdt/eco.tcl``)
       takes one hold buffer out of each pixel input under 0.10 ns of setup
       with over 0.12 ns of hold, by the flow's extraction: the top's hold
       repair had put up to four ``sg13g2_buf_1`` in front of a pixel input,
       each 0.10 ns at slow for 0.04 ns at fast
     - same layout
     - +0.054 / +0.049
     - +0.035 (sign-off's), +0.065 (flow's)

The fourth step changes the partition's layout constraints alone
(``flow/constraints/sdt_head/flow.sdc``): the pixel inputs and
``pix_ready`` get 6.15 ns in place of the derived 6.0 ns
(``set_input_delay {*}$outside -max 6.15 $pixel_inputs`` and the same for
the output), and the sign-off modes keep the derived budgets. The layouts
of g4 are release 1.3's: a clean clone at bb588e1 with an empty
``build/`` built both levels, and ``make check-layout-head`` read a
utilisation of 51.95% and a mean insertion of 1.279 ns at the registers
against 1.244 ns in the top's view. Flat timing on them: +0.001 ns setup at
slow at 135 MHz (``u_head2/u_pixel_in.main_data[14]``, a pixel data input;
the next endpoints are pixel inputs of heads 2 and 3 at up to +0.03 ns) and
+0.085 ns hold at fast, and +1.289 ns / +0.085 ns at 115 MHz. The margin is
one of a few tens of picoseconds: the pixel port is what limits the grade.
The top's whole run at 135 MHz on the g4 layouts failed its slack check by
0.001 ns (``pix2_data[14]`` to ``u_head2/pix_data[14]``, behind four
``sg13g2_buf_1`` hold buffers at the top, with +0.143 ns of hold at fast),
and flat timing from the sign-off's own netlists and extraction, which
``make flat-timing-top`` reads once a whole run of each level exists, read
−0.017 ns on the same path. The run was stopped there.

The fifth step is an ECO stage on the routed top, between routing and the
final stage (``make eco-top``; ``flow/shimla_sdt/eco.tcl``, bounds in the
top's ``config.mk``). It reads the router's last database, extracts it, and
follows each of the 72 pixel inputs through its row of buffers (the input
buffer and the hold buffers, in either order) to the partition's pin. A
pixel input whose setup slack is under 0.10 ns and whose hold slack over
0.12 ns, by the flow's extraction, loses the hold buffer furthest from the
port inside its row (the resizer keeps the first, on the port's own net,
and the last, on the partition's pin), decap and fill take its footprint,
the changed nets are routed again, and the stage stops with an error if
any of those inputs ends with under 0.07 ns of hold or no gain in setup.
On the g4 top the flow's extraction read setup about 5 ps under and hold
about 15 ps over the sign-off's on these paths. The stage took out 31 hold
buffers (heads 2 and 3, the heads furthest from where the top's clock
enters), with no routing violation: by the flow's extraction the 31 inputs
went from −0.007 to +0.055 ns of setup to +0.087 to +0.163 ns, and their
hold from +0.124 to +0.158 ns to +0.076 to +0.122 ns. The placement
changed in those 31 cells and the 58 decap and fill cells alone. A first
version, which walked only rows that began with a hold buffer, chose 13
inputs; it was replaced before any sign-off run read it.
The stage's own bound was seen to stop it: on the same g4 database with
``ECO_HOLD_FLOOR=0.10`` it ended in an error, with 24 of the 31 inputs
below that floor after the removal.


At g1 the 115 MHz timing of the same layouts was +1.309 ns (partition,
against +1.033 ns in release 1.2) and +1.270 ns (top); at g3 flat timing at
8.695 ns is +1.263 ns setup and +0.082 ns hold, and the top's 115 MHz
setup +1.283 ns at g2.

Memory reads and inputs
~~~~~~~~~~~~~~~~~~~~~~~

SRAM paths of the g4 partition (release 1.3's layout) at the slow corner,
from ``make timing-classes`` on its whole runs at both periods (clock
arrival at the macro and mean arrival at the registers on its outputs, late
edge, ns). The move is the change, from the starting record's table, of the
registers' arrival less the macro's:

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
     - 1.003
     - 1.424
     - 0.385 earlier
     - +1.459 / +0.171
     - +3.926 / +2.638
     - +3.625 / +2.337
     - +3.923 / +2.635
     - +0.357 / +0.429 / +0.280
   * - deficit 1
     - 1.086
     - 1.441
     - 0.351 earlier
     - +1.429 / +0.141
     - +5.355 / +4.067
     - +4.039 / +2.751
     - +4.841 / +3.553
     - +0.104 / +0.229 / +0.076
   * - density
     - 0.970
     - 1.420
     - 0.405 earlier
     - +1.687 / +0.399
     - +4.249 / +2.961
     - +3.584 / +2.296
     - +4.355 / +3.067
     - +0.102 / +0.257 / +0.306
   * - zone (no skew)
     - 1.471
     - 1.447
     - none by design
     - +2.366 / +1.078
     - +2.971 / +1.683
     - +2.488 / +1.200
     - +3.449 / +2.161
     - +0.107 / +0.103 / +0.058

The read paths went from −0.208, −0.255 and 0.000 ns at 7.407 ns in the
starting record to +0.171, +0.141 and +0.399 ns; the deficit 1 read is the
partition's worst path at 135 MHz. The moves lie inside the plan's 0.35 to
0.45 ns. By the same definition the g1 partition's moves were 0.384, 0.395
and 0.397 ns (reads +0.182, +0.148 and +0.424 ns); the figures of 0.456,
0.403 and 0.487 ns that an earlier version of this record gave for g1 do
not follow from the two tables and are replaced here. No macro input path
was under the 1.74 ns of the starting record, and the tightest after the
move is the deficit 0 enable at +2.337 ns at 7.407 ns. Hold at fast on the
macro inputs is at least +0.058 ns (zone data) and, for the skewed macros,
+0.076 ns (deficit 1 data). The mbist mode gave the func mode's worst
figures at both corners (+0.141 ns setup at slow, +0.058 ns hold at fast),
so the BIST compares follow the func read paths (S4).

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

At g4 the top's worst pixel path was −0.001 ns (``pix2_data[14]``) and
flat timing's −0.017 ns by the sign-off's extraction. At g5, after the ECO,
the top's pixel inputs are at +0.054 ns or more at slow and flat timing's
at +0.035 ns; the ECO's 31 inputs gained 0.09 to 0.11 ns each by the
flow's extraction, and the worst are now inputs whose hold at fast was
under the stage's 0.12 ns bound.

Cells, area and utilisation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The g4 partition: 24,953 cells synthesized (release 1.2: 24,758; g1:
24,961), cell area 663,557 um² (659,137; g1 666,509), utilisation after the
tree 51.95% of the core by ``make check-layout-head`` (51.74%; g1 52.09%),
inside the 51.5% to 52.5% window (S3). The outline is release 1.2's.

Power
~~~~~

Whole runs with ``--record`` in the clean clone, on the g4 partition and
the g5 top (commit 2b28b9e): ``sdt_head`` SIGNOFF PASS (29 passed), setup
+1.429 ns, hold +0.058 ns, power 20.981 mW against release 1.2's 20.76
(guard 21.8, aim 27.4); ``sdt_head-g135`` SIGNOFF PASS (29 passed), setup
+0.141 ns, 24.425 mW (aim 25.6); ``shimla_sdt`` SIGNOFF PASS (30 passed),
setup +1.342 ns, hold +0.049 ns, chip power 86.840 mW against release
1.2's 85.95 (guard 90.2, aim 113), reading ``build/signoff/sdt_head``;
``shimla_sdt-g135`` SIGNOFF PASS (30 passed), setup +0.054 ns at slow, hold
+0.049 ns at fast, chip power 100.974 mW (aim 106), reading
``build/signoff/sdt_head-g135``. The top's worst hold is on ``pix0_data[3]``
in the shift and capture modes, an input that the ECO left as it was. At
g1 to g3 the partition's runs gave 20.879 and 24.306 mW and the top's
86.505 and 100.58 mW.

Flat timing on the same layouts, from the sign-off's netlists and
extraction: +1.323 ns setup and +0.058 ns hold at 115 MHz; +0.035 ns
setup at slow (``u_head3/u_pixel_in.skid_data[3]``, behind
``pix3_data[3]``, which kept its hold buffers: its hold was under the
ECO's bound) and +0.058 ns hold at fast (the zone SRAM's data input in
each partition) at 135 MHz. From the flow's results the same run read
+0.065 ns at 135 MHz.

The project's checks on these layouts: ``make check-layout-head``,
``check-layout-top``, ``check-floorplan-top`` and their bad cases,
``check-masks-bad``, ``check-flat-timing-bad``, and ``check-dft``,
``check-dft-bad``, ``check-bist-sdf`` (at both periods) and
``check-bist-sdf-bad`` on the routed netlists all passed.
``make check-masks-release`` against release 1.2's top GDS (rebuilt from
d1e7493 in a clone of its own with ``make final-sdt_head views-sdt_head
gds-top``, SHA-256 beginning ``037fe3e648f8473c``) failed: 26 layers
differ, among them every base layer and Metal1 to TopMetal1 with their
vias, and 20 are equal, among them TopVia2, TopMetal2 and
TopMetal2.filler (the top's supply grid and taps, which follow the
unchanged outline and floorplan) and the pin, text, resistor-marker,
boundary and SRAM marker layers. The comparison stopped each layer at its
first differing tile of 200 um.

Excerpts of the runs
~~~~~~~~~~~~~~~~~~~~

The verdict lines of the whole runs and of the partition's release runs, in
the clean clone (logs are not kept)::

    SIGNOFF PASS sdt_head: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sdt_head-g135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS shimla_sdt: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS shimla_sdt-g135: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS sdt_head: 30 passed; not applicable: frozen, rebuilt, levels, faults    (--release)
    SIGNOFF PASS sdt_head-g135: 30 passed; not applicable: frozen, rebuilt, levels, faults    (--release)

The slack check of the grade's top run on the g4 layouts, before the ECO::

    FAIL  slack        87 of 90 items passed, 172 s
            fail setup/func/slow_1p08V_125C: -0.001341 ns (at least 0), pix2_data[14] to u_head2/pix_data[14]; 1 of 1845 endpoints miss, by 0.001341 ns in all

The ECO stage's log on the g4 top, first and last of its 31 inputs::

    [INFO FLW-0970] ECO: 31 of 72 pixel inputs under 0.10 ns setup with over 0.12 ns hold
    [INFO FLW-0972] ECO: pix2_data[0] setup 0.0302 -> 0.1375 ns, hold 0.1416 -> 0.0954 ns
    [INFO FLW-0972] ECO: pix3_valid setup 0.0342 -> 0.1394 ns, hold 0.1400 -> 0.0978 ns

Flat timing at 135 MHz after the ECO (``make flat-timing-top``, sign-off's
netlists and extraction)::

    g135   func_slow                    worst slack max 0.035 tns max 0.000 worst slack min 0.191 tns min 0.000
    g135   func_fast                    worst slack max 0.888 tns max 0.000 worst slack min 0.058 tns min 0.000

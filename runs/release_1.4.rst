Release 1.4: five RTL faults and new layouts of both levels
==========================================================

Release 1.4 is revision 4's RTL (e52dcc3) on new layouts of both levels,
with release 1.3's floorplan, flow, outline and top ECO stage. The faults
are F1 to F5 of the design review. The benches for F1 to F3 landed before
the mends (5171317), the reset checks for F4 and F5 with them (33682b6,
fa2cef4); each was run on release 1.3's RTL or netlists and seen to fail
there.

Tests against release 1.3's RTL
-------------------------------

Run in the simulator on release 1.3's RTL (c2f1b86) with the new bench
files, and again on the mended RTL:

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.3
     - Release 1.4
   * - ``sdt_head_zone_tb`` peak_run
     - ``update_deadline`` fires at 106 us; in the dense lines ``pix_ready``
       falls (line 6, beat 382), 39 errors
     - pass
   * - ``sdt_head_zone_tb`` off_range_left
     - zone 1 at pixel −20: 72 of 1,024 beats taken in 4,352 cycles
     - pass
   * - ``sdt_head_zone_tb`` off_range_reverse
     - ``view_holds_pair`` fires 41 times; every line taken
     - pass
   * - ``sdt_head_zone_tb`` off_range_ahead
     - zone 12 36 pixels ahead of zone 13: 298 of 1,024 beats taken
     - pass
   * - ``sdt_head_zone_tb`` off_range_drift
     - line 16: 472 of 1,024 beats taken
     - pass
   * - ``shimla_sdt_bist_tb`` bist_done
     - MBIST_STATUS reads busy and done together 5,209 cycles after the
       start; GLOBAL_STATUS 0x0000_00FF; the density write gets ERROR
     - pass
   * - ``make check-sram-reset``
     - 94 registers fail in the partition, 44 at the top
     - pass at both levels
   * - ``make check-raw-reset``
     - ``rst_n`` clears ``u_ahb_port.u_core_ready_sync.stage2``
     - pass

The same verdicts came in Verilator and with TAPS 6 for the zone and BIST
benches. The sign-off's crossings check passes release 1.3's top with
release 1.4's crossing entries too, since it takes a synchronizer whose two
stages ``rst_n`` clears as a reset chain, and it judges no reset-domain
crossing; ``make check-raw-reset`` and ``make check-sram-reset`` stand in,
with rows in ``signoff/pending`` whose reasons start with ``tool:``.

What the mends leave open
-------------------------

The tracker's first mend also stepped its cache over zones that had fallen
more than the capture window behind the tokens while no mark waited. The
locked top bench's marks test then failed ("the BIST starts did not
straddle the rise of DRAINED"; 0 starts refused against 8 on release 1.3),
because the tracker finished the line-end train of peaks before the
resampler and DRAINED rose before the sweep of starts began. Stepping was
taken out; the marks test then refuses 3 starts before one runs. Without
it, a private stimulus of the partition (not in the repository) still
fails on every seed of two kinds of line inside the supported range:

.. list-table::
   :header-rows: 1

   * - Lines
     - ``pix_ready`` low, cycles
     - Longest line, cycles
     - Token to broadcast, cycles (9 allowed)
     - Mark queue peak
   * - a run of peaks after three or more missing marks
     - 0 to 15
     - up to 1,032
     - 11 to 17
     - 7 to 11
   * - a comb from mid-line to the line's end
     - 104 to 223
     - 1,070 to 1,083
     - 36 to 64
     - 15

Results stay exact in both. The plan lists this under Known limits.

The resampler now serves a pair whose first tap lies behind the window
head from the head, with released taps read as zeros, so outside the range
a next zone behind the released beats reads zeros there; on random tables
``pix_ready`` stayed low for up to 919 cycles of a line. ``view_holds_pair``
lost its clause ``offset >= win_pop`` for that reason, and
``rows_follow_view`` checks the rows instead.

A register on the clocked reset can still take its data from one that
``rst_n`` clears at once (``valid4`` from ``valid3``, the pixel register
from the handshake, the queue's input register from the heads'
``evt_valid``), and the AHB-Lite port's second stage samples its first
stage's asynchronous clear, so those get a cycle of resolution, as at a
synchronizer's first stage.

A short reset pulse
-------------------

In CI on fa2cef4 the top's mutant draw in control logic caught 12 of 20,
under the bar of 14. A test of memory writes while a head
runs (``shimla_sdt_bist_tb +test=refused_memory``) caught mutant 110; a
bench of lines cut by a core reset (``shimla_sdt_lines_tb``) caught none,
but its pulse between two ``clk`` edges (+test=short_cut) fired the
residual window's assertions ``pop_visible_only`` and ``ring_slots_agree``
in head 0: the pulse released the registers on the synchronized reset at
the second edge, while the clocked copy asserted only at that edge, so no
edge saw both sets in reset. ``sdt_reset_clocked`` now also gives its input
held low until its first stage has taken it, and every register that took
the synchronized reset takes that (e52dcc3). short_cut passes and runs in
sign-off; the draw still catches 13 of 20 (the survivors are in
``signoff/pending``).

Layouts
-------

Trial layouts in the working tree, read before the release build, at
7.407 ns:

.. list-table::
   :header-rows: 1

   * - Step
     - Flow, worst setup
     - Sign-off ``--only slack``, setup / hold
     - Cause and change
   * - partition, first trial
     - −0.09 ns, ``pix_valid`` to ``u_pixel_in.ready_q``
     - not run
     - the clocked reset was an AND on the register's data path
   * - partition, ``ready_q`` cleared by both resets
     - +0.02 ns, same path
     - +0.057 / +0.053 ns (``evt_ready`` to ``u_event_out.ev_free``)
     - none needed
   * - top on that partition
     - +0.05 ns
     - +0.058 / +0.070 ns
     - the ECO stage still takes a hold buffer out of 64 of the 72 pixel
       inputs, which were short of setup before it (``pix3_*`` down to
       −0.027 ns), so it stays in the build

The first release build, in a clean clone, gave the same partition and
top DEF, byte for byte.

Release builds
--------------

Both in clean clones of main with the locked limits beside them and an
empty ``build/``, each step of ``make signoff`` by hand, the whole runs with
``--record`` two at a time, each grade's top after its partition.

The first, on the RTL of 33682b6 (layouts at fa2cef4): both partitions
SIGNOFF PASS (29 passed; +1.346 and +0.057 ns setup, +0.053 ns hold, 21.09
and 24.55 mW). The top's whole runs passed every group through lvs but the
control mutants (13 of 20 with refused_memory); the 135 MHz run was then ended by the machine's
memory limit while four whole runs and a layout ran together, and the
115 MHz run was stopped at drc to free memory once the short pulse fault
had been found. ``make check-layout-head`` read 52.70%.

The second, on the RTL of e52dcc3 (layouts at f48f483). The top's ECO
stage first stopped: the resizer refused to remove hold3297 behind
pix0_data[8] (RSZ-0097, a port buffer), and the mended stage then read the
removed buffer's box. With both mends (67a0462, f48f483) it took one hold
buffer out of each of 36 pixel inputs that were under 0.10 ns of setup at
135 MHz (the worst at +0.002 ns, +0.105 ns after; hold at least +0.086 ns);
the flow's top reads +0.10 ns.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, slow
     - Hold, fast
     - Power
     - Mutants (all, control)
   * - ``sdt_head``
     - SIGNOFF PASS, 29 passed
     - +1.433 ns
     - +0.046 ns
     - 21.05 mW
     - 27 of 30, 18 of 20
   * - ``sdt_head-g135``
     - SIGNOFF PASS, 29 passed
     - +0.145 ns
     - +0.046 ns
     - 24.51 mW
     - 27 of 30, 18 of 20
   * - ``shimla_sdt``
     - SIGNOFF OPEN, 29 passed, open: mutants
     - +1.383 ns
     - +0.048 ns
     - 87.33 mW
     - 27 of 30, 13 of 20
   * - ``shimla_sdt-g135``
     - SIGNOFF OPEN, 29 passed, open: mutants
     - +0.095 ns
     - +0.048 ns
     - 101.55 mW
     - 27 of 30, 13 of 20

The 135 MHz top's first run read its mutants as FAIL, because the pending
row's key named ``shimla_sdt`` alone; it was stopped, the key widened to
``shimla_sdt*`` (1809870) and the run repeated. The tops' IR drop is 0.20%
and 0.23%.

Own checks in the same clone: every layout check of the top and every bad
case passed; ``make check-layout-head`` failed on utilisation after the
tree, 52.84% against 51.5% to 52.5% (the other items passed, and the bad
cases failed as they must); the mask, SRAM-reset and raw-reset bad cases
failed as they must and both reset checks passed at both levels; the scan
shift (18 and 76 chains, longest 370), four-state and BIST simulations of
the routed netlists and the BIST run with the routed delays at both
periods passed, and their bad cases failed.

``make flat-timing-top``, from the sign-off's netlists and extraction::

    main   func_slow      worst slack max 1.286 tns max 0.000 worst slack min 0.205 tns min 0.000
    main   func_fast      worst slack max 2.164 tns max 0.000 worst slack min 0.046 tns min 0.000
    g135   func_slow      worst slack max -0.002 tns max -0.002 worst slack min 0.205 tns min 0.000
    g135   func_fast      worst slack max 0.876 tns max 0.000 worst slack min 0.046 tns min 0.000

Capture and mbist read the same as func, shift far more. The miss is
``pix0_data[5]`` into ``u_head0/u_pixel_in.skid_data[5]``, behind
``input573`` and the hold buffers ``hold3346``, ``hold3347`` and
``hold3348``, which the ECO stage left because the flow's view put the input
outside its bounds; the next endpoint has +0.002 ns. It stands in
``signoff/pending``. The verdict's bad case (``make check-flat-timing-bad``)
failed as it must. The layout reports and the hand-off set of both levels
and their bad cases passed.

Not run: ``make release`` (at a release only the locked benches count, and
by those the top's control draw reads 12 of 20), ``make baseline``, and
the mask comparison against release 1.3's GDS, which no clone here holds.

Zone stepping and the third build
---------------------------------

The tracker of 9dde787 steps its cache over a pair of zones while no mark
waits, once every later mark of the line must lie past both (the next
beat's first pixel less the capture window, rounded up to whole pixels),
and decides each later mark against a stepped pair without a zone read
(rule 5: both zones missed). In a line that has accepted no mark by the
time the stream passes zone 63 the stepped pairs are handed back and the
rest of the line is decided from the counter, which keeps the locked
bench's marks test as it was: its sweep of BIST starts read 12 refused, 3
before one ran (with the hand-back left out: 0 refused, BENCH FAIL). The
change adds 7 flops and about 300 cells; synthesis at 7.407 ns read
−0.11 ns against −0.12 ns before, on the same ``pix_ready`` port path.

New tests, each run on release 1.4's first tracker and on this one, in the
simulator (seed 1; the zone bench's also on seeds 1 to 16 and in
Verilator):

.. list-table::
   :header-rows: 1

   * - Test
     - First tracker
     - Stepping tracker
   * - ``sdt_head_zone_tb`` peak_run_missing
     - ``update_deadline`` fires 28 times
     - pass
   * - ``sdt_head_zone_tb`` comb_mid_line
     - ``pix_ready`` low from line 0, beat 200; 114 errors
     - pass
   * - ``sdt_head_zone_tb`` dense_missing
     - ``pix_ready`` low at line 2, beat 471; 10 errors
     - pass
   * - ``shimla_sdt_lines_tb`` late_comb
     - ``pix_ready`` low, 200 errors
     - pass
   * - ``shimla_sdt_lines_tb`` mark_queue
     - pass
     - pass

mark_queue fills every head's mark queue to its 16 entries (a crowded zone
table outside the range, where zone writes hold back the cache refill under
a run of peaks) and catches a copy of the tracker whose queue count's top
bit is stuck at 0 in head 2, on both trackers. late_comb also catches the
stepping tracker with its hand-back condition at zone 63 inverted in head
0. A private stimulus of the partition (not in the repository: runs after
three to eight missing marks, combs from zone 10 to 40, dense labels with
30% of the marks missing, random mixes) passed 64 of 64 runs at ``TAPS``
2 and 24 of 24 at ``TAPS`` 6, against 15 of 32 and 8 of 16 before. What
it still finds: with every mark missing and about 45 peaks one a beat past
zone 63, ``pix_ready`` is low for 160 cycles over two lines (27 at most at
a time), as before the change, because such a line is handed back.

The partition laid out on this RTL (clean clone at 9dde787) missed 135 MHz
at sign-off by 0.3 ps on ``pix_valid`` to ``u_pixel_in.main_valid``. The
gate that drives the register's data (``remap15746``, a nand2 that also
takes the front end's ready) sat 260 um east of the register, which the
anchors put beside the pin, so the path ran out and back. The anchors now
also place the gate that drives an anchored pixel register's data alone
beside it (19 of the 37; ebde51b):

.. list-table::
   :header-rows: 1

   * - Partition at 7.407 ns
     - Flow, worst setup
     - Sign-off ``--only slack``, setup / hold
   * - stepping tracker
     - −0.105 ns, ``pix_valid`` to ``main_valid``
     - −0.0003 / +0.057 ns
   * - with the data gates anchored
     - −0.148 ns (``scan_en`` into the density SRAM, a shift path that the
       sign-off times at 40 ns)
     - +0.096 / +0.051 ns

The top's ECO stage on release 1.4's second build had left
``pix0_data[5]`` alone: the views read 0.101 ns of setup, just over its
bound of 0.10, and flat timing −0.002 ns. On that build flat timing read
the pixel inputs 0.086 to 0.10 ns worse in setup at slow and about 0.13 ns
better in hold at fast than the flow's timing through the partition's
views. The stage now takes every input under 0.13 ns with over 0.115 ns of
hold, down to a floor of 0.065 ns (afeb077). Rerun on that build it took 45
inputs and flat timing at 135 MHz read +0.044 ns setup and +0.069 ns hold
(flow extraction). On the third build's views it took 70 of 72.

On the third build (clean clone at 41c0bc1) flat timing at 135 MHz read
−0.091 ns at slow (TNS −0.343 ns) on ``pix1_data[2]`` into
``u_head1/u_pixel_in.skid_data[2]``, with 14 pixel inputs under 0, and
0.24 ns or more of flat hold at fast on each of them. The budgets count
from the register that the sign-off's ``at_mean_arrival`` picks: in the
top's own session (the views) ``u_event_merge.out_data1[5]``, at 2.141 ns
at slow, and in the flat session a register of ``u_head1`` at 2.298 ns. The
ECO stage therefore works in rounds now (6c3ce11): each takes one more hold
buffer out of every input still under 0.13 ns of setup by the views with
over 0.08 ns of hold, floor 0.03 ns, for up to three rounds.

In a copy of the third build's folder the top was laid out again from its
floorplan; its database before the ECO stage equalled the third build's
byte for byte. Round 1 took a buffer out of 72 inputs, round 2 out of 23,
and round 3 found none.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, slow
     - Hold, fast
     - Power
     - Mutants (all, control)
   * - ``sdt_head``
     - SIGNOFF PASS, 29 passed
     - +1.384 ns
     - +0.051 ns
     - 21.23 mW
     - 27 of 30, 17 of 20
   * - ``sdt_head-g135``
     - SIGNOFF PASS, 29 passed
     - +0.096 ns
     - +0.051 ns
     - 24.71 mW
     - 27 of 30, 17 of 20
   * - ``shimla_sdt``
     - SIGNOFF PASS, 30 passed
     - +1.410 ns
     - +0.044 ns
     - 88.11 mW
     - 27 of 30, 15 of 20
   * - ``shimla_sdt-g135``
     - SIGNOFF PASS, 30 passed
     - +0.122 ns
     - +0.044 ns
     - 102.47 mW
     - 27 of 30, 15 of 20

The partitions' whole runs ran in the third build's clean clone, the tops'
in the fourth, all with ``--record``, two at a time. By the locked benches
alone the draws read 26 of 30 and 16 of 20 (partition) and 27 of 30 and 13
of 20 (top); at a release only those count, so the top's control draw would
miss its bar of 14 there. ``make release`` was not run.

``make flat-timing-top``, from the sign-off's netlists and extraction::

    main   func_slow      worst slack max 1.305 tns max 0.000 worst slack min 0.178 tns min 0.000
    main   func_fast      worst slack max 2.171 tns max 0.000 worst slack min 0.051 tns min 0.000
    g135   func_slow      worst slack max 0.017 tns max 0.000 worst slack min 0.178 tns min 0.000
    g135   func_fast      worst slack max 0.883 tns max 0.000 worst slack min 0.051 tns min 0.000

Capture and mbist read the same as func, shift far more; the verdict's bad
case failed as it must. ``make check-layout-head`` failed on utilisation
after the tree alone, 53.04% against 51.5% to 52.5% (partition unchanged
since the third build); its bad cases failed as they must. In the fourth
build every layout and floorplan check of the top and its bad cases, the
mask, SRAM-reset and raw-reset checks and their bad cases, the scan shift
(18 and 76 chains, longest 370), four-state and BIST simulations of the
routed netlists and the BIST run with the routed delays at both periods
passed, and their bad cases failed. With eight spare groups at the top the
spare-area bad case read 1.26%, which the check failed but its pattern did
not match; the pattern now takes any figure over the bound (41c0bc1).
The layout reports and the hand-off set of both levels and their bad
cases passed in the fourth build.

The sign-off's crossings check was tried again (still version 1.6d) on a
copy of the fourth build's top DEF in which ``rst_n`` also clears
``u_ahb_port.u_core_ready_sync.stage2``, release 1.3's fault, with the
top's crossing entries: ``--only crossings`` passed it (19 of 19), so the
row ``check-raw-reset`` stays, and ``make check-raw-reset`` with its bad
case stands in. The help still lists reset-domain crossings as not judged,
so the row ``check-sram-reset`` stays too.

Not run: ``make release``, ``make baseline``, and the mask comparison
against release 1.3's GDS, which no clone here holds.

Stepping in every line and the fifth build
------------------------------------------

The stepping tracker (9dde787) handed its stepped pairs back at zone 63 in
a line that had accepted no mark by then, and decided the rest of that
line zone by zone from c, each decision behind a cache refill. A run of
peaks one a beat past zone 63's capture window then filled the mark queue,
raised ``track_hold`` and lowered ``pix_ready`` inside the supported range.
The hand-back was there only for the locked top bench's marks test, whose
sweep of BIST starts had to straddle the rise of DRAINED. The locked copy
of that bench changed (3f8f208): its sweep now begins before the line's
last beat, moves one ``clk`` cycle a trial for up to 120 trials and waits
for head 0 to drain after each refused start. 1db0e29 takes the hand-back
out (``step_back``, ``step_stop`` and the walk-back count): the stepped
pairs stay stepped to the line's end in every line.

New test ``sdt_head_zone_tb +test=late_peaks``: a zone table on its marks
(scale 0.97 to 0.99, offset −3 to 0 pixels), CAPTURE_WINDOW 85 to 216,
DEFICIT_ON 32767, and eight lines with every mark missing or the marks
only from a zone between 43 and 63 on, each ending in a peak on every
second pixel from 3 to 6 pixels past zone 63's phase and window (28 to 39
peaks). In the simulator:

.. list-table::
   :header-rows: 1

   * - Run
     - Stepping tracker with the hand-back (9dde787)
     - This tracker (1db0e29)
   * - seed 1, TAPS 2
     - BENCH FAIL, 420 errors, ``pix_ready`` low from line 0 beat 1009
     - pass, ``pix_ready`` never low
   * - seed 2, TAPS 2
     - BENCH FAIL, 224 errors, from line 0 beat 1018
     - pass
   * - seeds 3 and 4, TAPS 6
     - not run
     - pass

Every line of late_peaks accepts no mark (512 and 476 zones missed over
the eight lines at seeds 1 and 2), as the rules give: a mark past both
zones of its pair misses them and is spent. Before any layout the
sign-off's lock, design, bench, mutants and coverage steps ran on this RTL
at both levels (``--only``) and passed: 27 of 30 and 17 of 20 at the
partition, 27 of 30 and 15 of 20 at the top. The locked top bench's marks
test passed in that run, with 48 BIST starts refused before one ran.

The fifth build: ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone
at 1db0e29 with an empty ``build/``. It stopped at ``make
check-layout-head`` on utilisation after the tree, 53.08% against the
window of 51.5% to 52.5%, as the pending row says; every step after it was
run by hand in the same clone, the partitions' two whole runs side by side
and then the tops' two.

* Synthesis: 25,827 cells in the partition (25,991 before), 6,658 flops.
* The top's ECO stage took one hold buffer out of 10 of the 72 pixel
  inputs in round 1 (setup 0.097 to 0.124 ns before, 0.196 to 0.222 ns
  after; hold 0.045 to 0.070 ns after) and found none in round 2. It stays
  in the build.
* ``make flat-timing-top``::

    main   func_slow      worst slack max 1.295 tns max 0.000 worst slack min 0.203 tns min 0.000
    main   func_fast      worst slack max 2.140 tns max 0.000 worst slack min 0.087 tns min 0.000
    g135   func_slow      worst slack max 0.007 tns max 0.000 worst slack min 0.203 tns min 0.000
    g135   func_fast      worst slack max 0.852 tns max 0.000 worst slack min 0.087 tns min 0.000

  Capture and mbist read the same as func, shift far more; the verdict's
  bad case failed as it must.
* Layout checks: the top's 3,814 row gaps and the partition's 11,869 all
  hold decap; 9 spare groups at the top (0.93%, farthest flop 143.2 um) and
  60 in the partition (1.11%, 131.8 um); the top's skew among its
  registers 0.063 ns, the partition's 0.155 ns; channels 18.9 um. Every
  floorplan and layout check of the top, the mask, SRAM-reset and
  raw-reset checks, the scan shift (18 and 76 chains, longest 370),
  four-state and BIST simulations of the routed netlists and the BIST run
  with the routed delays at both periods passed, and each bad case failed.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, slow
     - Hold, fast
     - Power
     - IR drop
     - Mutants (all, control)
   * - ``sdt_head``
     - SIGNOFF PASS, 29 passed
     - +1.411 ns
     - +0.073 ns
     - 21.25 mW
     - 0.028%
     - 27 of 30, 17 of 20
   * - ``sdt_head-g135``
     - SIGNOFF PASS, 29 passed
     - +0.123 ns
     - +0.073 ns
     - 24.74 mW
     - 0.033%
     - 27 of 30, 17 of 20
   * - ``shimla_sdt``
     - SIGNOFF PASS, 30 passed
     - +1.391 ns
     - +0.023 ns
     - 88.25 mW
     - 0.23%
     - 27 of 30, 15 of 20
   * - ``shimla_sdt-g135``
     - SIGNOFF PASS, 30 passed
     - +0.103 ns
     - +0.023 ns
     - 102.63 mW
     - 0.26%
     - 27 of 30, 15 of 20

The top's worst hold is ``pix0_data[10]`` into ``u_head0`` at the fast
corner, an input that the ECO stage left as it was. Coverage: partition
98.3% of lines and 97.2% of branches (98.3% and 96.6% by the locked bench
alone), top 99.3% and 98.9% (98.4% and 97.0%). No partition bench queues a
mark any more, so the mark queue's lines are uncovered there; at the top the
lines bench's mark_queue test fills it. By the locked benches alone the
draws read 26 of 30 and 17 of 20 (partition) and 27 of 30 and 13 of 20
(top). The layout reports (worst interface setup 1.468 and 1.402 ns, hold
0.091 and 0.030 ns; static drop 0.031% and 0.230%) and the hand-off set of
both levels passed, and their bad cases failed.

Not run: ``make release`` (the top's control draw by the locked bench
alone is 13 of 20, under its bar of 14), ``make baseline``, and the mask
comparison against release 1.3's GDS.

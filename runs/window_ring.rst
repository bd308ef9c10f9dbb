Residual window as a ring
=========================

The first RTL change of the power and area recovery of release 1.2 (the
plan's section "Power and area recovery, release 1.2", and review items P3,
P4 and P7 of that plan): the residual window's beat store no longer shifts
as a whole on every pop.
All figures below come from commit 72a6d7c on main (before) and from this
branch (after), in the same flow, on 2026-12-23.

Cause
-----

The store held ``DEPTH`` = 18 + 46 = 64 beats of 18 bits (1,152 flops), and
every entry moved by one or two beats on each pop. Synthesis already gave each
entry its clock gates, but their enable is "a pop, or a write into this
entry", and the resampler pops in nearly every cycle of a line (head 0 of
the workload run pops in 12,060 cycles, against 13,056 cycles in its 12
lines), so the gates stood open and almost the whole store was clocked and
toggled every cycle.

Structure
---------

Only the oldest beats still shift: the head region, entries 0 to 19, which is
every beat that the view can reach (``win_offset`` up to 15, plus five view
beats). Beats 20 to 63 lie in a ring of 44 slots. A beat that lands behind
the last one kept goes into the head region while it holds fewer than 20
beats after the pop, else into the ring slot ``write_slot``. On a pop the
head region shifts by one or two, and entries 19 (and 18) take beat 20 (and
21) from the ring through two AND-OR read multiplexers of 44 slots, selected
by ``read_slot`` and ``next_slot``. The three slot pointers are registers
that step modulo 44 by the pop and by the accepted beat. A ring entry has the
enable "written now" alone, so synthesis puts three gates of six bits on it;
a head entry loads only on a pop or a write. The delay, the pop of two, the
view, ``win_count``, ``win_visible``, ``busy``, ``res_ready`` and
``win_fresh`` keep their code and their timing cycle for cycle. The view now
reads the 20 head entries, which are the entries it read before. Only view
beats at or past ``win_count``, which hold no beat, can carry other stale
data than before; the resampler samples a tap only from a held beat.

No pipeline stage was needed. By synthesis' own estimate (FLOW-040) the
partition meets 8.695 ns with 0.10 ns to spare, and its four latest paths
lie in the deficit integrator and the zone tracker. ``report_checks`` on the
synthesized partition gives 4.34 ns of slack from ``read_slot`` through the
ring read to ``head[19]``, and 1.26 ns on the window's latest path, from
``win_pop`` through the write select to ``head[8]``. On main the latest path
into the store was the same select, to ``beat[52]``, at 1.40 ns.

Checks in the window
--------------------

The CHECKS section gains three properties. For every head entry ``i`` with
``i + 2`` below the old count, a pop of two leaves in entry ``i`` the beat
that stood in ``i + 2``; for a pop of one, the beat that stood in ``i + 1``.
Beats 20 and 21 are taken from their ring slots, counted from ``read_slot``
alone, so a wrong read multiplexer or a wrong ``next_slot`` fails them. The
third holds the pointers to the count: ``write_slot`` lies ``count - 20``
slots on from ``read_slot``, and ``next_slot`` one slot on. The frozen bench
cannot tell a pop of one from a pop of two at the ports (partition mutant 24
of the baseline, number 26 in the new draw), so these properties judge the
two-beat move where the bench can't. They are live in the simulator and in
the sign-off's Verilator bench, so every bench run of the guard below ran
them too.

Each was seen to fail, on scratch copies that were not committed, in the
workload run of the top's bench:

- The ring read loads one beat on a pop of two (``next_slot`` replaced by
  ``read_slot`` in the second read multiplexer). In the simulator
  ``g_head_moves[19].g_two`` fails first at 481,423,604 ps in ``u_head1``,
  365 times in all. The bench itself only notices at 588.4 us, with 3 event
  sums off by one. In the sign-off's Verilator bench
  (``signoff run signoff/sdt_head.toml --only bench``), 11 of the 12 runs
  fail, the first line being ``%Error: sdt_residual_window.sv:196: Assertion
  failed in shimla_sdt_tb.dut.u_head1.u_residual_window.g_head_moves[19].g_two``.
- On a pop of one, entry 19 takes beat 21: ``g_head_moves[19].g_one`` fails
  at 481,006,196 ps.
- ``read_slot`` steps by one on a pop of two: ``ring_slots_agree`` fails at
  481,423,604 ps.

Beside the bench, a scratch proof (SymbiYosys, k-induction, not in the tree)
put the old and the new window side by side with the same inputs, no pop of
three and no pop beyond ``win_visible``. It proved that ``res_ready``,
``win_count``, ``win_visible``, ``win_fresh`` and ``busy`` are equal in every
cycle from reset, and so is every view beat below ``win_count``. It ran with
1-bit beats, since no control reads the data and every bit lane is the same
logic. With the broken read above it finds a held view beat that differs
at step 24.

Result
------

Synthesis is ``make synth-sdt_head SYNTH_THREADS=4``. Window figures are
taken from the partition's netlist: flops by name, clock gates through
``registers.tsv``, and cells with ``scripts/unit_sizes.py``'s rule (a cell
belongs to the unit whose registers it feeds). Flops clocked per cycle of a
line come from the workload run, head 0, with 12 lines of 1,088 cycles: the
loads of each gated entry, times 18 bits, over 13,056 cycles, plus the
window's 34 flops without a gate (count, visible, age, fresh).

.. list-table::
   :header-rows: 1

   * - Figure
     - main (72a6d7c)
     - window-ring
   * - Window flops
     - 1,186
     - 1,204
   * - Window clock gates
     - 192
     - 194
   * - Window flops clocked per cycle of a line
     - about 1,099 (store 1,065)
     - about 401 (head 333, ring 17, slots 18)
   * - Window cells in the partition netlist
     - 5,935
     - 4,495
   * - Window synthesized alone (units' constraints), FLOW-040 cells
     - 6,726
     - 5,649
   * - Partition cells (``scripts/cell_count.py``, logic)
     - 24,633
     - 23,574
   * - Partition cells, FLOW-040 (with buffers)
     - 26,186
     - 24,762
   * - Partition clock gates, SEQ-011
     - 527 for 3,351 bits
     - 529 for 3,357 bits
   * - FLOW-040 slack at 8.695 ns
     - +0.05 ns
     - +0.10 ns

About 700 clock edges a cycle go in each head. The plan's 774 takes a pop
in every cycle, while the workload pops in 92% of them. The window has 18
more flops (the three slot pointers) and two more gates, and it loses about
1,440 cells, most of them the store's shift multiplexers. Synthesized
alone with the units' half-period port budgets, the window misses 8.695 ns
by 1.49 ns before and 1.48 ns after, both times on the path from
``win_offset`` to ``win_view``, which has no register in the unit. In the
partition that path runs between registers, with 3.72 ns of slack by
``report_checks`` (3.91 ns on main).

The synthesis log after the change::

    Note: [SEQ-011] module sdt_head: 529 clock gates for 3357 bits, of which 0 keep a multiplexer; no gate for 88 bits in small sets and 0 with a late or untimed enable; 10 register bits are kept
    Note: [FLOW-040] 24762 cells, 6513 of them registers, area 936402.7; the clock of 8.69 ns is met with 0.10 ns to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

and on main::

    Note: [SEQ-011] module sdt_head: 527 clock gates for 3351 bits, of which 0 keep a multiplexer; no gate for 88 bits in small sets and 0 with a late or untimed enable; 10 register bits are kept
    Note: [FLOW-040] 26186 cells, 6495 of them registers, area 945739.0; the clock of 8.69 ns is met with 0.05 ns to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

``make eq-sdt_head EQUIV_THREADS=4`` proves the new netlist equal to its own
RTL (EQUIVALENT, 18 s).

Simulation
----------

``make sim-sdt_head`` passes (27,151 checks). All twelve runs of the top's
bench pass in the simulator with the new assertions live, and their logs are
byte for byte those of main's RTL. The sign-off's Verilator bench passes 15
of 15.

Guard
-----

The locked limits were copied in first
(``rsync -rl --exclude pending ../shared/lock/ .``), which changed no file;
``signoff lock`` then gave LOCK PASS. The partition's run used ``-j 4`` and
the top's ``-j 5``.

``signoff run signoff/sdt_head.toml --only bench,mutants --out
build/signoff/head-bench-mutants``, 368 s::

    PASS  bench        15 of 15 items passed, 70 s
    PASS  mutants      2 of 2 items passed, 367 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PARTIAL sdt_head (not signed off): 2 passed

All 27 of 30 caught with both benches (26 of 30 by the top's bench alone;
mutant 3 falls to ``sdt_head_tb``), and 18 of 20 in control, as on main. The
survivors are 10, 12, 26 (the never-two pop, 24 on main), 96 and 105 (106
on main).

``signoff run signoff/shimla_sdt.toml --only bench,mutants --out
build/signoff/top-bench-mutants``, 662 s::

    PASS  bench        17 of 17 items passed, 68 s
    PASS  mutants      2 of 2 items passed, 661 s
    SIGNOFF PARTIAL shimla_sdt (not signed off): 2 passed

All 27 of 30 caught and 15 of 20 in control, with one mutant in each draw
proved equivalent and replaced. The survivors are 3, 15 and 24 (main's 2, 15
and 23) and 97, 100, 102, 109 and 110. The window's new text takes five of
the partition's draws and seven of the top's, and the benches catch all of
them. The draw moved with that text. The same mutants run on main's tree at
72a6d7c (a scratch copy, ``--only mutants``, 797 s) gives 26 of 30 and 15
of 20, with survivor 29 (a resampler phase bit, ``phase1_stage1[2]``), and
that mutant is not drawn on this branch. So the top's 27 of 30 does not mean
the bench got stronger.

Not run
-------

No layout: floorplan, placement, routing, the layout checks and
``make baseline``. The window's power is still the plan's estimate, and the
record of ``make baseline`` that P3 asks for waits for the new layout. Also
not run: the sign-off's other checks (coverage, gatesim, equivalence, timing
and the rest), ``synth-shimla_sdt``, ``eq-sdt_head-placed``, the scan,
four-state and BIST checks, ``first-synthesis``, ``make unit-sizes`` (the
window alone was synthesized by hand with the same script and the units'
constraints) and ``scripts/mutant_proofs.py``. The scratch proof of old
against new ran with 1-bit beats only.

Release 1.2 sign-off
====================

Release 1.2 was signed off in a clean clone of main with the locked limits
beside it and an empty ``build/``, with ``make signoff
SIGNOFF_FLAGS=--record``.

Runs
----

The first run, at commit 4f57945, was stopped when a sign-off of the
working tree showed the partition's netlist unreadable, and the second, at
2b7f07a, stopped at the top's layout check. These runs and layouts of the working tree beside them showed four faults,
all mended in the layout scripts:

- The partition's tree named each buffer's net after the buffer, which a
  Verilog module can't hold. The sign-off's netlist reader stopped on
  ``clk_branch_1``, and 968 clock nets had no parasitics in its timing. The
  nets now end in ``_net``.
- The top's column was sized by the partition's 301 core rows rather than
  its 303 die rows, so ``u_head3`` stood 30 um inside the south supply
  margin, where the router left 2,560 violations on TopVia2 and TopMetal1.
- Balanced at the fast corner alone, the top left the partitions' registers
  0.525 ns ahead of its own at slow, against the layout check's 0.30 ns. It
  now balances on the mean of both corners.
- The router's antenna repair took decap out for its diodes and left a gap
  of 2.4 um without decap. A hook after detailed routing puts decap back.

The third run, at commit cda4aaa with the fixes above, passed the own
checks, and its partition sign-off ran to its end (below). Its flat timing then
showed the event outputs 0.154 ns short of hold at the fast corner, which
the flat timing target printed but did not fail on, and a quick sign-off of
the top found six shift-mode hold misses of up to 0.035 ns on the scan
inputs. Both were mended in the top's flow constraints (commits 9d4e045 and
daf172f), and the flat timing target now fails on a negative slack
(e7b9c40). Those commits change the top's inputs alone, so in the same clone
we pulled them, rebuilt the top from its synthesis (``make gds-top``), and
ran every step of ``make signoff`` that reads the top again: the top's and
the partition's layout checks with their bad cases, the mask comparison's
bad cases, flat timing with its bad case (its first attempt read the top's
netlist from a sign-off run that had started on the old top and was
stopped, and failed; that folder was removed and flat timing ran on the
flow's netlists, as in a fresh run), the scan, four-state, BIST and TAP
runs on the routed netlists, the top's whole run with ``--record``, the
layout reports and the hand-off set.

The last lines of the two whole runs::

    SIGNOFF PASS sdt_head: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS shimla_sdt: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's first whole run with ``--record`` on the rebuilt top was cut off
by the end of a working session while its drc ran: every check that had
reported by then passed, and drc and the record had not. The clone was then
fast-forwarded to main at b44b8f2, whose commits after daf172f change
documents, pictures and records alone, and the top's whole run with
``--record`` was run again on the same layouts (``signoff run
signoff/shimla_sdt.toml --out build/signoff/shimla_sdt --record``). Every
check passed, drc after 59 minutes (3,560 s), and the record wrote the top's
14 figures to ``runs/signoff.csv``, which now holds both levels' rows of
release 1.2.

The release bars (``signoff run --release``, as ``make release`` runs it)
were then run on the same layouts in the same clone, the partition's beside
the top's whole run and the top's after its record, and both passed; their
figures equal the whole runs'::

    SIGNOFF PASS sdt_head: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS shimla_sdt: 31 passed; not applicable: frozen, rebuilt, faults

Both release runs were repeated at commit a38cf69, which adds to
``signoff/pending`` two rows of the project's own (under the name ``plan``)
for the two items of the power plan that miss, and no sign-off check; they
ended as before, with the same figures::

    SIGNOFF PASS sdt_head: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS shimla_sdt: 31 passed; not applicable: frozen, rebuilt, faults

The record check compared each level's main figures with ``runs/signoff.csv``
(16 of 16 items at each level). The top's release drc took 54 and 67 minutes
(3,232 and 3,993 s, the second beside the partition's run), with the extra rules, since the top's own cells are under the
10,000 above which a release leaves them out.


Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sdt_head``
     - ``shimla_sdt``
   * - Setup slack, slow
     - +1.033 ns
     - +0.964 ns
   * - Hold slack, fast
     - +0.032 ns
     - +0.066 ns
   * - Shift setup, slow
     - +1.743 ns
     - +3.676 ns
   * - Flat timing, setup at slow and hold at fast
     -
     - +0.906 and +0.066 ns
   * - Clock insertion at slow, skew, port-register skew, clock-pin slew at typical
     - 1.387 ns, 0.171 ns, 0.078 ns, 126.5 ps
     - 2.090 ns, not given, 0.033 ns, 54.5 ps
   * - Power at the workload, typical
     - 20.76 mW
     - 85.95 mW
   * - Static IR drop
     - 0.022%
     - 0.17% (VDD), 0.09% (VSS)
   * - Coverage, lines and branches
     - 99.6% and 99.5%
     - pass
   * - Mutants
     - 27 of 30 (90%), 18 of 20 in control; 26 of 30 by the top's bench alone
     - 27 of 30 (90%), 15 of 20 in control (75%)
   * - Utilization after the tree
     - 51.74%
     -
   * - Scan
     - 18 chains, 361 or 362 flops, SCAN PASS
     - 76 chains, 26,599 flops, at most 362, SCAN PASS
   * - BIST and TAP on the routed netlist, zero delay, slow and fast SDF
     -
     - BIST PASS, IDCODE 0x305D_7001

Every figure comes from the whole runs above, except flat timing (``make
flat-timing-top``), scan (``make check-dft``), BIST and TAP (``make
check-bist-netlist``, ``make check-bist-sdf``) and utilization (``make
check-layout-head``, which agrees with the whole run). The top's clock skew
figure (0.085 ns) is left out of the table, since the timer's figure counts
the partitions' pins.


What was not run
----------------

- ``make reports``, ``make check-reports-bad``, ``make handoff`` and
  ``make handoff-bad`` ran on these layouts in the clone while the top's
  first whole run went on, and passed; they were not run again after it.
- ``make unit-sizes`` on release 1.2.
- The hand-off views were not read in a chip-level tool, and the hand-off
  LVS netlist was not compared with the GDS outside the sign-off's lvs.


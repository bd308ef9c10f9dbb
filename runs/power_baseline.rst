Power and clock baseline
========================

The power and area recovery of both levels will be judged against this
baseline. ``make baseline`` writes it for each level into
``REPORT_DIR/LEVEL/baseline.rpt`` (``build/reports`` by default) from the
routed database, its flow parasitics, the functional constraints and the
workload's activity from the sign-off's run of the bench on the final
netlist. Each report names these inputs with their dates, and the report
check must pass it before it stands.

The figures below are those of revision 3 on main: ``make baseline`` in the
clone of the sign-off record (``runs/revision_3.rst``), on the partition's
database of 2026-12-23 16:10 (equal to release 1.0's) and the top's of
18:24, with the activity of the whole runs at 19:01 (``sdt_head``) and 19:22
(``shimla_sdt``). ``make check-baseline-bad`` passed. The later release will
rerun the target on its own layouts.

What the report holds
---------------------

- Power at the typical corner by group. The clock network is the tree's
  buffers and inverters, with the switching of the nets they drive. A clock
  gate carries the switching of the net behind it. The decap, tap and spare
  logic cells count as logic, the spare flops as registers. The level's own
  groups must equal the timer's ``report_power`` total of the same session.
- At the top, the four partitions as one row, taken from the partition's own
  baseline. The timer gives the partition instances only the switching of
  the top's nets that their outputs drive (``partition_nets``, 1.1 uW).
- For each clock at the slow corner, the late arrival of the rising edge at
  every register and SRAM clock pin, taken pin by pin, so its spread is the
  tree's own. The path skew is the capture register's arrival less the launch
  register's, on the worst setup path to each register.
- The timer's ``report_clock_skew`` beside it, which is a different figure
  (see below), the levels from the source to the deepest sink, the tree's
  cells by master and the routed clock wire from the database's wires.
- Register bits behind a clock gate (reached through an ICG in the tree
  walk) and behind an enable multiplexer. A bit counts as the latter when its
  D, within 8 levels of logic, is a function of its own Q that one input
  turns into Q alone, or that passes Q and never inverts it.

Baseline
--------

Power at typical on the workload, in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - ``sdt_head`` cells
     - ``sdt_head`` mW
     - top cells
     - top mW
   * - Clock network
     - 1639
     - 10.8748
     - 319
     - 1.9423
   * - Registers
     - 6555
     - 13.0404
     - 639
     - 1.3802
   * - Clock gates
     - 43
     - 0.0826
     - 3
     - 0.0056
   * - Logic
     - 125174
     - 0.7490
     - 91215
     - 0.1986
   * - SRAMs
     - 4
     - 3.4235
     - 1
     - 0.2437
   * - Partition nets
     -
     -
     - 4
     - 0.0015
   * - Level's own total
     -
     - 28.1703
     -
     - 3.7718
   * - Partitions (4 x 28.1703)
     -
     -
     - 4
     - 112.6812
   * - Chip
     -
     -
     -
     - 116.4530

Clock trees at slow (late arrivals of the rising edge):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion min / mean / max (ns)
     - Spread (ns)
     - Path skew (ns)
     - ``report_clock_skew`` (ns)
     - Levels
     - Cells, area
     - Wire
   * - ``sdt_head`` clk
     - 6555 registers, 12 SRAM pins
     - 2.112 / 2.204 / 2.294
     - 0.182
     - -0.080 to 0.112 (13241 paths)
     - 1.009
     - 28
     - 1682, 27020 um2
     - 197.3 mm
   * - top clk
     - 449 registers, 2 SRAM pins
     - 3.470 / 3.518 / 3.631
     - 0.162
     - -0.089 to 0.090 (858 paths)
     - 2.739
     - 33
     - 215, 3014 um2
     - 18.3 mm
   * - top hclk
     - 108 registers
     - 0.582 / 0.592 / 0.610
     - 0.028
     - -0.021 to 0.019 (202 paths)
     - 0.319
     - 6
     - 34, 521 um2
     - 2.8 mm
   * - top tck
     - 82 registers
     - 1.251 / 1.302 / 1.323
     - 0.072
     - -0.064 to 0.072 (151 paths)
     - 0.347
     - 21
     - 73, 827 um2
     - 5.4 mm

The top's four partition clock pins see clk at 1.125 to 1.155 ns, without
the partitions' own tree. The partition's tree holds 689 ``sg13g2_buf_4``,
306 ``sg13g2_buf_8``, 243 ``sg13g2_inv_4``, 157 ``sg13g2_inv_8``, 128
``sg13g2_inv_2``, 43 ``sg13g2_slgcp_1`` and 116 smaller or larger cells.

Register bits:

.. list-table::
   :header-rows: 1

   * - Level
     - Bits
     - Behind a clock gate
     - Behind an enable multiplexer
     - Both
     - Neither
   * - ``sdt_head``
     - 6555
     - 1596 (24.3%)
     - 3273 (49.9%)
     - 0
     - 1686 (25.7%)
   * - ``shimla_sdt`` own
     - 639
     - 15 (2.3%)
     - 453 (70.9%)
     - 15 (2.3%)
     - 186 (29.1%)

Do the figures make sense
-------------------------

- The registers take 2.0 uW a bit on average. A quiet ``sg13g2_sdfrbpq_1``
  clocked every cycle reads 10.6 fJ a clock edge from the typical Liberty at
  its 0.048 ns clock slew, so 2.44 uW at 115 MHz, and the timer gives a spare
  flop 2.448 uW. The average is lower, so the bits behind the 43 clock gates
  must be clocked less often.
- The clock network is 38.6% of the partition's power. Its switching of
  5.70 mW at 2.3e8 transitions a second and 1.2 V needs about 34 pF, which
  197 mm of clock wire and 6567 clock pins give.
- The sign-off's own split of the same partition puts 10.76 mW in its clock
  network, close to our 10.87 mW. That is 27.5% of its 39.16 mW total,
  because its registers are counted higher (next section).
- The partition's 1596 gated bits and 3273 bits that hold through a
  multiplexer never overlap. Synthesis gated some enables and left the rest
  as multiplexers, so the latter are the recovery's first candidates.

report_clock_skew against the arrivals
--------------------------------------

In the partition, ``report_clock_skew -setup`` reads 1.009 ns while the
register arrivals spread by 0.182 ns (0.383 ns from the earliest early to the
latest late arrival, which the layout report's CLOCKS line gives). Its worst
pair is a clock gating check::

    2.217 source latency u_event_out.write_ptr[3]$_DFF_PP0_/CLK ^
   -1.364 target latency u_event_out.g_entry[22].u_gate.u_cell/CLK ^
    0.260 clock uncertainty
   -0.105 CRPR
    1.009 setup skew

The gate's clock pin sits part way down the tree, so its arrival is early by
design. The timer also adds the uncertainty and takes late launch against
early capture. At the top it reads 2.739 ns, from a register paired with a
partition's clock pin, whose arrival leaves out the partition's own tree; on
the release 1.0 top such a pair read 0.749 ns with
``-include_internal_latency``, which was not taken again here.
The path skew in the baseline counts register pairs only, with the same
(late) arrival at both ends.

Partition power: 28.2 mW here, 39.16 mW at sign-off
---------------------------------------------------

The two figures come from different timers, and nearly all of the difference
is in the scan flops' clock-pin power. This comparison was made on the
partition's layout as it is now (equal to release 1.0's) with the earlier
workload's activity, against the sign-off's release 1.0 figure; revision 3's
whole run gives 39.152 mW. We took the partition's power in four
sessions of our own, each with the same activity table, and compared it
with the sign-off's power check on the same layout. The sign-off itself was
not run.

.. list-table::
   :header-rows: 1

   * - Timer
     - Database and parasitics
     - Constraints
     - Total (mW)
     - Sequential (mW)
   * - Layout tool (``power.rpt``)
     - flow ``6_final.odb``, ``6_final.spef``
     - ``func.sdc``
     - 28.1753
     - 13.0430
   * - Layout tool
     - flow ``6_final.odb``, ``6_final.spef``
     - none
     - 28.1721
     - 13.1242
   * - Layout tool
     - sign-off's ``final.def``, its typical SPEF
     - none
     - 27.9649
     - 13.1238
   * - OpenROAD 26Q2, the sign-off's timer
     - sign-off's ``final.odb``, its typical SPEF
     - none
     - 39.1451
     - 24.2222
   * - Sign-off power check (``report.json``)
     - the same
     - its port loads
     - 39.1599
     - 24.2347

On the same inputs the two timers differ by 11.18 mW, 11.10 mW of it in the
registers. The sign-off's extraction lowers switching by 0.21 mW, and its
port loads and its way of setting the activity add 0.015 mW. The constraints move the figure by 0.003 mW.

A single ``sg13g2_sdfrbpq_1`` with its clock at 2.3e8 transitions a second
shows the cause. The typical Liberty gives its CLK pin seven ``internal_power``
groups with a ``when`` condition and one without. OpenROAD's power trace
(``sta::set_debug power 3``) counts the group whose condition holds
(``!D*RESET_B*!SCE*!Q``, 2.44 uW) and the unconditioned group (2.48 uW) as
well, 4.92 uW in all. The layout tool gives 2.44 uW. With D high and Q low,
a state that no condition covers, both give 2.48 uW. Liberty's unconditioned
group is the default for states that no condition covers, so the layout
tool's figure is the library's, and the sign-off's timer counts the clock pin
of every flop twice while its state matches a condition. The spare flop
``spare_0_flop`` reads 2.448 uW in our session and 4.938 uW in the
sign-off's ``instances.tsv``.

The baseline keeps the layout tool's figures. A recovery that removes clock
edges from flops will show a larger gain in the sign-off's total than here.

Not checked
-----------

- The enable multiplexer search is structural and stops at 8 levels, 24
  cells and 10 inputs of D. It counts a counter bit whose hold is merged into
  its increment logic (115 such ``$_DFFE_`` bits in ``u_comb_finder`` and
  others) as neither. Flops named ``$_DFF_`` that hold through set and clear
  logic (157) do count.
- The kit's Liberty files carry the date 1970-01-01, which the report gives
  as it finds it.
- The baseline's figures rest on the typical-only SRAM power models and the
  flow's extraction, and are estimates to that extent.

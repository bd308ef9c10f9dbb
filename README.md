# Shimla-SDT

Shimla-SDT finds print streaks for a four-head printbar. Each head's camera
stream (two 8-bit pixels a cycle, one 2,048-pixel line every 1,088 cycles)
enters its own copy of the hardened partition `sdt_head`, which subtracts the
job's expected density, measures where the comb marks land, follows web wander
and magnification zone by zone, resamples the residuals onto the 2,048-nozzle
grid and integrates each nozzle's ink deficit. A nozzle whose deficit crosses
its threshold raises an event. The top level `shimla_sdt` merges the four event
streams into one queue and carries the AHB-Lite register port, memory BIST for
all 17 SRAMs and the JTAG TAP. The kit is IHP SG13G2 and the core clock is
115 MHz at the slow corner.

![sdt_head routed](doc/images/sdt_head_routed.png)

The routed partition (1,862.4 x 1,145.34 um): the deficit SRAMs along the
north edge, the density SRAM (south-west) and the zone SRAM (south-east) with
their pins facing the logic band, pixel pins on the west edge and every other
pin on the east edge. The top stacks four copies in one column
(`doc/images/shimla_sdt_routed.png`).

## Status

Main holds **release 1.4**, revision 4's RTL on new layouts of both levels,
at 115 MHz and at the 135 MHz grade on one layout and one GDS
(`runs/release_1.4.rst`). It mends five RTL faults of release 1.3 (design
review, F1 to F5): a run of comb peaks made the zone tracker late and
lowered `pix_ready`; a zone table outside the supported range could stop a
head for good; BIST set done 32 cycles before it cleared busy; the core
reset reached the AHB-Lite port's state machine without an `hclk` flop;
and the core reset moved SRAM addresses and data in the instant it dropped
their enables. Each has a test or check that fails on release 1.3 and
passes here. The tracker also steps its zone cache over zones that the
marks have left behind, in every line, so missing marks before a run of
peaks, combs that start mid-line and runs of peaks past zone 63 in lines
with no accepted mark keep `pix_ready` at 1 as well; the zone bench's tests
of these fail on the earlier trackers and pass on this one.

`make signoff SIGNOFF_FLAGS=--record` ran in a clean clone at 1db0e29 with
the locked limits beside it and an empty `build/` (later commits change
documents, pending rows, pictures and records alone). It laid out both
levels and stopped at `make check-layout-head` (below); every step after it
ran by hand in the same clone, the whole runs with `--record`, two at a
time, each grade's top after its partition:

| Configuration | Verdict | Setup, slow | Hold, fast | Power |
| --- | --- | --- | --- | --- |
| `sdt_head` (115 MHz) | SIGNOFF PASS, 29 passed | +1.411 ns | +0.073 ns | 21.25 mW (guard 21.8, aim 27.4) |
| `sdt_head-g135` (135 MHz) | SIGNOFF PASS, 29 passed | +0.123 ns | +0.073 ns | 24.74 mW (aim 25.6) |
| `shimla_sdt` (115 MHz) | SIGNOFF PASS, 30 passed | +1.391 ns | +0.023 ns | 88.25 mW (guard 90.2, aim 113) |
| `shimla_sdt-g135` (135 MHz) | SIGNOFF PASS, 30 passed | +0.103 ns | +0.023 ns | 102.63 mW (aim 106) |

Flat timing (`make flat-timing-top`, from the sign-off's netlists and
extraction), every mode: +1.295 ns setup and +0.087 ns hold at 115 MHz,
+0.007 ns and +0.087 ns at 135 MHz. The top's ECO stage takes hold buffers
out of the pixel inputs in rounds (here one from each of 10 of the 72
inputs), because flat timing counts the pixel budgets from the mean clock
arrival of every register, later at slow than the top's own that its views
use.

The own checks ran in the same clone and passed, with their bad cases
failing as they must: the layout checks of the top, the floorplan checks,
the mask, SRAM-reset and raw-reset checks, the scan, four-state and BIST
simulations of the routed netlists and the BIST run with the routed delays
at both periods, and flat timing. `make check-layout-head` fails on the
partition's utilisation after the tree, 53.08% against its window of 51.5%
to 52.5% (`signoff/pending`), so `make signoff` itself stops there. The
layout reports and the hand-off set of both levels (`make reports`, `make
check-reports-bad`, `make handoff`, `make handoff-bad`) ran on these
layouts and passed.

Open on main for release 1.4:

- The partition's utilisation after the tree is 53.08%, over the window of
  51.5% to 52.5% about the outline's 52%, with the outline fixed since
  revision 3's freeze (`signoff/pending`).
- The sign-off's crossings check cannot see either reset fault (it takes a
  synchronizer whose every stage the raw reset clears as a reset chain, and
  judges no reset-domain crossing); `make check-raw-reset` and `make
  check-sram-reset` stand in (`signoff/pending`, rows whose reasons start
  with `tool:`). Tried again with the sign-off command's version 1.6d
  on a copy of the top's DEF with release 1.3's port fault put back, the
  crossings check still passed it, and its help still lists reset-domain
  crossings as not judged.
- The release bars (`make release`) were not run. At a release only the
  locked benches count, and by those the top's control draw reads 13 of 20,
  under the bar of 14.
- Release 1.2's power-plan rows stay in `signoff/pending` (the partition's
  clock-gate power and gate depth).
- Not run on these layouts: `make baseline`, and the mask comparison
  against release 1.3's GDS, which no clone here holds.

Each release stands at its tag, with its figures in that tag's
README and `runs/`:

| Release | Tag (commit) | Rebuild and sign off, in a clean clone with the locked limits beside it |
| --- | --- | --- |
| 1.0, revision 1 | `v1.0` (e32a4e7) | `git checkout v1.0 && make signoff SIGNOFF_FLAGS=--record && make release` |
| 1.1, revision 2 (metal-only ECO of the 1.0 top) | `v1.1` (6125640) | `git checkout v1.1 && make signoff SIGNOFF_FLAGS=--record && make release`; `make gds-eco` alone builds the ECO's GDS |
| 1.2, revision 3 (all layers, power and area recovered) | `v1.2` (d1e7493) | `git checkout v1.2 && make signoff SIGNOFF_FLAGS=--record && make release` |
| 1.3, revision 3 on new layouts of both levels, with the 135 MHz grade (whole runs SIGNOFF PASS; the top's release runs did not end) | `v1.3` (c2f1b86) | `git checkout v1.3 && make signoff SIGNOFF_FLAGS=--record && make release` |
| 1.4, revision 4 (five RTL faults mended) | main | this README |

Figures of release 1.4's runs above. The clock-gating and baseline-power rows
are release 1.2's `make baseline`, not run again on these layouts.

| Target | Specification | `sdt_head` | `shimla_sdt` | Run |
| --- | --- | --- | --- | --- |
| Core clock, slow corner (1.08 V, 125 C), worst setup slack | 115 MHz (8.695 ns), at least 0 | +1.411 ns | +1.391 ns | whole runs, slack |
| Core clock of the 135 MHz grade, slow corner | 135 MHz (7.407 ns), at least 0 | +0.123 ns | +0.103 ns | grade's whole runs, slack |
| Fabric clock, TCK, scan shift | 100 MHz, 20 MHz, 25 MHz | met | met | whole runs, slack |
| Uncertainty, hold at the fast corner | setup 0.26 ns, hold 50 ps | hold +0.073 ns | hold +0.023 ns | whole runs of both grades, sdc and slack |
| Flat timing, both levels, every mode, slow and fast | at least 0 | | 115 MHz +1.295 / +0.087 ns; 135 MHz +0.007 / +0.087 ns | `make flat-timing-top` |
| Modes | func, shift, capture, mbist | all four timed | all four timed | whole runs, corners |
| Scan chains | full scan, at most 400 flops | 18 chains of 369 or 370 | 76 chains, at most 370 | `make check-dft` |
| Clock gating | | 564 gates, 4,905 of 6,573 bits (release 1.2) | 61 gates, 392 of 638 own bits (release 1.2) | `make baseline` |
| Port budgets | pixels 5.65 ns, events 3.9 ns, AHB-Lite 5.0 ns | derived budgets met | derived budgets met | whole runs, sdc |
| Edges | pixels west, events and AHB-Lite east, test south | pixels west, the rest east | as specified | `make check-floorplan-top` |
| Partition outline | rectangle at 52%, fixed at RTL freeze | 1,862.4 x 1,145.34 um, 53.08% after the tree (own window 51.5% to 52.5%, missed) | | `make check-layout-head`; whole run, placement |
| Channels between partitions | at most 30 um | | 18.9 um | `make check-floorplan-top` |
| Layers | partition signals Metal1 to Metal5; top up to TopMetal1, power TopMetal2 | as specified | as specified | whole runs, routing |
| Static IR drop a level, workload power | 0.8% a level (2% at 1.25 times, shared) | 0.028% (0.033% at 135 MHz) | 0.23% (0.26% at 135 MHz) | whole runs, ir |
| Supply taps | six a rail, TopMetal2, north and south | | six a rail | `make check-floorplan-top` |
| Antenna | none | clean | clean | whole runs, antenna |
| Metal and active fill | within the deck's density windows | clean | clean | whole runs, drc |
| Decap in every row gap | every gap | 0 of 11,869 gaps without | 0 of 3,814 gaps without | `make check-layout-head`, `make check-layout-top` |
| Spare groups | about 1% of cell area, one within 150 um of every flop | 60 groups, 1.11%, farthest flop 131.8 um | 9 groups, 0.93%, farthest flop 143.2 um of 632 | same |
| DRC and LVS | clean | clean | clean | whole runs, drc and lvs |
| Line period, worst head | at most 1,088 cycles | 1,088 | 1,088 | whole runs, bench |
| Bench runs, coverage | all pass; 90% lines and branches | 15 of 15 pass, and the benches beside them; 98.3% and 97.2% (98.3% and 96.6% by the locked bench alone) | 17 of 17 pass, and the benches beside them; 99.3% and 98.9% (98.4% and 97.0% by the locked bench alone) | whole runs |
| Mutants, with the benches beside the locked ones | 85% of 30, 70% of 20 in control | 27 of 30 (90%; 26 by the locked bench alone), 17 of 20 (by the locked bench alone too) | 27 of 30 (90%, by the locked bench alone too), 15 of 20 (13 by the locked bench alone) | whole runs, mutants |
| Cells, synthesized | estimate 16,000 and 13,000 | 25,827 | 2,234 (own) | whole runs, size |
| Power, workload, typical corner, 115 MHz (aim; guard of 5% over release 1.2) | | 21.25 mW (at most 27.4; 21.8) | 88.25 mW (at most 113; 90.2) | whole runs, power and goals |
| Power, workload, typical corner, 135 MHz (aim) | | 24.74 mW (at most 25.6) | 102.63 mW (at most 106) | grade's whole runs, power and goals |
| Power by `make baseline`, typical (aim) | | 16.53 mW (release 1.2; at most 19.7) | 68.47 mW (release 1.2; at most 81.5) | `make baseline` |
| Memory BIST and TAP on the final netlists | pass | | pass at zero delay and with the routed delays, slow and fast, at 115 and 135 MHz; IDCODE 0x305D_7001 | `make check-dft`, `make check-bist-sdf` |
| SRAM inputs under the core reset | no input moves between clock edges | no register on an asynchronous clear in an SRAM input's fan-in | same | `make check-sram-reset` |
| Core reset into `hclk` logic | through a synchronizer | | `rst_n` clears `u_clk_reset` and the first stage of the port's synchronizer alone | `make check-raw-reset` |


Known weaknesses:

- The mutant draw follows the RTL's text, so each change to the tracker
  moves it. The partition's whole run catches 27 of 30 (90%) with its
  benches beside the locked one and 26 by the locked bench alone, which is
  what binds at a release, and 17 of 20 in control logic (by the locked
  bench alone too). The top catches 27 of 30 (90%, by the locked bench
  alone too) and 15 of 20 in control logic, 13 by the locked bench alone,
  under the bar of 14 that binds at a release. The lines bench's
  mark_queue test catches top mutant 101 (the mark queue count's top bit in
  head 2) and the BIST bench's refused_memory catches 110.
- With the tracker stepping in every line, no test of the partition's own
  benches queues a mark, so the mark queue's lines in the tracker are left
  uncovered there (partition coverage 98.3% of lines); at the top only the
  lines bench's mark_queue test fills the queue.
- mark_queue reaches 16 queued marks only because the cache refill waits
  behind queued zone writes, and its last broadcast meets the update bound
  with no cycle to spare; a change to either would let it pass without
  filling the queue.
- Partition survivors of this draw, not gone through: 10 (an event FIFO
  entry's gate clock), 12 (the residual window's busy in DRAINED), 28 (a
  resampler pop condition); control 93 (the tracker's refill choice), 97
  (the head's BIST history in its busy term) and 106 (ready_valid in the
  tracker's busy).
- Top survivors in control logic: 102, 108 and 109 (a functional access
  while BIST_EN is 1 or changing, which BIST's start and busy rules
  exclude; the host address holds through the read), 100 (pair_far is 0 in
  IDLE) and 90, which changes nothing under either reset pulse test. These
  rest on reading the RTL and on the runs named, not on a proof. The top's
  survivors 4, 16 and 29 of the whole draw were not gone through.
- Registers on the clocked copy of the core reset can take their data from
  registers that `rst_n` clears at once, and the AHB-Lite port's second
  stage samples its first stage's clear, so those get one cycle to resolve,
  as at a synchronizer's first stage (plan, Known limits).
- The workload's stimulus reaches an event and a missed mark on every head
  by construction, and seeds 1 to 8 each pass once. Head 1 crosses its
  threshold exactly in the last of its 12 lines, so it has no line to spare.
- The exact-cycle QUEUE_FULL checks rest on a transfer on an idle port being
  taken at a fixed point after its address phase, which the bench cannot see
  at the ports; they fail if two placed reads disagree.
- The top balances its own registers on the mean of the slow and the fast
  corner, because the partitions' trees and the top's path to its registers
  differ by about 0.13 ns between the corners. The partitions' registers
  then stand after the top's own at the fast corner, so the top's flow
  constraints keep 0.25 ns more hold on the event outputs and repair hold on
  the scan inputs, which flat timing and the shift mode need; the sign-off
  modes keep the specified budgets. The balance reads the partition's
  insertion from its view at the smallest input slew, 0.01 to 0.1 ns under
  what the real slew gives.
- The partition's clock gates sit at three depths by class, not at one, so
  the gating check has one margin for each class.
- The flow's RC values give the vias and the wire resistance of the
  sign-off's extraction; the capacitance per um stays the platform's fitted
  value, and the sign-off's scaling of capacitance at slow and fast is left
  out of the flow (`runs/flow_rc.rst`). The hand-off SPEF files keep the
  nominal capacitance and take low, nominal and high resistance from the
  kit's Magic extraction styles.
- The layout reports' power (16.5 mW a partition) is lower than the
  sign-off's 20.76 mW, because the sign-off's timer adds the scan flops'
  unconditioned clock-pin power to the conditioned one
  (`runs/power_baseline.rst`).
- The clock gates' group of the partition's power (1.10 mW) is over the
  plan's budget of 0.6 mW, and the total is under its aim.
- The BIST and TAP run with the routed delays leaves out the top's wires into
  the partitions' pins, which flat timing covers.
- The hand-off LVS netlist was not compared with the GDS outside the
  sign-off's own lvs, and the views were not read in a chip-level tool.
- The top's whole run reads its drc with the deck's extra rules, because the
  sign-off command skips them only above 10,000 cells and the top's own are
  fewer; the partition's drc ran its extra rules too and took over half an
  hour.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `sdt_pkg` holds `TAPS` and the sizes |
| `tb/` | reference model (`sdt_model_pkg`) and the self-checking testbench `shimla_sdt_tb` |
| `doc/` | the plan, the interface specification, the design review table, integration notes |
| `flow/` | constraints by level and mode, floorplan, pins, grid, scan and placement scripts, the floorplan check |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `designs/`, `signoff/` | the sign-off descriptions and configurations of both levels, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | small helpers of the Makefile, the coefficient table generator, the layer-by-layer GDS comparison and the unit-level mutant proofs |
| `tests/cases/` | bad inputs that the project's own checks must reject |

## Building

The tools are those installed on the machine; `tools/README.rst` lists them and
the step each one runs. `build/` holds every result.

| Command | What it does |
| --- | --- |
| `make sim`, `make sim-sdt_head` | the top's testbench and the partition's own bench in the simulator |
| `make sim-zone ZONE_ARGS=+test=<name>`, `make sim-bist`, `make sim-lines LINES_ARGS=+test=<name>` | the benches beside the locked ones: runs of comb peaks (`peak_run`, `peak_run_missing`, `comb_mid_line`, `dense_missing`, `late_peaks`) and zone tables outside the supported range (`off_range_left`, `off_range_reverse`, `off_range_ahead`, `off_range_drift`) on one partition; BIST status at the end of a run and refused memory writes on the top (`bist_done`, `refused_memory`); and core reset pulses, a filled mark queue and combs from mid-line on the top (`edge_cut`, `short_cut`, `mark_queue`, `late_comb`) |
| `make check-sram-reset`, `make check-raw-reset` | the synthesized netlists checked for a register that reaches an SRAM input through logic and takes an asynchronous clear, and for a register other than the synchronizers' that the raw `rst_n` clears; `-bad` shows each failing |
| `make synth-sdt_head`, `make synth-shimla_sdt` | synthesis of each level |
| `make first-synthesis` | `sdt_head` for every accepted `TAPS` |
| `make place-sdt_head`, `make place-shimla_sdt` | floorplan, scan and placement |
| `make reports-<level>`, `make check-floorplan-<level>` | placed timing, congestion, picture, and the floorplan and scan check |
| `make eq-sdt_head` | equivalence of the synthesized partition with the RTL |
| `make ci` | everything CI runs |
| `make final-sdt_head`, `make views-sdt_head`, `make gds-top` | each level to its filled GDS, and the partition's views |
| `make eco-top` | the top's ECO stage on its routed database (hold buffers out of the pixel inputs short of setup at 135 MHz, in rounds), which `make gds-top` runs before the final stage |
| `make check-layout-top`, `make check-layout-head`, `make flat-timing-top`, `make check-dft` | the layout checks (outline and utilization, decap, spares, skew and insertion), flat timing, and the scan, four-state and BIST simulations |
| `make check-bist-sdf` | the BIST and TAP bench on the final netlists with the routed delays, slow and fast |
| `make reports` | timing of every mode at slow and fast, power by group and static IR drop with a drop map, both levels, into `build/reports` |
| `make baseline` | power by clock network, registers, clock gates, logic and SRAMs, the clock trees and the register bits behind clock gates and enable multiplexers, both levels, into `build/reports/<level>/baseline.rpt` (`runs/power_baseline.rst`) |
| `make handoff` | the hand-off set of each level into `build/handoff/<level>` (see `doc/integration.rst`, Hand-off views) |
| `make unit-sizes` | every unit synthesized alone, and cells by unit and by kind as placed |
| `make signoff` | every level through the flow, the own checks, the sign-off command on each level, the reports and the hand-off views (outside CI); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make check-masks MASKS_NEW=<gds>` | the top's GDS against another layer by layer, passing only when exactly the layers of `MASKS_EXPECTED` differ; `make check-masks-bad` shows it failing |
| `make mutant-proofs` | unit-level proofs that top mutants 29, 98 and 110 change nothing where their value is used |
| `make release` | `signoff run --release` on both levels, after `make signoff` |

The test command that CI runs is `make ci` (through `.ci/run`). It runs, for
both levels, `signoff run --only lock,design,bench,mutants,coverage`, then places
`sdt_head`, proves the placed netlist equal to the RTL, runs the floorplan
check (and shows it failing on `tests/cases/floorplan_bad_sdt_head.def`), and
runs `signoff run --early` on every level.

## Sign-off

The project needs the installed `signoff` command, configured in
`signoff/sdt_head.toml` and `signoff/shimla_sdt.toml` at 115 MHz and
`signoff/sdt_head_g135.toml` and `signoff/shimla_sdt_g135.toml` at 135 MHz
(with `signoff/sdt_head.common.toml` and `signoff/shimla_sdt.common.toml`).
Each sets the core period of every mode in `CORE_PERIOD_NS`, which the
constraints require; the grade's top reads the partition's grade run. Only SIGNOFF PASS is signed off. The
limits in `signoff/*.limits.toml` are the specification's and are never
edited here.

Each level's configuration runs the benches beside the locked ones
(`sdt_head_tb` and `sdt_head_zone_tb` for the partition, `shimla_sdt_bist_tb`
and `shimla_sdt_lines_tb` for the top) with its own. `signoff/pending` lists
what is open: the partition's utilisation under the own check's name, the two reset checks
that stand in where the sign-off cannot see a fault (reasons starting with
`tool:`), and release 1.2's two power-plan rows.

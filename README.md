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
passes here. The last mend first left a reset pulse shorter than a clock
period able to put the core's two reset copies out of step; a test found
it and the reset design now covers it (`runs/release_1.4.rst`).

In a clean clone with the locked limits beside it and an empty `build/`,
the steps of `make signoff SIGNOFF_FLAGS=--record` ran on the layouts of
commit f48f483 (later commits change documents, pending rows and records
alone), the whole runs two at a time, each grade's top after its partition:

| Configuration | Verdict | Setup, slow | Hold, fast | Power |
| --- | --- | --- | --- | --- |
| `sdt_head` (115 MHz) | SIGNOFF PASS, 29 passed | +1.433 ns | +0.046 ns | 21.05 mW (guard 21.8, aim 27.4) |
| `sdt_head-g135` (135 MHz) | SIGNOFF PASS, 29 passed | +0.145 ns | +0.046 ns | 24.51 mW (aim 25.6) |
| `shimla_sdt` (115 MHz) | SIGNOFF OPEN, 29 passed, open: mutants | +1.383 ns | +0.048 ns | 87.33 mW (guard 90.2, aim 113) |
| `shimla_sdt-g135` (135 MHz) | SIGNOFF OPEN, 29 passed, open: mutants | +0.095 ns | +0.048 ns | 101.55 mW (aim 106) |

Flat timing (`make flat-timing-top`, from the sign-off's netlists and
extraction): +1.286 ns setup and +0.046 ns hold at 115 MHz in every mode;
at 135 MHz +0.046 ns hold, and −0.002 ns setup at slow in func, capture
and mbist on `pix0_data[5]` into head 0's pixel register, an input that the
top's ECO stage left alone (Open on main). The partition's utilisation
after the tree is 52.84% (`make check-layout-head`).

`make signoff` itself stops at `make check-layout-head`, whose utilisation
after the tree is 52.84% against the window of 51.5% to 52.5%
(`signoff/pending`); the remaining steps were run one by one in the same
clone and passed: the layout checks of the top and every bad case, the
mask, SRAM-reset and raw-reset checks with their bad cases, the scan,
four-state and BIST simulations of the routed netlists and the BIST run
with the routed delays at both periods. The layout reports and the hand-off set of both levels (`make reports`, `make check-reports-bad`, `make handoff`, `make handoff-bad`) ran on these layouts in that clone and passed.

Open on main for release 1.4:

- The top's mutant draw catches 13 of 20 in control logic, under the bar of
  14 (`signoff/pending`): the six survivors were gone through and none has
  a test at the ports that specified behaviour gives (Known weaknesses), so
  the top's two configurations read SIGNOFF OPEN, not PASS.
- The tracker still falls behind after three or more missing marks
  followed by a run of peaks, or under a comb from mid-line to the line's
  end: updates up to 64 cycles after their token and `pix_ready` low for up
  to 223 cycles, with exact results (plan, Known limits). Stepping the
  cache over zones left behind removes this, but it also ends the line's
  last decision before the resampler, so the locked top bench's test
  against DRAINED fails; F1 is mended for the runs of the fault's own input
  and dense random labels, not for every pixel stream.
- The partition's utilisation after the tree is 52.84%, over the window of
  51.5% to 52.5% about the outline's 52%, with the outline fixed since
  revision 3's freeze (`signoff/pending`).
- The sign-off's crossings check cannot see either reset fault (it takes a
  synchronizer whose every stage the raw reset clears as a reset chain, and
  judges no reset-domain crossing); `make check-raw-reset` and `make
  check-sram-reset` stand in (`signoff/pending`, rows whose reasons start
  with `tool:`).
- The release bars (`make release`) were not run on these layouts. At a release only the locked benches count, and by those the top's control draw reads 12 of 20.
- Flat timing at 135 MHz misses by 2 ps on `pix0_data[5]` (`signoff/pending`);
  the next endpoint has +0.002 ns. The top's own runs, with the partitions
  by their views, pass at 135 MHz.
- The top's ECO stage stays in the build: before it 36 of the 72 pixel
  inputs were under its bound of 0.10 ns of setup at 135 MHz, the worst at
  +0.002 ns in the flow's extraction (+0.105 ns after it, hold at least
  +0.086 ns).
- Release 1.2's power-plan rows stay in `signoff/pending` (the partition's
  clock-gate power and gate depth).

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
| Core clock, slow corner (1.08 V, 125 C), worst setup slack | 115 MHz (8.695 ns), at least 0 | +1.433 ns | +1.383 ns | whole runs, slack |
| Core clock of the 135 MHz grade, slow corner | 135 MHz (7.407 ns), at least 0 | +0.145 ns | +0.095 ns | grade's whole runs, slack |
| Fabric clock, TCK, scan shift | 100 MHz, 20 MHz, 25 MHz | met | met | whole runs, slack |
| Uncertainty, hold at the fast corner | setup 0.26 ns, hold 50 ps | hold +0.046 ns | hold +0.048 ns | whole runs of both grades, sdc and slack |
| Flat timing, both levels, every mode, slow and fast | at least 0 | | 115 MHz +1.286 / +0.046 ns; 135 MHz −0.002 / +0.046 ns (missed, `signoff/pending`) | `make flat-timing-top` |
| Modes | func, shift, capture, mbist | all four timed | all four timed | whole runs, corners |
| Scan chains | full scan, at most 400 flops | 18 chains of 369 or 370 | 76 chains, at most 370 | `make check-dft` |
| Clock gating | | 564 gates, 4,905 of 6,573 bits (release 1.2) | 61 gates, 392 of 638 own bits (release 1.2) | `make baseline` |
| Port budgets | pixels 5.65 ns, events 3.9 ns, AHB-Lite 5.0 ns | derived budgets met | derived budgets met | whole runs, sdc |
| Edges | pixels west, events and AHB-Lite east, test south | pixels west, the rest east | as specified | `make check-floorplan-top` |
| Partition outline | rectangle at 52%, fixed at RTL freeze | 1,862.4 x 1,145.34 um, 52.84% after the tree (own window 51.5% to 52.5%, missed) | | `make check-layout-head`; whole run, placement |
| Channels between partitions | at most 30 um | | 18.9 um | `make check-floorplan-top` |
| Layers | partition signals Metal1 to Metal5; top up to TopMetal1, power TopMetal2 | as specified | as specified | whole runs, routing |
| Static IR drop a level, workload power | 0.8% a level (2% at 1.25 times, shared) | 0.034% (0.040% at 135 MHz) | 0.20% (0.23% at 135 MHz) | whole runs, ir |
| Supply taps | six a rail, TopMetal2, north and south | | six a rail | `make check-floorplan-top` |
| Antenna | none | clean | clean | whole runs, antenna |
| Metal and active fill | within the deck's density windows | clean | clean | whole runs, drc |
| Decap in every row gap | every gap | 0 of 11,673 gaps without | 0 of 3,806 gaps without | `make check-layout-head`, `make check-layout-top` |
| Spare groups | about 1% of cell area, one within 150 um of every flop | 60 groups, 1.12%, farthest flop 132.5 um | 10 groups, 1.05%, farthest flop 141.7 um of 632 | same |
| DRC and LVS | clean | clean | clean | whole runs, drc and lvs |
| Line period, worst head | at most 1,088 cycles | 1,088 | 1,088 | whole runs, bench |
| Bench runs, coverage | all pass; 90% lines and branches | 15 of 15 pass; 99.6% and 99.3% | 17 of 17 pass; 99.3% and 98.7% | whole runs |
| Mutants, with the benches beside the locked ones | 85% of 30, 70% of 20 in control | 27 of 30 (90%; 26 by the locked bench alone), 18 of 20 | 27 of 30 (90%, by the locked bench alone too), 13 of 20 (missed, `signoff/pending`; 12 by the locked bench alone) | whole runs, mutants |
| Cells, synthesized | estimate 16,000 and 13,000 | 25,686 | 2,239 (own) | whole runs, size |
| Power, workload, typical corner, 115 MHz (aim; guard of 5% over release 1.2) | | 21.05 mW (at most 27.4; 21.8) | 87.33 mW (at most 113; 90.2) | whole runs, power and goals |
| Power, workload, typical corner, 135 MHz (aim) | | 24.51 mW (at most 25.6) | 101.55 mW (at most 106) | grade's whole runs, power and goals |
| Power by `make baseline`, typical (aim) | | 16.53 mW (release 1.2; at most 19.7) | 68.47 mW (release 1.2; at most 81.5) | `make baseline` |
| Memory BIST and TAP on the final netlists | pass | | pass at zero delay and with the routed delays, slow and fast, at 115 and 135 MHz; IDCODE 0x305D_7001 | `make check-dft`, `make check-bist-sdf` |
| SRAM inputs under the core reset | no input moves between clock edges | no register on an asynchronous clear in an SRAM input's fan-in | same | `make check-sram-reset` |
| Core reset into `hclk` logic | through a synchronizer | | `rst_n` clears `u_clk_reset` and the first stage of the port's synchronizer alone | `make check-raw-reset` |


Known weaknesses:

- The mutant draw follows the RTL's text, so revision 4 moved it. The
  partition's whole run catches 27 of 30 (90%) with its benches beside the
  locked one and 26 by the locked bench alone, which is what binds at a
  release, and 18 of 20 in control logic. The top catches 27 of 30 (90%)
  and 13 of 20 in control logic, under the bar of 14. At a release the
  benches beside the locked one do not count, so the top's control draw
  would read 12 of 20 there.
- Partition survivors, by arguments checked in simulation and not by proof:
  10 (event FIFO entry 24 written half a cycle early with the same data), 12
  (the residual window's busy adds nothing to DRAINED), 26 (one beat a cycle
  only delays the resampler); control 93 (in the tracker's refill choice)
  and control 97 (the head's BIST history in its busy term) of this draw
  were not gone through.
- Top survivors in control logic, gone through for a test at the ports
  (`signoff/pending`): 97, 100 and 108 change nothing under specified
  inputs, 102 and 109 need a functional access while BIST_EN is 1 or
  changing, which BIST's start and busy rules exclude, 101 needs 16 queued
  marks (`track_hold` stopped the queue at 10 in every stimulus tried), and
  90 changes nothing under either reset pulse test. These rest on reading
  the RTL and on the runs named, not on a proof. The top's survivors 4, 16
  and 29 of the whole draw were not gone through.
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
| `make sim-zone ZONE_ARGS=+test=<name>`, `make sim-bist` | the benches beside the locked ones: runs of comb peaks (`peak_run`) and zone tables outside the supported range (`off_range_left`, `off_range_reverse`, `off_range_ahead`, `off_range_drift`) on one partition, and BIST status at the end of a run on the top (`bist_done`) |
| `make check-sram-reset`, `make check-raw-reset` | the synthesized netlists checked for a register that reaches an SRAM input through logic and takes an asynchronous clear, and for a register other than the synchronizers' that the raw `rst_n` clears; `-bad` shows each failing |
| `make synth-sdt_head`, `make synth-shimla_sdt` | synthesis of each level |
| `make first-synthesis` | `sdt_head` for every accepted `TAPS` |
| `make place-sdt_head`, `make place-shimla_sdt` | floorplan, scan and placement |
| `make reports-<level>`, `make check-floorplan-<level>` | placed timing, congestion, picture, and the floorplan and scan check |
| `make eq-sdt_head` | equivalence of the synthesized partition with the RTL |
| `make ci` | everything CI runs |
| `make final-sdt_head`, `make views-sdt_head`, `make gds-top` | each level to its filled GDS, and the partition's views |
| `make eco-top` | the top's ECO stage on its routed database (one hold buffer out of each pixel input short of setup at 135 MHz), which `make gds-top` runs before the final stage |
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
what is open: the top's control mutants, flat timing at 135 MHz and the
partition's utilisation under the own checks' names, the two reset checks
that stand in where the sign-off cannot see a fault (reasons starting with
`tool:`), and release 1.2's two power-plan rows.

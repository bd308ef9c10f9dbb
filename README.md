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

The routed partition (1,862.4 x 1,198.26 um): the deficit SRAMs along the
north edge, the density SRAM (south-west) and the zone SRAM (south-east) with
their pins facing the logic band, pixel pins on the west edge and every other
pin on the east edge. The top stacks four copies in one column
(`doc/images/shimla_sdt_routed.png`).

## Status

Main holds **revision 3** on the release flow: the revision 2 function
(QUEUE_FULL in GLOBAL_STATUS bit 9, write 1 to clear, and the accepted
global write) is part of the RTL and the bench, CHIP_ID reads 0x5344_5403
and IDCODE 0x305D_7001 (`doc/interface.rst`, Revisions 2 and 3;
`doc/plan.rst`, Revisions). The partition is built from release 1.0's files,
but for the ID constants taken out of the shared package, and its layout
came out equal to release 1.0's: in a clone built from an empty `build/` at
commit c54ee09, the synthesized netlist was byte for byte 1.0's, and `sdt_head.def` (`1152105e...`) and `sdt_head.gds`
(`9f44e953...`) have the SHA-256 of `runs/reproducible_layouts.rst`. The
top is placed and routed again from the RTL with the 1.0 floorplan and
scripts; the one script change keeps its port buffers out of timing repair
(`runs/revision_3.rst`).

Both levels are signed off on main. In that clone, after the top was
built again from its clock tree stage at 9a2ec67 and brought to commit
de45ac4 (whose later commits change no layout input),
`make signoff SIGNOFF_FLAGS=--record` ended SIGNOFF PASS for `sdt_head`
(29 passed) and for `shimla_sdt` (30 passed), with flat
timing, scan, four-state, BIST and TAP on the final netlists and with the
routed SDF, the layout checks and the hand-off set, and renewed
`runs/signoff.csv`. `signoff/pending` is empty: no item is open at either
level. The baseline for the next release's power and area work is
`runs/power_baseline.rst` (`make baseline` in the same clone), and the bench
that will judge it is `runs/bench_baseline.rst`.

Open on main:

- The mutant counts sit at the release bars, not two above them: 26 of 30
  at both levels by the top's bench, 18 of 20 and 15 of 20 in control
  logic. No survivor has a port-visible test that the specification
  supports (Known weaknesses).
- Two outcomes that top mutants 2 and 109 change are not given by the
  interface specification.
- `make release` was not run on main.

The earlier releases stand at their tags, with their figures in that tag's
README and `runs/`:

| Release | Tag (commit) | Rebuild and sign off, in a clean clone with the locked limits beside it |
| --- | --- | --- |
| 1.0, revision 1 | `v1.0` (e32a4e7) | `git checkout v1.0 && make signoff SIGNOFF_FLAGS=--record && make release` |
| 1.1, revision 2 (metal-only ECO of the 1.0 top) | `v1.1` (6125640) | `git checkout v1.1 && make signoff SIGNOFF_FLAGS=--record && make release`; `make eco` alone builds the ECO's DEF and GDS |

RTL freeze is declared on the RTL of commit b135cd1, with the partition
outline of 1,862.4 x 1,198.26 um, which the locked limits now hold
(`doc/plan.rst`, RTL freeze); revision 3 changes the top's RTL and takes
the ID constants out of the shared package. The
hand-off views, the layout reports and the integration notes are in
`make handoff`, `make reports` and `doc/integration.rst`.

| Target | Specification | `sdt_head` | `shimla_sdt` | Run |
| --- | --- | --- | --- | --- |
| Core clock, slow corner (1.08 V, 125 C), worst setup slack | 115 MHz (8.695 ns), at least 0 | +0.858 ns | +0.979 ns | whole runs, slack |
| Fabric clock, TCK, scan shift | 100 MHz, 20 MHz, 25 MHz | met, shift +1.129 ns | met, shift +3.809 ns | whole runs, slack |
| Uncertainty, hold at the fast corner | setup 0.26 ns, hold 50 ps | hold +0.034 ns | hold +0.092 ns | whole runs, sdc and slack |
| Flat timing, both levels, every mode, slow and fast | at least 0 | | +0.854 / +0.068 ns | `make flat-timing-top` |
| Modes | func, shift, capture, mbist | all four timed | all four timed | whole runs, corners |
| Scan chains | full scan, at most 400 flops | 18 chains of 360 or 361 | 76 chains, at most 361; the top's four of 108 to 147 | `make check-dft` |
| Clock gating | | 43 gates | 3 gates | synthesized netlists |
| Port budgets | pixels 5.65 ns, events 3.9 ns, AHB-Lite 5.0 ns | derived budgets met, worst port +1.187 ns | worst port +0.985 ns (pixels) | whole runs, sdc; `make reports` |
| Edges | pixels west, events and AHB-Lite east, test south | pixels west, the rest east | as specified | `make check-floorplan-top` |
| Partition outline | rectangle at 52%, fixed at RTL freeze | 1,862.4 x 1,198.26 um, 51.94% | | `make check-layout-head`; whole run, goals |
| Channels between partitions | at most 30 um | | 18.9 um | `make check-floorplan-top` |
| Layers | partition signals Metal1 to Metal5; top up to TopMetal1, power TopMetal2 | as specified | as specified | whole runs, routing |
| Static IR drop a level, workload power | 0.8% a level (2% at 1.25 times, shared) | 0.025% | 0.351% | whole runs, ir |
| Supply taps | six a rail, TopMetal2, north and south | | six a rail | `make check-floorplan-top` |
| Antenna | none | clean | clean | whole runs, antenna |
| Metal and active fill | within the deck's density windows | clean | clean | whole runs, drc |
| Decap in every row gap | every gap | 0 of 13,563 gaps without | 0 of 3,978 gaps without | `make check-layout-head`, `make check-layout-top` |
| Spare groups | about 1% of cell area, one within 150 um of every flop | 60 groups, 1.07%, farthest flop 135.0 um | 10 groups, 1.07%, farthest flop 140.9 um of 629 | same |
| DRC and LVS | clean | clean | clean | whole runs, drc and lvs |
| Line period, worst head | at most 1,088 cycles | 1,088 | 1,088 | whole runs, bench |
| Bench runs, coverage | all pass; 90% lines and branches | pass; 99.6% and 99.5% | 12 of 12; 99.3% and 98.9% | whole runs |
| Mutants, by the top's bench alone | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 18 of 20 | 26 of 30 (86.7%), 15 of 20 | whole runs, mutants |
| Cells, synthesized | estimate 16,000 and 13,000 | 31,333 | 2,651 (own) | whole runs, size |
| Cells as placed, whole block | about 77,000 | 38,622 each | 5,635 own; 160,123 in all | `make unit-sizes` |
| Power, workload, typical corner | | 39.15 mW | 161.5 mW | whole runs, power |
| Memory BIST and TAP on the final netlists | pass | | pass at zero delay and with the routed delays, slow and fast; IDCODE 0x305D_7001 | `make check-bist-netlist`, `make check-bist-sdf` |

The figures are those of the whole runs with `--record` and the project's
own checks in `make signoff` in that clone at commit de45ac4, with
`runs/signoff.csv` as recorded there (`runs/revision_3.rst`). The top's
static drop map is `doc/images/shimla_sdt_ir.png`.

The sizes are far from the statement's estimates. The plan gives the account
unit by unit and the corrected figures (`doc/plan.rst`, Sizes against the
estimates): the partition's zone tracker, residual window and event FIFO hold
4,700 flops, the top's boundary register is in the chip's pad ring and its
BIST comparators sit beside their memories in the units. As placed, the block
holds 160,123 cells, fill and decap aside. No function was added or removed
for this.

Known weaknesses:

- The mutant counts have no margin above the release bars: 26 of 30 at both
  levels (bar 26), 18 of 20 in the partition's control logic and
  15 of 20 in the top's (bar 14). Every survivor was gone through
  for a test at the ports, and none has one that specified behaviour gives
  (`runs/bench_baseline.rst`, `runs/top_mutants.rst`). The next release
  changes the partition's units, so a moved draw can fail its bar.
- Partition survivors, by arguments checked in simulation and not by proof:
  3 (drained differs for one cycle while the host fan-out still holds the
  RUN-clear write; caught by the partition's own bench, `make sim-sdt_head`,
  which counts at a whole run but not at a release), 10 (event FIFO entry
  24 written half a cycle early with the same data), 12 (the residual
  window's busy adds nothing to DRAINED), 24 (one beat a cycle only delays
  the resampler; window occupancy, `pix_ready` and the line period unchanged),
  control 96 (the top's BIST busy covers the head's history) and control 106.
  For 106, the bench's late-peak case (bench run marks) shows that DRAINED
  rises five cycles early with the mutant, with the same counts and data:
  only a peak that no zone accepts can be left in the tracker's ready
  register, and it changes MISS_COUNT alone before any access reaches the
  head. The specification does not give the cycle of DRAINED, so the early
  rise is no failure of specified behaviour.
- Top survivors: 29, control 98 and control 110 are proved to change nothing
  where their value is used, by unit-level proofs (`make mutant-proofs`; 110
  assumes one host access at a time, as the interface specifies); 15, 23, 96
  and 100 rest on arguments. Mutants 2 and 109 change outcomes that the
  specification leaves open: a BIST start requested through the TAP while
  the core is in reset, and whether a head memory write cut by `rst_n` in its
  request cycle lands. Those two gaps in the specification remain open.
- The workload's stimulus reaches an event and a missed mark on every head
  by construction, and seeds 1 to 8 each pass once. Head 1 crosses its
  threshold exactly in the last of its 12 lines, so it has no line to spare.
- The exact-cycle QUEUE_FULL checks rest on a transfer on an idle port being
  taken at a fixed point after its address phase, which the bench cannot see
  at the ports; they fail if two placed reads disagree.
- About 5,000 of the partition's cells are enable multiplexers that synthesis
  keeps where it inferred no clock gate, which the units synthesized alone do
  not have (`doc/plan.rst`, Sizes against the estimates). The netlist is
  frozen and signed off with them; `runs/power_baseline.rst` counts the
  register bits behind each.
- The kit gives one set of extraction rules. The sign-off scales its
  capacitance for the slow and fast corners; the hand-off SPEF files keep the
  nominal capacitance and take low, nominal and high resistance from the
  kit's Magic extraction styles. The flow's own extraction counts each cut at
  the technology LEF's 2 ohm, under the kit's nominal 9 ohm.
- The layout reports' power (28.2 mW a partition) is lower
  than the sign-off's 39.15 mW, because the sign-off's timer adds the
  scan flops' unconditioned clock-pin power to the conditioned one
  (`runs/power_baseline.rst`); the table gives the sign-off's.
- The BIST and TAP run with the routed delays leaves out the top's wires into
  the partitions' pins, which flat timing covers.
- The partition's fill hands only the left-over parts of filled polygons to
  each smaller shape, and drops the polygons that a larger shape did not fit
  at all, so its Metal2 to Metal5 fill is lower than the top's method gives.
  Its density passes the whole runs' drc.
- The hand-off LVS netlist was not compared with the GDS outside the
  sign-off's own lvs, and the views were not read in a chip-level tool.
- The top's whole run reads its drc with the deck's extra rules, because the
  sign-off command skips them only above 10,000 cells and the top's own are
  5,561; its drc took 34 minutes alone on the machine, and once ended with
  signal 9 after 102 minutes while other simulations shared its memory.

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
| `make synth-sdt_head`, `make synth-shimla_sdt` | synthesis of each level |
| `make first-synthesis` | `sdt_head` for every accepted `TAPS` |
| `make place-sdt_head`, `make place-shimla_sdt` | floorplan, scan and placement |
| `make reports-<level>`, `make check-floorplan-<level>` | placed timing, congestion, picture, and the floorplan and scan check |
| `make eq-sdt_head` | equivalence of the synthesized partition with the RTL |
| `make ci` | everything CI runs |
| `make final-sdt_head`, `make views-sdt_head`, `make gds-top` | each level to its filled GDS, and the partition's views |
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
`signoff/sdt_head.toml` and `signoff/shimla_sdt.toml` (with
`signoff/shimla_sdt.common.toml`). Only SIGNOFF PASS is signed off. The
limits in `signoff/*.limits.toml` are the specification's and are never
edited here.

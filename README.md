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
(`doc/images/shimla_sdt_routed.png`); `doc/images/shimla_sdt_rev2_routed.png`
shows the revision 2 change in the top's east column.

## Status

**Release 1.0** is the design at commit 71e731e, and both levels are signed
off there: in a clean clone with the specification's locked limits beside
it, `make signoff SIGNOFF_FLAGS=--record` ended SIGNOFF PASS at both levels,
and `make release` (`signoff run --release`) then ended SIGNOFF PASS for
`sdt_head` (30 checks passed) and for `shimla_sdt` (31 passed). The commit
tagged `v1.0` adds only the records and this README. `runs/release_1.0.rst`
says what was run, what passed and what was not run. `signoff/pending` is
empty: no item is open at either level.

**Release 1.1** is revision 2: a metal-only ECO on the routed release 1.0 top
that adds QUEUE_FULL (GLOBAL_STATUS bit 9, write 1 to clear) and the revision
2 CHIP_ID (0x5344_5402) and IDCODE (0x205D_7001) (`doc/interface.rst`,
Revision 2; `doc/plan.rst`, Revision 2 ECO). The RTL and bench changes are
patches in `eco/rev2`, applied to a copy under `build/`, so `rtl/`, `tb/`
and the 1.0 layout scripts stay as released and `make` still rebuilds the
1.0 databases exactly. The ECO reconnects 14 spare cells and one idle
inverter of the 1.0 top: no cell is added, removed, moved or resized, and
only Via1 to Via4 and Metal2 to Metal5 differ from the 1.0 GDS. In the
working tree of commit 54c8b5b, `make signoff SIGNOFF_FLAGS=--record` ended
SIGNOFF PASS for `sdt_head` (29 passed), `shimla_sdt` (30 passed) and
`shimla_sdt-rev2` (31 passed), with the 1.0 layouts rebuilt to the
release's DEF and GDS. `make release`, started in the same tree at commit 45208b9 (whose sign-off
inputs equal 54c8b5b's; the commits made while it ran changed documents and
make targets only), then ended SIGNOFF PASS for `sdt_head` (30 passed),
`shimla_sdt` (31 passed) and `shimla_sdt-rev2` (32 passed, the record
within its bounds). `runs/eco_rev2.rst` is the ECO's record; `signoff/pending`
stays empty, so no item is open for revision 2 either.

RTL freeze is declared on the RTL of commit b135cd1, with the partition
outline of 1,862.4 x 1,198.26 um, which the locked limits now hold
(`doc/plan.rst`, RTL freeze). Two clean builds of one commit give the same
DEF and GDS at both levels (`runs/reproducible_layouts.rst`). The hand-off
views, the layout reports and the integration notes are in `make handoff`,
`make reports` and `doc/integration.rst`.

| Target | Specification | `sdt_head` | `shimla_sdt` | Run |
| --- | --- | --- | --- | --- |
| Core clock, slow corner (1.08 V, 125 C), worst setup slack | 115 MHz (8.695 ns), at least 0 | +0.858 ns | +0.958 ns | whole runs, slack |
| Fabric clock, TCK, scan shift | 100 MHz, 20 MHz, 25 MHz | met, shift +1.129 ns | met, shift +3.788 ns | whole runs, slack |
| Uncertainty, hold at the fast corner | setup 0.26 ns, hold 50 ps | hold +0.034 ns | hold +0.080 ns | whole runs, sdc and slack |
| Flat timing, both levels, every mode, slow and fast | at least 0 | | +0.854 / +0.068 ns | `make flat-timing-top` |
| Modes | func, shift, capture, mbist | all four timed | all four timed | whole runs, corners |
| Scan chains | full scan, at most 400 flops | 18 chains of 360 or 361 | 76 chains, at most 361 | `make check-dft` |
| Clock gating | | 43 gates | 3 gates | synthesized netlists |
| Port budgets | pixels 5.65 ns, events 3.9 ns, AHB-Lite 5.0 ns | derived budgets met, worst port +1.187 ns | worst port +0.972 ns (pixels) | whole runs, sdc; `make reports` |
| Edges | pixels west, events and AHB-Lite east, test south | pixels west, the rest east | as specified | `make check-floorplan-top` |
| Partition outline | rectangle at 52%, fixed at RTL freeze | 1,862.4 x 1,198.26 um, 51.94% | | `make check-layout-head`; whole run, goals |
| Channels between partitions | at most 30 um | | 18.9 um | `make check-floorplan-top` |
| Layers | partition signals Metal1 to Metal5; top up to TopMetal1, power TopMetal2 | as specified | as specified | whole runs, routing |
| Static IR drop a level, workload power | 0.8% a level (2% at 1.25 times, shared) | 0.025% | 0.347% | whole runs, ir |
| Supply taps | six a rail, TopMetal2, north and south | | six a rail | `make check-floorplan-top` |
| Antenna | none | clean | clean | whole runs, antenna |
| Metal and active fill | within the deck's density windows | clean | clean | whole runs, drc |
| Decap in every row gap | every gap | 0 of 13,563 gaps without | 0 of 3,974 gaps without | `make check-layout-head`, `make check-layout-top` |
| Spare groups | about 1% of cell area, one within 150 um of every flop | 60 groups, 1.07%, farthest flop 135.0 um | 11 groups, 1.17%, farthest flop 139.6 um | same |
| DRC and LVS | clean | clean | clean | whole runs, drc and lvs |
| Line period, worst head | at most 1,088 cycles | 1,088 | 1,088 | whole runs, bench |
| Bench runs, coverage | all pass; 90% lines and branches | pass; 99.0% and 98.0% | 12 of 12; 98.8% and 98.0% | whole runs |
| Mutants, by the top's bench alone | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 18 of 20 | 26 of 30 (86.7%), 15 of 20 | whole runs, mutants |
| Cells, synthesized | estimate 16,000 and 13,000 | 31,333 | 2,662 (own) | whole runs, size |
| Cells as placed, whole block | about 77,000 | 38,622 each | 5,701 own; 160,189 in all | `make unit-sizes` |
| Power, workload, typical corner | | 39.16 mW | 161.5 mW | whole runs, power |
| Memory BIST and TAP on the final netlists | pass | | pass at zero delay and with the routed delays, slow and fast | `make check-bist-netlist`, `make check-bist-sdf` |

The figures are those of the whole runs with `--record` and the project's own
checks in the release clone (commit 50fec7c, whose layouts and sign-off
inputs equal 71e731e's), with `runs/signoff.csv` as recorded there. The
top's static drop map is `doc/images/shimla_sdt_ir.png`.

Release 1.1, the ECO's own targets and the figures that it changes; every
other figure of the table above holds for it as well (same layout, same
partitions). From the whole run `shimla_sdt-rev2` and the project's checks
in `make signoff` of commit 54c8b5b (`runs/eco_rev2.rst`):

| Target | Specification | `shimla_sdt` release 1.1 | Run |
| --- | --- | --- | --- |
| Core clock, slow corner, worst setup slack | at least 0 | +0.957 ns (1.0: +0.958) | whole run, slack |
| Hold at the fast corner | at least 0 | +0.080 ns (1.0: +0.080) | whole run, slack |
| Flat timing, every mode, slow and fast | at least 0 | +0.854 / +0.068 ns (flow's extraction), +0.843 / +0.034 ns (sign-off's), each equal to 1.0's from the same extraction | `make flat-timing-eco`, `make flat-timing-top` |
| Cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 | whole run, frozen and goals |
| Nets routed again | recorded | 54 (40 with changed pins, 14 neighbours) | whole run, frozen |
| Frozen: ports, pins, pin order, outline, placement, base layers, clock tree, TopVia1 to TopMetal2 | unchanged | 0 changes each | whole run, frozen |
| Masks that differ from 1.0 | metal and via only, no base layer | Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5 | `make check-masks-eco` |
| Spare groups after the ECO | a group within 150 um of every flop, about 1% | 10 groups, 0.99%, farthest flop 143.4 um of 629 | `make check-layout-eco` |
| DRC, LVS, antenna | clean | clean | whole run, drc, lvs, antenna |
| Bench runs, coverage | all pass; 90% lines and branches | 12 of 12; 98.8% and 98.0% | whole run, bench, coverage |
| Mutants on the patched RTL | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 15 of 20 (75%) | whole run, mutants |
| Scan, four-state, capture from power-up | pass | pass; the new flop off the chains is held in reset in test mode | `make check-dft-eco` |
| Memory BIST and TAP, revision 2 IDCODE | pass | pass on the final netlist, and with the routed delays at slow and fast | `make check-dft-eco`, `make check-bist-sdf-eco` |
| Static IR drop, power | 0.8% a level | 0.347%, 161.5 mW | whole run, ir and power |

The sizes are far from the statement's estimates. The plan gives the account
unit by unit and the corrected figures (`doc/plan.rst`, Sizes against the
estimates): the partition's zone tracker, residual window and event FIFO hold
4,700 flops, the top's boundary register is in the chip's pad ring and its
BIST comparators sit beside their memories in the units. As placed, the block
holds 160,189 cells (116,977 of them logic cells, flops and clock gates),
fill and decap aside. No function was added or removed for this.

Known weaknesses:

- Partition mutants 3 (the front end's `first_beat` inverted in its busy
  term) and 24 (two beats a cycle never released) survive the top's bench.
  Mutant 3 only gives a one-cycle drained pulse just after a RUN-clear write,
  while the host fan-out still holds the request that made it, so no access,
  BIST start or status read at the top's ports can see it; the partition's own
  bench catches it on `mbist_drained` (`make sim-sdt_head`), which the
  sign-off counts as an extra bench but not at a release. For mutant 24, no
  supported pitch, wander or `pix_valid` pattern tried needs two beats a cycle
  with `TAPS` at 2: window fill, `pix_ready` and the line period stayed the
  same. Partition mutants 10 and 12 and control mutant 96 change nothing
  that the top's ports show, by reasoning rather than proof.
- Partition control mutant 106 drops the ready register's valid bit from the
  zone tracker's busy term. Analysed by reading the zone tracker and the
  traces of both benches, not by a test: in their 15,644 cycles the residual
  window and the resampler were busy whenever a mark sat in the ready
  register, so the term never decided busy. Only a last mark that lands
  after zone 63's capture window, in a line whose RUN is cleared, could show
  it: `mbist_drained` (STATUS.DRAINED) would rise two cycles early, which a
  port sees as GLOBAL_STATUS bits 3:0 changing one cycle earlier. A port can
  therefore see it, in a case that neither bench makes. The test that would
  kill it (zone 63's window ending before the line's last beat, a comb peak
  in the last beats, RUN cleared in that line, `mbist_drained` checked to
  rise once and stay) belongs to the partition's bench and waits for its
  next change, since `tb/` is locked at its 1.0 content. With 26 of 30 the partition has no
  margin: one more survivor would fail the release bar.
- At the top, mutants 2, 15, 23 and 29 and control mutants 96, 98, 100, 109
  and 110 survive. Each was traced to a change that no port shows in the
  supported use (a second TAP start inside one request window, extra idle
  SRAM reads, a value held only in bubble cycles, a count that still ends on
  the same beat, a redundant term, a gate never exercised during a BIST_EN
  change, a reset race that the specification allows either way, an address
  held until the read completes). The top's 26 of 30 also has no margin.
- About 5,000 of the partition's cells are enable multiplexers that synthesis
  keeps where it inferred no clock gate, which the units synthesized alone do
  not have (`doc/plan.rst`, Sizes against the estimates). The netlist is
  frozen and signed off with them.
- The kit gives one set of extraction rules. The sign-off scales its
  capacitance for the slow and fast corners; the hand-off SPEF files keep the
  nominal capacitance and take low, nominal and high resistance from the
  kit's Magic extraction styles. The flow's own extraction counts each cut at
  the technology LEF's 2 ohm, under the kit's nominal 9 ohm.
- The layout reports' power (28.2 mW a partition) is lower than the
  sign-off's 39.16 mW, because the sign-off's timer adds the scan flops'
  unconditioned clock-pin power to the conditioned one (`runs/power_baseline.rst`);
  the table gives the sign-off's.
- The BIST and TAP run with the routed delays leaves out the top's wires into
  the partitions' pins (at most 0.118 ns), which flat timing covers.
- The partition's fill hands only the left-over parts of filled polygons to
  each smaller shape, and drops the polygons that a larger shape did not fit
  at all, so its Metal2 to Metal5 fill is lower than the top's method gives.
  Its density passes the whole runs' drc.
- The hand-off LVS netlist was not compared with the GDS outside the
  sign-off's own lvs, and the views were not read in a chip-level tool.
- The workload run checks that every head reports an event and misses a
  mark, to show that its stimulus exercised them. That holds for the
  committed seed only: with `+seed=2` head 1 reports no event in its 12
  lines, in the reference model as well as in the RTL, and the run fails on
  that check, not on a mismatch (release 1.0 and revision 2 benches alike).
  Seeds 3 and 6 pass both benches; no other seed was tried.
- Release 1.1's bench meets two of its cases by sweeps rather than by
  construction: the read in the first cycle in which the queue holds 256
  (reads swept one `hclk` cycle at a time across the filling arrival) and
  the clear in a cycle in which the queue is full. Each sweep is likely but
  not certain to meet the exact `clk` cycle; the bench does not record
  which cycle it met.
- The ECO's configuration lists under `[frozen] layers` the layers held
  unchanged (TopVia1, TopMetal1, TopVia2, TopMetal2), since that is what the
  sign-off command checks; the layers that the ECO may touch, Metal1 to
  Metal5 and Via1 to Via4, are given in its reason.
- The ECO's GDS takes the release's Activ fill back after its metal fill is
  drawn again, because the top's fill script keeps Activ fill clear of the
  router's via cells and so moved 16 squares (`runs/eco_rev2.rst`).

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
| `eco/rev2/` | revision 2: the RTL and bench patches, the spare mapping, the ECO stage, the base-fill step and the picture script |
| `scripts/` | small helpers of the Makefile, the coefficient table generator and the layer-by-layer GDS comparison |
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
| `make handoff` | the hand-off set of each level into `build/handoff/<level>`, and revision 2's into `build/handoff/shimla_sdt_rev2` (see `doc/integration.rst`, Hand-off views and Revision 2) |
| `make unit-sizes` | every unit synthesized alone, and cells by unit and by kind as placed |
| `make signoff` | every level and the revision 2 ECO through the flow, the own checks, the sign-off command on each level and on the ECO, the reports and the hand-off views, revision 2's included (outside CI); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make eco-sources`, `make sim-eco` | the revision 2 sources (the patches of `eco/rev2` on a copy of `rtl/` and `tb/`), and one run of their bench |
| `make eco` | from a clean checkout, the 1.0 layouts, then the ECO on the routed 1.0 top to its filled GDS, and the patched RTL synthesized, which the ECO's netlist is proved against |
| `make synth-eco`, `make gds-eco` | those two steps alone, once the 1.0 layouts stand |
| `make check-layout-eco`, `make check-masks-eco`, `make check-dft-eco`, `make check-bist-sdf-eco`, `make flat-timing-eco` | the ECO's layout check with its used spares, the mask comparison with 1.0, the scan, capture, four-state and BIST checks on its final netlist, BIST with its routed delays, and its flat timing |
| `make check-eco` | `signoff run --only lock,design,bench` on the revision 2 configuration |
| `make release` | `signoff run --release` on both levels and on revision 2, after `make signoff` |

The test command that CI runs is `make ci` (through `.ci/run`). It runs, for
both levels, `signoff run --only lock,design,bench,mutants,coverage`, then places
`sdt_head`, proves the placed netlist equal to the RTL, runs the floorplan
check (and shows it failing on `tests/cases/floorplan_bad_sdt_head.def`), and
runs `signoff run --early` on every level. A lane of its own applies the
revision 2 patches and runs `signoff run --only lock,design,bench` on
`signoff/shimla_sdt_rev2.toml` (`make check-eco`).

## Sign-off

The project needs the installed `signoff` command, configured in
`signoff/sdt_head.toml` and `signoff/shimla_sdt.toml`, and for release 1.1
in `signoff/shimla_sdt_rev2.toml`, which takes the top's locked limits and
holds the ECO to the routed 1.0 database under `[frozen]`. Only SIGNOFF PASS is
signed off. The limits in `signoff/*.limits.toml` are the specification's and
are never edited here.

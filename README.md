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

Main holds **release 1.3**, a 135 MHz speed grade of both levels on one
layout and one GDS (`runs/speed_grade.rst`, and the plan's section "Speed
grade 135 MHz, release 1.3"), signed off at 115 MHz and at 135 MHz. In a
clean clone with the locked limits beside it and an empty `build/`, every
step of `make signoff SIGNOFF_FLAGS=--record` ran on the layouts of commit
2b28b9e (the partition's whole runs at bb588e1, whose partition is the
same; the whole runs two at a time, each grade's top after its partition)
and gave:

| Configuration | Verdict | Setup, slow | Hold, fast | Power |
| --- | --- | --- | --- | --- |
| `sdt_head` (115 MHz) | SIGNOFF PASS, 29 passed | +1.429 ns | +0.058 ns | 20.98 mW (guard 21.8, aim 27.4) |
| `sdt_head-g135` (135 MHz) | SIGNOFF PASS, 29 passed | +0.141 ns | +0.058 ns | 24.43 mW (aim 25.6) |
| `shimla_sdt` (115 MHz) | SIGNOFF PASS, 30 passed | +1.342 ns | +0.049 ns | 86.84 mW (guard 90.2, aim 113) |
| `shimla_sdt-g135` (135 MHz) | SIGNOFF PASS, 30 passed | +0.054 ns | +0.049 ns | 100.97 mW (aim 106) |

Flat timing (`make flat-timing-top`, from the sign-off's netlists and
extraction): +1.323 ns setup and +0.058 ns hold at 115 MHz;
at 135 MHz +0.035 ns setup at slow (pixel inputs of heads 3 and 2 that the
ECO left) and +0.058 ns hold at fast (the zone SRAM's data input inside
each partition). The top's worst hold, +0.049 ns, is on `pix0_data[3]` in
the shift and capture modes, an input that the ECO did not touch. The partition's utilisation is 51.95%
(`make check-layout-head`, window 51.5% to 52.5%). The release bars
(`signoff run --release`, as `make release` runs them) on the same layouts:
SIGNOFF PASS for `sdt_head` and `sdt_head-g135` (30 passed each); the top's
two release runs had not ended when this was written (Open on main).
Against release 1.2's top GDS (rebuilt from d1e7493 in a clone of its own,
SHA-256 beginning `037fe3e648f8473c`), `make check-masks-release` fails:
every base layer and Metal1 to TopMetal1 with their vias differ, and
TopVia2 and TopMetal2 (the top's supply grid and taps, which follow the
unchanged outline and floorplan) are equal, with the pin, text and marker
layers. The layout reports and the hand-off set of both levels (`make
reports`, `make check-reports-bad`, `make handoff`, `make handoff-bad`)
ran on these layouts in that clone and passed; the hand-off holds both
grades' mode constraints.

The grade was closed at its causes: the deficit and density SRAMs take
their clock 0.35 to 0.41 ns before the registers on their outputs (useful
skew in the partition's tree), those registers and the pixel registers sit
beside their pins, the top balances its tree on the registers' insertion
in the partition's view, hold at the top is repaired with buffers, the
partition's layout keeps 0.15 ns of margin on its pixel paths, and a
scripted ECO stage on the routed top takes one hold buffer out of each of
31 pixel inputs that were short of setup with hold to spare.

Open on main for release 1.3:

- `make check-masks-release` fails as above: release 1.3 is a new mask set
  on every layer but TopVia2 and TopMetal2, which equal release 1.2's. The
  plan calls the release all-layer; those two masks could be reused.
- The 135 MHz grade's margin is small at the pixel port: +0.054 ns at the
  top and +0.035 ns flat at slow. The flow's extraction reads these paths
  about 5 ps better in setup than the sign-off's, and flat timing read
  from the flow's results (+0.065 ns) is 0.03 ns more than from the
  sign-off's.
- `make flat-timing-top` takes the sign-off's netlists and parasitics
  whenever a whole run of each level stands in `build/signoff`, even one
  of an older layout; a stopped run of the g4 top was read that way once
  (`runs/speed_grade.rst`). Remove stale runs before it.
- The top's release runs (`shimla_sdt`, `shimla_sdt-g135`) had not ended
  when this README was written; their whole runs with the same checks
  ended SIGNOFF PASS. No tag for 1.3 until they have.
- Release 1.2's power-plan rows stay in `signoff/pending` (the partition's
  clock-gate power and gate depth).

The rest of this section describes release 1.2.

**Release 1.2** is revision 3 on every layer with the power and
area recovered (`doc/plan.rst`, Release 1.2): clock gating at its cause in
the flow's constraints (`runs/clock_gating.rst`), the residual window's
ring store (`runs/window_ring.rst`), a designed clock tree in the partition
(`runs/clock_tree.rst`) and at the top (`runs/top_clock.rst`), the
partition outline derived again at 52% (`runs/outline_1.2.rst`), the flow's
RC values taken from the sign-off's extraction (`runs/flow_rc.rst`) and one
fill method for both levels (`runs/fill.rst`). Revision 3's RTL freeze is
declared on the RTL of commit 39c11a9 with the partition at 1,862.4 x
1,145.34 um (2,133,081 um2) and the top at 2,192.64 x 4,774.14 um
(`doc/plan.rst`, RTL freeze). The bench is that of revision 3, unchanged.

Both levels are signed off. In a clean clone with the locked limits beside
it and an empty `build/`, `make signoff SIGNOFF_FLAGS=--record` at commit
cda4aaa ended SIGNOFF PASS for `sdt_head` (29 passed). Two later commits
changed the top's flow constraints alone (hold on the event outputs and the
scan inputs, 9d4e045 and daf172f), so the same clone rebuilt the top at
daf172f and ran again every step of `make signoff` that reads it: the
layout checks, flat timing, and the scan, four-state, BIST and TAP runs on
the routed netlists passed, and the top's whole run with `--record`, on
main at b44b8f2 (whose later commits change documents, pictures and records
alone), ended SIGNOFF PASS for `shimla_sdt` (30 passed)
(`runs/release_1.2.rst`). Every figure below comes from those runs, or
from the own check named beside it. `signoff/pending` holds no sign-off check; its two rows, under the project's own name `plan`, are the two items of the power plan that miss (Open on main). The layout
reports and the hand-off set of both levels (`make reports`, `make
check-reports-bad`, `make handoff`, `make handoff-bad`) ran on these
layouts in that clone and passed. `signoff run --release` on the same
layouts, as `make release` runs it, ended SIGNOFF PASS for `sdt_head` (30
passed) and for `shimla_sdt` (31 passed), both before and after the two
`plan` rows went into `signoff/pending` (commit a38cf69).

`runs/power_recovery.rst` sets the new layouts against revision 3's
baseline group by group, with the trees, the register bits behind gates and
multiplexers, the cells and area by level, the outline and the mask
comparison against release 1.1.

Open on main:

- The mutant counts have little margin above the release bars, and two
  outcomes that revision 3's top mutants 2 and 109 changed are not given by
  the interface specification (Known weaknesses).
- The partition's clock gates sit at three depths by class rather than at
  one fixed depth, and its gates' power group (1.10 mW) is over the plan's
  0.6 mW budget; every power aim and every other aim of the tree is met
  (`runs/power_recovery.rst`).

Each release stands at its tag, with its figures in that tag's
README and `runs/`:

| Release | Tag (commit) | Rebuild and sign off, in a clean clone with the locked limits beside it |
| --- | --- | --- |
| 1.0, revision 1 | `v1.0` (e32a4e7) | `git checkout v1.0 && make signoff SIGNOFF_FLAGS=--record && make release` |
| 1.1, revision 2 (metal-only ECO of the 1.0 top) | `v1.1` (6125640) | `git checkout v1.1 && make signoff SIGNOFF_FLAGS=--record && make release`; `make gds-eco` alone builds the ECO's GDS |
| 1.2, revision 3 (all layers, power and area recovered) | `v1.2` (d1e7493) | `git checkout v1.2 && make signoff SIGNOFF_FLAGS=--record && make release` |
| 1.3, revision 3 on new layouts of both levels, with the 135 MHz grade | `v1.3` | `git checkout v1.3 && make signoff SIGNOFF_FLAGS=--record && make release` |

Figures of release 1.3's runs above. The clock-gating and baseline-power rows
are release 1.2's `make baseline` on the same RTL, not run again on these
layouts; the bench, coverage and mutant rows read the same in release 1.3's
whole runs.

| Target | Specification | `sdt_head` | `shimla_sdt` | Run |
| --- | --- | --- | --- | --- |
| Core clock, slow corner (1.08 V, 125 C), worst setup slack | 115 MHz (8.695 ns), at least 0 | +1.429 ns | +1.342 ns | whole runs, slack |
| Core clock of the 135 MHz grade, slow corner | 135 MHz (7.407 ns), at least 0 | +0.141 ns | +0.054 ns | grade's whole runs, slack |
| Fabric clock, TCK, scan shift | 100 MHz, 20 MHz, 25 MHz | met, shift +2.047 ns | met, shift +3.089 ns | whole runs, slack |
| Uncertainty, hold at the fast corner | setup 0.26 ns, hold 50 ps | hold +0.058 ns | hold +0.049 ns | whole runs of both grades, sdc and slack |
| Flat timing, both levels, every mode, slow and fast | at least 0 | | 115 MHz +1.323 / +0.058 ns; 135 MHz +0.035 / +0.058 ns | `make flat-timing-top` |
| Modes | func, shift, capture, mbist | all four timed | all four timed | whole runs, corners |
| Scan chains | full scan, at most 400 flops | 18 chains of 361 or 362 | 76 chains, at most 362 | `make check-dft` |
| Clock gating | | 564 gates, 4,905 of 6,573 bits | 61 gates, 392 of 638 own bits | `make baseline` |
| Port budgets | pixels 5.65 ns, events 3.9 ns, AHB-Lite 5.0 ns | derived budgets met | derived budgets met | whole runs, sdc; `make reports` |
| Edges | pixels west, events and AHB-Lite east, test south | pixels west, the rest east | as specified | `make check-floorplan-top` |
| Partition outline | rectangle at 52%, fixed at RTL freeze | 1,862.4 x 1,145.34 um, 51.95% | | `make check-layout-head`; whole run, utilisation |
| Channels between partitions | at most 30 um | | 18.9 um | `make check-floorplan-top` |
| Layers | partition signals Metal1 to Metal5; top up to TopMetal1, power TopMetal2 | as specified | as specified | whole runs, routing |
| Static IR drop a level, workload power | 0.8% a level (2% at 1.25 times, shared) | 0.020% (0.023% at 135 MHz) | 0.17% (0.19% at 135 MHz) | whole runs, ir |
| Supply taps | six a rail, TopMetal2, north and south | | six a rail | `make check-floorplan-top` |
| Antenna | none | clean | clean | whole runs, antenna |
| Metal and active fill | within the deck's density windows | clean | clean | whole runs, drc |
| Decap in every row gap | every gap | 0 of 11,388 gaps without | 0 of 3,758 gaps without | `make check-layout-head`, `make check-layout-top` |
| Spare groups | about 1% of cell area, one within 150 um of every flop | 60 groups, 1.15%, farthest flop 132.1 um | 9 groups, 0.94%, farthest flop 139.9 um of 629 | same |
| DRC and LVS | clean | clean | clean | whole runs, drc and lvs |
| Line period, worst head | at most 1,088 cycles | 1,088 | 1,088 | whole runs, bench |
| Bench runs, coverage | all pass; 90% lines and branches | pass; 99.6% and 99.5% | 17 of 17 pass; coverage pass | whole runs |
| Mutants, by the top's bench alone | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 18 of 20 | 27 of 30 (90%), 15 of 20 | whole runs, mutants |
| Cells, synthesized | estimate 16,000 and 13,000 | 24,953 | 2,242 (own) | whole runs, size |
| Power, workload, typical corner, 115 MHz (aim; guard of 5% over release 1.2) | | 20.98 mW (at most 27.4; 21.8) | 86.84 mW (at most 113; 90.2) | whole runs, power and goals |
| Power, workload, typical corner, 135 MHz (aim) | | 24.43 mW (at most 25.6) | 100.97 mW (at most 106) | grade's whole runs, power and goals |
| Power by `make baseline`, typical (aim) | | 16.53 mW (at most 19.7) | 68.47 mW (at most 81.5) | `make baseline` |
| Memory BIST and TAP on the final netlists | pass | | pass at zero delay and with the routed delays, slow and fast, at 115 and 135 MHz; IDCODE 0x305D_7001 | `make check-bist-netlist`, `make check-bist-sdf` |


Known weaknesses:

- The mutant counts have little margin above the release bars (bar 26 of 30
  and 14 of 20 in control logic): the partition's whole run reads 26 of 30 (86.7%) by the top's bench alone and 18 of 20 in control logic (27 of 30 with its own bench as well); the top's whole run reads 27 of 30 (90%) and 15 of 20 (75%) in control logic. The draw follows the RTL's text,
  so the ring window moved it: mutant 24 of revision 3 (one beat a cycle
  from the resampler) is drawn as 26 now and still survives, since the
  window's new assertion checks that the view moves by the beats popped and
  cannot see a resampler that never pops two. The partition's survivors 26
  and 105 are revision 3's 24 and 106 under new numbers. Revision 3's
  survivors were gone through for a test at the ports, and none had one
  that specified behaviour gives (`runs/bench_baseline.rst`,
  `runs/top_mutants.rst`); the top's survivors of this draw were not gone
  through again (`runs/window_ring.rst` lists the guard run's).
- Partition survivors, by arguments checked in simulation and not by proof:
  10 (event FIFO entry 24 written half a cycle early with the same data), 12
  (the residual window's busy adds nothing to DRAINED), 26 (one beat a cycle
  only delays the resampler; window occupancy, `pix_ready` and the line
  period unchanged), control 96 (the top's BIST busy covers the head's
  history) and control 105 (the zone tracker's ready register left out of
  its busy term; DRAINED rises five cycles early with the same counts and
  data, and the specification does not give DRAINED's cycle).
- Top survivors of this draw: 3, 15, 24 and control 97, 100, 102, 109 and 110, which were not gone through again. Revision 3's survivors 29, 98 and 110 were proved to change nothing where their value is used (`make mutant-proofs`), under that draw's numbering. Mutants 2 and 109 of revision 3's draw changed
  outcomes that the specification leaves open (a BIST start requested
  through the TAP while the core is in reset, and whether a head memory write
  cut by `rst_n` in its request cycle lands); those two gaps remain open.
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

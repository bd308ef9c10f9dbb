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

![sdt_head placed](doc/images/sdt_head_placed.png)

The partition as placed by the trial flow (1,800 x 1,198 um): the deficit SRAMs
along the north edge, the density SRAM (south-west) and the zone SRAM
(south-east) with their pins facing the logic band, pixel pins on the west
edge and every other pin on the east edge.

## Status

The design is **not signed off**. Both levels are routed to a filled GDS, the
partition with its LEF and its Liberty view of each corner, and the first
whole sign-off run has been made on each level. RTL freeze is not declared
yet: the partition's outline is still to be set at 52% after the tree (it is
53.4% now). `signoff/pending` lists every open item with its figure.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Line period, worst head, workload | at most 1,088 cycles | 1,088 | bench run workload (`FIGURE line_cycles`) |
| Bench runs | all pass | 12 of 12 pass, 24 s | `signoff run --only design,bench`, both levels |
| Line and branch coverage | 90% | top 98.8% and 98.0%, partition 99.0% and 98.1% | `signoff run --only coverage` |
| `TAPS` | 2 to 6, nearest 16,000 cells | 2 | first synthesis, `runs/first_synthesis.rst` |
| `sdt_head` logic cells (first synthesis, `TAPS` 2) | planned 16,000, ceiling 32,000 | 27,951 | first synthesis |
| `shimla_sdt` own logic cells | planned 13,000, ceiling 26,000 | 2,426 | `make synth-shimla_sdt` |
| `sdt_head` placed, slow corner, WNS / TNS | WNS no worse than -0.43 ns | 0.00 / 0.00 ns | `make reports-sdt_head` (commit 69b8cef) |
| `shimla_sdt` placed, slow corner, WNS / TNS | | -0.61 / -1.03 ns | `make reports-shimla_sdt` (commit 69b8cef) |
| `sdt_head` routed, setup / hold slack, every mode and corner | at least 0 | +0.99 / +0.043 ns | whole sign-off run of `sdt_head` |
| `shimla_sdt` routed, setup / hold slack | at least 0 | +0.896 / +0.086 ns | whole sign-off run of `shimla_sdt` |
| Flat timing, both levels, worst setup / hold | at least 0 | +0.907 / +0.089 ns | `make flat-timing-top` |
| `sdt_head` utilization after the tree with spares | 52% | 53.4% | `runs/head_route.rst` |
| Scan chains | at most 400 flops | 18 chains of 360 or 361 in the partition; 76 at the top | `make check-dft` on the routed netlists |
| Mutants caught, `sdt_head` | 26 of 30, 14 of 20 in control | 25 of 30, 18 of 20 | `signoff run --only mutants` |
| Mutants caught, `shimla_sdt` | 26 of 30, 14 of 20 in control | 26 of 30, 14 of 20 | `signoff run --only mutants` |
| DRC | clean | partition: Metal2, Metal3 and TopMetal2 density short | whole sign-off run of `sdt_head` |
| Antenna, top | clean | 1 net at ratio 697 | whole sign-off run of `shimla_sdt` |

Figures are from commit 2037989 and the sign-off configuration of the commit
that carries this table. The whole run of `sdt_head` passed every check but
drc (density), mutants and record. The whole run of `shimla_sdt` had not
finished drc, ir and routing when the table was written; antenna and lvs
(the partition is not yet signed off at its own level) are open.
Records of each run are in `runs/`.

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
| `scripts/` | small helpers of the Makefile, and the coefficient table generator |
| `tests/cases/` | bad inputs that the project's own checks must reject |

## Building

The tools are those installed on the machine; `tools/README.rst` lists them and
the step each one runs. `build/` holds every result.

| Command | What it does |
| --- | --- |
| `make sim` | the testbench in the simulator |
| `make synth-sdt_head`, `make synth-shimla_sdt` | synthesis of each level |
| `make first-synthesis` | `sdt_head` for every accepted `TAPS` |
| `make place-sdt_head`, `make place-shimla_sdt` | floorplan, scan and placement |
| `make reports-<level>`, `make check-floorplan-<level>` | placed timing, congestion, picture, and the floorplan and scan check |
| `make eq-sdt_head` | equivalence of the synthesized partition with the RTL |
| `make ci` | everything CI runs |
| `make final-sdt_head`, `make views-sdt_head`, `make gds-top` | each level to its filled GDS, and the partition's views |
| `make check-layout-top`, `make flat-timing-top`, `make check-dft` | the layout checks, flat timing, and the scan, four-state and BIST simulations |
| `make signoff` | every level through the flow, the own checks and the sign-off command (outside CI) |

The test command that CI runs is `make ci` (through `.ci/run`). It runs, for
both levels, `signoff run --only lock,design,bench,mutants`, then places
`sdt_head`, proves the placed netlist equal to the RTL, runs the floorplan
check (and shows it failing on `tests/cases/floorplan_bad_sdt_head.def`), and
runs `signoff run --early` on every level.

## Sign-off

The project needs the installed `signoff` command, configured in
`signoff/sdt_head.toml` and `signoff/shimla_sdt.toml`. Only SIGNOFF PASS is
signed off. The limits in `signoff/*.limits.toml` are the specification's and
are never edited here.

run,date,commit,stage,WNS,TNS,hold,overflow,DRC count,area,note
first-synthesis-taps2,2026-12-22,57ebf4b+rtl 1841d12f1331,synthesis,-0.691,-13.85,,,,957628,27951 logic cells and 6091 flops; layout estimate meets 8.695 ns by 0.20 ns; chosen TAPS
first-synthesis-taps3,2026-12-22,57ebf4b+rtl 1841d12f1331,synthesis,-0.951,-26.74,,,,973846,29561 logic cells and 6162 flops; layout estimate meets 8.695 ns by 0.16 ns
first-synthesis-taps4,2026-12-22,57ebf4b+rtl 1841d12f1331,synthesis,-0.795,-14.73,,,,989035,30610 logic cells and 6234 flops; layout estimate meets 8.695 ns by 0.26 ns
first-synthesis-taps5,2026-12-22,57ebf4b+rtl 1841d12f1331,synthesis,-0.815,-24.63,,,,1001941,31808 logic cells and 6306 flops; layout estimate meets 8.695 ns by 0.21 ns
first-synthesis-taps6,2026-12-22,57ebf4b+rtl 1841d12f1331,synthesis,-0.982,-13.71,,,,1014612,32901 logic cells and 6378 flops; layout estimate meets 8.695 ns by 0.26 ns
synth-sdt_head,2026-12-22,bb9902f+working tree,synthesis,-0.436,-16.16,,,,978054,TAPS 2 in the package; 28951 logic cells; 6423 flops are more than 16 chains of 400 hold
place-sdt_head-16-chains,2026-12-22,f809669,floorplan,,,,,,,scan stitching stopped: 6455 flops on clk do not fit 16 chains of 400
place-sdt_head,2026-12-22,b135cd1,placement,0.00,0.00,-0.44,0,,1104000,18 chains of 360 or 361; worst setup slack +0.47 ns; hold before the tree; 51.8% utilization as placed
place-shimla_sdt,2026-12-22,b135cd1,placement,-0.56,-0.72,-0.60,0,,,test_mode into u_head0 and u_head1 timed as a 4.5 ns budget
place-sdt_head,2026-12-22,69b8cef,placement,0.00,0.00,-0.24,0,,1104000,test_mode bound to the shift period in the flow; worst setup slack +0.77 ns
place-shimla_sdt,2026-12-22,69b8cef,placement,-0.61,-1.03,-0.61,0,,,raw rst_n into u_head0 u_head1 u_head3 through the partition's scan reset bypass
route-shimla_sdt,2026-12-22,2037989,GDS,0.896,0.00,0.086,0,0,8780324,partitions merged; bsr_tdo buffered; sign-off timing groups pass on the routed top (views of sdt_head); flat timing worst setup +0.907 and hold +0.089 ns
route-sdt_head,2026-12-22,2037989,GDS,0.992,0.00,0.043,0,,1137893,scan ports buffered; sign-off slack and electrical pass at all corners and modes; Metal2-5 and TopMetal2 fill in tiles; the whole sign-off run read an earlier fill pass and failed drc on Metal2, Metal3 and TopMetal2 density
route-sdt_head-3829,2026-12-22,6c9221b+working tree,GDS,0.851,0.00,0.044,0,0,1146350,"core of 3,829 sites; fill on each polygon's own grid; whole sign-off run passes drc, lvs, ir, antenna and every timing group, mutants 25 of 30"
route-sdt_head,2026-12-22,35ede28,GDS,0.858,0.00,0.034,0,0,1145826,"core of 3,860 sites, 51.9% after the tree; a diode beside each of 99 input pins; whole sign-off run SIGNOFF PASS with 26 of 30 mutants"
route-shimla_sdt,2026-12-22,69d041e,GDS,0.960,0.00,0.094,0,34,9081531,"partitions of the frozen outline; router antenna check clean; whole sign-off run fails drc on fill spacing (MFil.b) and bus slits (Slt.c) only"
route-shimla_sdt,2026-12-22,7b54c5f,GDS,0.990,0.00,0.083,0,0,9079588,"buses at most 28 um wide; fill footprints with half spacing; whole sign-off run SIGNOFF PASS; flat timing +0.843 / +0.034 ns"
route-shimla_sdt,2026-12-23,e2e5776,GDS,0.958,0.00,0.080,0,0,9079482,"11 lighter spare groups at 1.17% of the cell area; partition balance stops once ahead of the mean; sign-off logic, layout, decks and timing groups pass"
signoff-record,2026-12-23,50fec7c,sign-off,0.858,0.00,0.034,0,0,1145826,"clean clone with the lock beside it, make signoff SIGNOFF_FLAGS=--record, 71 min; sdt_head SIGNOFF PASS; partition figures"
signoff-record,2026-12-23,50fec7c,sign-off,0.958,0.00,0.080,0,0,9079482,"same clone; shimla_sdt SIGNOFF PASS, 161.5 mW, IR 0.347%, mutants 26 of 30 and 15 of 20"
release,2026-12-23,71e731e,sign-off,0.858,0.00,0.034,0,0,1145826,"signoff run --release on sdt_head in the same clone: SIGNOFF PASS, record within 2%"
release,2026-12-23,71e731e,sign-off,0.958,0.00,0.080,0,0,9079482,"signoff run --release on shimla_sdt in the same clone: SIGNOFF PASS, 31 passed, record within 2%"
eco-rev2,2026-12-23,54c8b5b,sign-off,0.957,0.00,0.080,0,0,9079482,"make signoff in the working tree: shimla_sdt-rev2 SIGNOFF PASS (31 passed), 0 cells added/removed/moved/resized, 54 nets rerouted, masks Via1-Via4 and Metal2-Metal5; sdt_head and shimla_sdt PASS with the 1.0 DEF and GDS rebuilt"
release,2026-12-23,45208b9,sign-off,0.957,0.00,0.080,0,0,9079482,"make release in the working tree: sdt_head 30 passed, shimla_sdt 31 passed, shimla_sdt-rev2 32 passed, all SIGNOFF PASS"
route-shimla_sdt,2026-12-23,c54ee09,GDS,0.979,0.00,0.089,0,,,"revision 3 top laid out again from the RTL in a clean clone; whole run fails port_buffers on bsr_tdo (timing repair removed its buffer) and drc ends with signal 9 beside other runs; partition DEF and GDS equal to release 1.0"
route-shimla_sdt,2026-12-23,9a2ec67,GDS,0.979,0.00,0.092,0,0,,"port buffers dont_touch; make gds-top from the clock tree stage, bsr_tdo buffered"
signoff-record,2026-12-23,de45ac4,sign-off,0.858,0.00,0.034,0,0,,"same clone, make signoff SIGNOFF_FLAGS=--record, 67 min; sdt_head SIGNOFF PASS, 29 passed, 39.15 mW, mutants 26 of 30 and 18 of 20 by the top's bench"
signoff-record,2026-12-23,de45ac4,sign-off,0.979,0.00,0.092,0,0,,"same run; shimla_sdt SIGNOFF PASS, 30 passed, 161.5 mW, IR 0.351%, mutants 26 of 30 and 15 of 20; flat timing +0.854 / +0.068 ns"
cts-sdt_head-stock,2026-12-23,72a6d7c,clock tree,0.906,0.00,0.100,,,1104683,"stock tree on the gated netlist: 2248 buffers and inverters, 23 levels, insertion 2.073 to 2.176 ns at slow, spread 0.103 ns"
cts-sdt_head-designed,2026-12-23,3db48fb,clock tree,0.858,0.00,0.100,,,1092816,"designed tree (runs/clock_tree.rst): 926 buffers, 8 levels, insertion 1.434 to 1.742 ns at slow, spread 0.309 ns over the 0.18 aim, clock-pin slew 138 ps at typical"
cts-sdt_head-balanced,2026-12-23,842383a,clock tree,0.930,0.00,0.100,,,1093190,"designed tree balanced by sizing (runs/clock_tree.rst): 938 buffers and inverters, 8 levels, insertion 1.415 to 1.552 ns at slow, spread 0.137 ns, clock-pin slew 139 ps at typical"
route-sdt_head-designed-tree,2026-12-23,842383a,GDS,0.958,0.00,0.055,,,,"signoff --only clocks,slack,electrical PASS; clock skew 0.192 ns and port skew 0.106 ns at slow, clock-pin slew 129.6 ps at typical; rest of sign-off not run"
route-sdt_head-rc,2026-12-23,fec4da6,final database,1.009,0.00,0.047,,0,1110760,"RC values of flow/sdt_head/rc.tcl, same netlist; sign-off --only slack; the flow read 1.019 ns, 0.990 with the platform's values"
fill-sdt_head,2026-12-23,55cec64,GDS fill,,,,,0,,"main's routed partition refilled; kit's density deck passes, Metal5 53.28%; 61.30% and M5.k without the ceiling; 11.5 min"
trial-L1,2026-12-23,72a6d7c,GDS,0.99,0.00,,,0,678529,"gated netlist at the revision 3 outline, stock tree (2248 buffers and inverters, 23 levels); sign-off --only power 22.87 mW; make baseline 18.39 mW, 4899 bits behind gates (runs/clock_gating.rst)"
trial-T1,2026-12-23,72a6d7c,GDS,0.24,0.00,,,,,"top on trial L1's partition, stock trees, 61 gates for 392 bits; sign-off --only power 3.28 mW own; make baseline 76.34 mW for the chip"
trial-L3,2026-12-23,25b7dee,GDS,0.86,0.00,,,0,662109,"ring window, designed tree and new RC values at the 315-row core: 49.57% after the tree, the outline's sizing run (runs/outline_1.2.rst)"
outline-o300,2026-12-23,25b7dee,GDS,0.79,0.00,,30,0,663704,"300-row core: 52.13%, global-route overflow on 30 edges, tightest gcell 97%"
outline-o301,2026-12-23,25b7dee,GDS,1.05,0.00,,12,0,659137,"301-row core: 51.74%, global-route overflow on 12 edges, tightest gcell 95%; frozen"
route-shimla_sdt,2026-12-24,2b7f07a,GDS,0.92,0.00,,,2560,,"column sized by the partition's core rows, not its die: u_head3 30 um into the south margin, 2560 router violations on TopVia2 and TopMetal1; one antenna-repair gap without decap"
trial-sdt_head-r4a,2026-12-25,working tree of 33682b6,GDS,-0.09,-0.27,,,,,"first partition on revision 4's RTL at 7.407 ns: pix_valid to u_pixel_in.ready_q, the clocked reset an AND on its data path (runs/release_1.4.rst)"
trial-sdt_head-r4b,2026-12-25,33682b6,GDS,0.02,0.00,,,,,"ready_q cleared by both resets; sign-off --only slack,electrical at 135 MHz +0.057 / +0.053 ns"
trial-shimla_sdt-r4b,2026-12-25,33682b6,GDS,0.05,0.00,,,,,"top on that partition; sign-off --only slack at 135 MHz +0.058 / +0.070 ns; ECO stage took a hold buffer out of 64 pixel inputs"
signoff-record,2026-12-25,fa2cef4,sign-off,0.057,0.00,0.053,,0,679525,"first release 1.4 build, clean clone; sdt_head and sdt_head-g135 SIGNOFF PASS (29 passed); the tops passed every group through lvs but control mutants and were not completed (runs/release_1.4.rst)"
signoff-record,2026-12-25,f48f483,sign-off,0.145,0.00,0.046,,0,682500,"second release 1.4 build (short reset pulse mended), clean clone; sdt_head and sdt_head-g135 SIGNOFF PASS (29 passed), 21.05 and 24.51 mW; utilisation 52.84%"
signoff-record,2026-12-25,f48f483,sign-off,1.383,0.00,0.048,,0,,"same build; shimla_sdt SIGNOFF OPEN (29 passed, open: control mutants 13 of 20), 87.33 mW, IR 0.20%; flat timing 115 MHz +1.286 / +0.046 ns, 135 MHz -0.002 / +0.046 ns"
eco-shimla_sdt-bounds,2026-12-25,afeb077,GDS,0.044,0.00,0.069,,,,"second build's top with the ECO at 0.13 / 0.115 ns: 45 pixel inputs; flat timing from the flow's extraction at 135 MHz"
trial-sdt_head-step,2026-12-25,9dde787,GDS,-0.0003,-0.0003,0.057,,,,"stepping tracker, clean clone; sign-off --only slack at 135 MHz misses on pix_valid to u_pixel_in.main_valid through a gate 260 um away"
trial-sdt_head-gates,2026-12-25,ebde51b,GDS,0.096,0.00,0.051,,,,"data gates of the anchored pixel registers beside them (19 of 37); sign-off --only slack at 135 MHz"
signoff-record,2026-12-25,41c0bc1,sign-off,0.096,0.00,0.051,,0,686515,"third build, clean clone; sdt_head and sdt_head-g135 SIGNOFF PASS (29 passed), 21.23 and 24.71 mW, mutants 27 of 30 and 17 of 20; utilisation 53.04%"
flat-shimla_sdt,2026-12-25,41c0bc1,flat timing,-0.091,-0.343,0.051,,,,"third build's top (ECO took one buffer from 70 inputs): 14 pixel inputs under 0 at 135 MHz, flat hold 0.24 ns or more on each"
signoff-record,2026-12-25,6c3ce11,sign-off,1.410,0.00,0.044,,0,82221,"fourth build (third build's folder, top again from its floorplan, ECO in rounds: 95 buffers from 72 inputs); shimla_sdt SIGNOFF PASS (30 passed), 88.11 mW, IR 0.19%, mutants 27 of 30 and 15 of 20"
signoff-record,2026-12-25,6c3ce11,sign-off,0.122,0.00,0.044,,0,82221,"same build; shimla_sdt-g135 SIGNOFF PASS (30 passed), 102.47 mW, IR 0.22%; flat timing 115 MHz +1.305 / +0.051 ns, 135 MHz +0.017 / +0.051 ns"
late-peaks,2026-12-25,1db0e29,simulation,,,,,,,"sdt_head_zone_tb +test=late_peaks: BENCH FAIL on 9dde787 (420 and 224 cycles of pix_ready low at seeds 1 and 2), pass on 1db0e29 at seeds 1 to 4 (TAPS 2 and 6)"
signoff-record,2026-12-25,1db0e29,sign-off,0.123,0.00,0.073,,0,687447,"fifth build, make signoff in a clean clone; sdt_head and sdt_head-g135 SIGNOFF PASS (29 passed), 21.25 and 24.74 mW, mutants 27 of 30 and 17 of 20; utilisation 53.08%"
signoff-record,2026-12-25,1db0e29,sign-off,1.391,0.00,0.023,,0,84293,"same build (ECO: 10 buffers from 10 of 72 inputs); shimla_sdt SIGNOFF PASS (30 passed), 88.25 mW, IR 0.23%, mutants 27 of 30 and 15 of 20"
signoff-record,2026-12-25,1db0e29,sign-off,0.103,0.00,0.023,,0,84293,"same build; shimla_sdt-g135 SIGNOFF PASS (30 passed), 102.63 mW, IR 0.26%; flat timing 115 MHz +1.295 / +0.087 ns, 135 MHz +0.007 / +0.087 ns"

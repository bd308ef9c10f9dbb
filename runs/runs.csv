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

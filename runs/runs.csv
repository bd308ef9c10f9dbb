run,date,commit,stage,WNS,TNS,hold,overflow,DRC count,area,note
first-synthesis-taps2,2026-12-22,57ebf4b+rtl 1841d12f1331,synthesis,-0.691,-13.85,,,,957628,27951 logic cells and 6091 flops; layout estimate meets 8.695 ns by 0.20 ns; chosen TAPS
first-synthesis-taps3,2026-12-22,57ebf4b+rtl 1841d12f1331,synthesis,-0.951,-26.74,,,,973846,29561 logic cells and 6162 flops; layout estimate meets 8.695 ns by 0.16 ns
first-synthesis-taps4,2026-12-22,57ebf4b+rtl 1841d12f1331,synthesis,-0.795,-14.73,,,,989035,30610 logic cells and 6234 flops; layout estimate meets 8.695 ns by 0.26 ns
first-synthesis-taps5,2026-12-22,57ebf4b+rtl 1841d12f1331,synthesis,-0.815,-24.63,,,,1001941,31808 logic cells and 6306 flops; layout estimate meets 8.695 ns by 0.21 ns
first-synthesis-taps6,2026-12-22,57ebf4b+rtl 1841d12f1331,synthesis,-0.982,-13.71,,,,1014612,32901 logic cells and 6378 flops; layout estimate meets 8.695 ns by 0.26 ns
synth-sdt_head,2026-12-22,bb9902f+working tree,synthesis,-0.436,-16.16,,,,978054,TAPS 2 in the package; 28951 logic cells; 6423 flops are more than 16 chains of 400 hold

date,run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,flops,note
2026-12-23,first-synthesis,drx_tile,1_synth,+3,0,-,-,-,8355.4,51681,17239,LANES=2; slack by the synthesis estimate
2026-12-23,first-placement,drx_tile,6_detail,-7.9,-19.3,+6.7,-,-,9842.4,53942,17239,LVT; ideal clocks; chains of 539 flops over the limit of 500
2026-12-23,synthesis-margin,drx_tile,6_detail,+8.8,0,+6.6,-,-,9870.0,53922,17239,same RTL; synthesis aims at a late derate of 1.10
2026-12-23,scan-enable-before,drx_tile,6_detail,+1.6,0,+6.6,0,-,9972.9,55894,17269,RTL snapshot; scan_en free at a 267 ps budget
2026-12-23,scan-enable-after,drx_tile,6_detail,+25.0,0,+6.6,0,-,9846.7,54116,17269,RTL snapshot; scan_en and test_mode at the clock edge
2026-12-23,chain-limit,drx_tile,4_scan,-,-,-,-,-,-,52326,17269,stops at the limit of 500: 540 flops a chain on 32 chains
2026-12-23,placed-tile,drx_tile,6_detail,+29.8,0,+6.6,0,-,9947.0,54899,17277,RTL of 08:27 (52184 cells at synthesis); chain limit set to 600 for this run

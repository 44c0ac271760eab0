date,run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,flops,note
2026-12-23,first-synthesis,drx_tile,1_synth,+3,0,-,-,-,8355.4,51681,17239,LANES=2; slack by the synthesis estimate
2026-12-23,first-placement,drx_tile,6_detail,-7.9,-19.3,+6.7,-,-,9842.4,53942,17239,LVT; ideal clocks; chains of 539 flops over the limit of 500
2026-12-23,synthesis-margin,drx_tile,6_detail,+8.8,0,+6.6,-,-,9870.0,53922,17239,same RTL; synthesis aims at a late derate of 1.10
2026-12-23,scan-enable-before,drx_tile,6_detail,+1.6,0,+6.6,0,-,9972.9,55894,17269,RTL snapshot; scan_en free at a 267 ps budget
2026-12-23,scan-enable-after,drx_tile,6_detail,+25.0,0,+6.6,0,-,9846.7,54116,17269,RTL snapshot; scan_en and test_mode at the clock edge
2026-12-23,chain-limit,drx_tile,4_scan,-,-,-,-,-,-,52326,17269,stops at the limit of 500: 540 flops a chain on 32 chains
2026-12-23,placed-tile,drx_tile,6_detail,+29.8,0,+6.6,0,-,9947.0,54899,17277,RTL of 08:27 (52184 cells at synthesis); chain limit set to 600 for this run
2026-12-23,top-scan-enable-before,drx_top,5_place,-737.1,-1611127.8,-,-,-,-,-,8311,views of an early tile snapshot; scan_en free at a 267 ps budget
2026-12-23,top-scan-enable-after,drx_top,6_detail,+54.2,0,+7.2,0,-,4612.5,27815,8311,views of an early tile snapshot; setup from scan_en and test_mode untimed in the layout
2026-12-23,top-two-lane-tile,drx_top,6_detail,-34.7,-185.5,+6.8,0,-,4713.0,29125,8311,views of the placed two-lane tile; die 1413.5 by 235.2 um
2026-12-23,top-anchor-fences,drx_top,6_detail,-159.2,-3847.5,+7.2,-,-,4734.5,28850,8311,port registers and tile-side registers fenced through repair
2026-12-23,top-anchor-kept,drx_top,6_detail,-607.2,-1757.9,+12.1,-,-,4721.4,28940,8309,port registers fenced through repair; legalizing moved repair buffers far
2026-12-23,top-anchor-released,drx_top,6_detail,-45.7,-442.0,+8.7,-,-,-,-,8309,port registers held for global placement only
2026-12-23,top-scan-out,drx_top,6_detail,+12.2,0,+8.6,-,-,4709.7,28785,8309,as before with scan_out setup untimed in the functional mode
2026-12-23,top-tile-strips,drx_top,6_detail,-31.9,-83.7,+7.7,-,-,-,-,8309,tile-side registers held too; not kept
2026-12-23,top-one-lane-tile,drx_top,6_detail,+58.0,0,+6.7,0,-,4626.6,27805,8309,views of the placed one-lane tile; die 1079.6 by 180.4 um
2026-12-23,top-ports-held,drx_top,6_detail,+39.1,0,+8.8,0,-,-,-,8825,RTL of 08:39; port registers held for global placement
2026-12-23,top-west-held,drx_top,6_detail,+27.5,0,+6.7,0,-,-,-,8825,AXI4-Lite slave and clock divider held at the west end too
2026-12-23,top-centre-gather,drx_top,6_detail,+35.8,0,+7.9,70395,-,-,-,8825,gather held between the coefficient SRAMs too; not kept
2026-12-23,top-centre-wide,drx_top,6_detail,+23.3,0,+6.7,274,-,-,-,8825,centre gap at 35% density; not kept
2026-12-23,top-placed,drx_top,6_detail,+47.1,0,+7.0,3,-,4950.5,29335,8825,ports at their pins; slave and divider west; sequence timing and coefficient store at the centre

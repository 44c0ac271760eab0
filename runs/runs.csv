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
2026-12-23,lanes-one-placement,drx_tile,6_detail,+39.2,0,+6.8,0,-,5090.6,27846,9008,LANES=1; RTL of 08:35 (26564 cells at synthesis); ideal clocks; 32 chains of 282; 12.1% of M2 to M6 tracks at a trial global route
2026-12-23,first-route,drx_tile,10_finish,+21.7,0,+6.6,0,0,5349.7,30198,9172,RTL of 08:41; clock tree to detailed route; hold margins 8 ps after the tree and 6 ps at global route; SS setup and FF hold on extracted parasitics; sign-off 25.0 and 6.5 ps
2026-12-23,hold-margin-12-10,drx_tile,10_finish,+22.0,0,+10.5,0,0,5474.1,31764,9172,trial on the RTL of 08:41; hold margins 12 ps after the tree and 10 ps at global route
2026-12-23,hold-margin-10-8,drx_tile,10_finish,+21.2,0,+8.1,0,0,5410.7,31010,9172,trial on the RTL of 08:41; hold margins 10 and 8 ps; taken
2026-12-23,hold-margin,drx_tile,10_finish,+26.3,0,+8.1,0,0,5412.2,31023,9184,RTL of 08:46; hold margins 10 and 8 ps; 3456 hold buffers (2834 of them on scan inputs alone); sign-off 31.2 and 7.4 ps
2026-12-23,chains-by-leaf,drx_tile,10_finish,+27.5,0,+10.3,0,0,5223.2,28536,9184,same RTL; chains stitched again by clock leaf after the tree; 1006 hold buffers; chains of 221 to 304 flops
2026-12-23,eco-trial,drx_tile,11_eco,+29.5,0,+14.0,0,0,-,-,9184,copy of the chains-by-leaf tile; ECO aims 30 ps setup and 14 ps hold; 1653 nets rerouted with 0 violations; not kept
2026-12-23,chains-by-place-control,drx_tile,10_finish,+25.7,0,+7.6,0,0,5419.2,31065,9186,trial on the RTL of 09:06 without stitching again after the tree; 3784 hold buffers; 95137 um of wire
2026-12-23,chains-by-leaf-walk,drx_tile,10_finish,+27.8,0,+9.2,0,0,5247.7,28682,9186,RTL of 09:06; each leaf walked to the nearest flop; 1180 hold buffers; 107114 um of wire; sign-off 31.1 and 7.0 ps
2026-12-23,tile-handoff,drx_tile,10_finish,+27.0,0,+8.3,0,0,5240.6,28483,9202,RTL of 09:17; ECO had nothing to repair; views and GDS written; sign-off 31.2 and 8.3 ps; shift simulation of the routed netlist 32 chains passed
2026-12-23,top-cts-one-trunk,drx_top,7_cts,+14.1,0,+5.4,-,-,-,-,8825,tile views of 08:48; tiles' latency as delay in each column; 3629 hold buffers with the kit's hold buffers freed (6958 without)
2026-12-23,top-groute-flank-16,drx_top,8_groute,-,-,-,36,-,-,-,8825,coefficient SRAMs 31 um apart with 16 rows over and under every SRAM; stopped at global route
2026-12-23,top-groute-flank-24,drx_top,8_groute,-,-,-,1542,-,-,-,8825,as before with 24 rows; stopped at global route
2026-12-23,top-groute-flank-32,drx_top,8_groute,-97.4,-921.8,+7.5,0,-,-,-,8825,as before with 32 rows; routes detoured round the cuts; not kept
2026-12-23,top-groute-pair-16,drx_top,8_groute,-16.6,-52.6,+7.3,0,-,-,-,8825,coefficient SRAMs back to back with 16 rows; not kept
2026-12-23,top-groute-pair-24,drx_top,8_groute,+9.9,0,+5.8,0,-,-,-,8825,coefficient SRAMs back to back with 24 rows; kept
2026-12-23,top-groute-one-trunk,drx_top,8_groute,-24.5,-98.0,+7.9,0,-,-,-,8896,tiles' latency in each column; worst paths centre to far end with 6.5 ps of reconvergence credit
2026-12-23,top-groute-two-trunks,drx_top,8_groute,+1.1,0,+5.8,0,-,-,-,8925,tiles' latency in the root of a register trunk of its own; 18.6 ps of credit on the same paths
2026-12-23,top-droute-first,drx_top,9_droute,-2.0,-2.0,+2.0,0,23,-,-,8925,M6 spacing between core straps and tile 12; tile grid halo of 0.5 um added
2026-12-23,top-routed-tool-tree-repair,drx_top,9_droute,+12.2,0,+3.4,0,0,-,-,8925,leaves evened at global route by the layout tool's own repair; not kept
2026-12-23,top-droute-leaves-free,drx_top,9_droute,-28.5,-,+3.1,0,0,-,-,8925,leaves not evened at global route
2026-12-23,top-routed,drx_top,10_finish,+9.4,0,+4.9,0,0,6081.3,43470,8925,leaves trimmed by driver size; extracted at SS and FF; ECO found nothing; GDS with 16 tile GDS and empty SRAM cells
2026-12-23,top-eco-trial,drx_top,11_eco,-4.8,-,+10.6,0,0,-,-,8925,copy of the routed top; ECO aims 15 ps setup and 6 ps hold; 4165 nets rerouted clean; setup lost on the new wires; not kept
2026-12-23,ci-trial-top,drx_top,10_finish,-5.3,-,+4.0,0,0,-,-,-,clean clone; tile views with clones; ECO to -29.9 ps not kept
2026-12-23,ci-final,drx_top,10_finish,+9.4,0,+4.9,0,0,-,-,-,clean clone of 7b22bc0; whole make ci passed in 23 minutes
2026-12-23,tile-clones,drx_tile,10_finish,+21.8,0,+9.3,0,0,5255.4,28698,9217,clone step back in placement; 15 registers cloned; equivalence proved in two jobs
2026-12-23,top-hold-fix,drx_top,11_eco,+4.3,0,+0.3,0,0,135871.6,38527,8931,SRAM clocks on own buffers; top chains by clock leaf; hold repair of misses only; routed -7.5/-3.1; out_ready lost its buffer
2026-12-23,top-held-ports,drx_top,11_eco,-38.5,-,+4.2,0,0,-,-,8931,port nets held through the repairs; routed -63.8/-3.6; dropped
2026-12-23,top-rebuffer,drx_top,11_eco,+0.8,0,+3.8,0,0,135876.1,38605,8931,input ports buffered again after repair; ECO hold aim 4 ps; flat shift FF hold -1.6 ps
2026-12-23,top-release-candidate,drx_top,11_eco,+0.8,0,+4.2,0,0,-,-,8931,ECO times AXI4-Lite ports from clk too; flat timing +0.8 setup SS / +1.2 hold FF
2026-12-23,release,drx_top,signoff,-6.0,-6.0,+3.9,0,0,-,38580,8931,clean make signoff of a3474a8; tile SIGNOFF PASS and release PASS; top failed slack on one endpoint
2026-12-23,top-eco-setup-aim,drx_top,11_eco,+5.2,0,+3.8,0,0,-,-,8931,ECO aims 10 ps setup; sign-off slack +4.9/+3.9 ps; flat +12.8/+1.2 ps
2026-12-23,release-2,drx_top,signoff,+4.9,0,+3.9,0,0,-,-,8931,clean make signoff of 64a60a6; SIGNOFF PASS at both levels
2026-12-24,release-3,drx_top,signoff,+4.9,0,+3.9,0,0,-,38580,8931,clean make signoff with release runs of 9db5c72; SIGNOFF PASS and release PASS at both levels; flat timing -0.4 ps hold at FF on scan_out[523]
2026-12-24,top-tail-cts,drx_top,11_eco,+7.6,0,+4.1,0,0,-,-,8931,top chain tail buffers at the tree stage; routed -7.2/-4.0 ps; flat hold on flow files -3.3 ps at FF from seq_tag[5]; dropped
2026-12-24,top-tail-eco,drx_top,11_eco,+5.2,0,+3.8,0,0,-,38604,8931,top chain tail buffers in the ECO on the routed top; flat timing on flow files +1.2 ps hold at FF
2026-12-24,release-4,drx_tile,signoff,+27.1,0,+8.8,0,0,5255.4,28698,9217,clean make signoff with release runs of 84e68c6; SIGNOFF PASS and release PASS
2026-12-24,release-4,drx_top,signoff,+5.6,0,+3.8,0,0,5772.9,38604,8931,clean make signoff with release runs of 84e68c6; SIGNOFF PASS; flat timing +10.6/+1.1 ps; every own check passed
2026-12-24,pw-base,drx_tile,power,+21.8,0,+9.3,0,0,5255.4,28698,9217,rebuild of 59c2404; power 17.835 mW (release 1.0)
2026-12-24,pw-base,drx_top,power,+5.2,0,+3.8,0,0,135870.6,38604,8931,rebuild of 59c2404; 98.61 mW of its own; 384.0 mW with 16 tiles of 17.835
2026-12-24,pw-bank,drx_tile,power,+31.2,0,+9.8,0,0,5493.7,29765,9289,CIC integrator banks of four; 15.983 mW; synthesized area 4498.0 um2 grew the die to 8021 um2; not kept
2026-12-24,pw-ring,drx_tile,power,+24.0,0,+9.6,0,0,5177.5,25491,9268,newest sum and a ring of three; inverted storage in shift lines; 16.770 mW; synthesized area 4211.9 um2
2026-12-24,pw-gated,drx_top,power,+17.0,0,+4.2,0,0,134197.1,40195,8931,SRAM clock gates on pw-ring tiles; 59.78 mW of its own; 328.09 mW with 16 tiles; flat timing -2.4 ps hold at FF on out_data[1]
2026-12-24,rel11,drx_tile,signoff,+27.0,0,+9.5,0,0,5177.5,25491,9268,clean make signoff with release of 12122dc; 16.77 mW; failed rtl (integrator rings read as a memory); release runs not made
2026-12-24,rel11,drx_top,signoff,+5.2,0,+2.1,0,0,-,-,8931,clean make signoff with release of 12122dc; 328.09 mW; failed levels on the tile's report only; flat timing +4.9/+0.2 ps
2026-12-24,rel12,drx_tile,signoff,+30.9,0,+6.9,0,0,5178.5,25701,9253,clean make signoff with release of d4982c0; 16.81 mW; whole sign-off and release run passed
2026-12-24,rel12,drx_top,signoff,-2.0,-2.0,+1.7,0,0,5951.0,40743,-,clean make signoff with release of d4982c0; 329.39 mW; failed slack (group_hop[116] to centre_read_result[20]); flat timing -2.4 ps setup at SS and -4.1 ps shift hold at FF on axi_bresp[0]
2026-12-24,eco-rel12,drx_top,11_eco,+4.8,0,+1.7,0,0,-,-,-,ECO of f39f8d2 on rel12's layouts; signoff --only slack; flat timing +4.1 ps setup at SS and +2.0 ps hold at FF in both modes
2026-12-24,rel13,drx_tile,signoff,+30.9,0,+6.9,0,0,5178.5,25701,9253,clean make signoff with release of f39f8d2; release 1.1; 16.81 mW; whole sign-off and release run passed
2026-12-24,rel13,drx_top,signoff,+4.8,0,+1.7,0,0,5950.6,40744,-,clean make signoff with release of f39f8d2; release 1.1; 329.39 mW; flat timing +4.1/+2.0 ps; whole sign-off and release run passed
2026-12-24,rel14,drx_tile,signoff,+33.6,0,+8.8,0,0,5255.7,25921,9268,clean make signoff with release of 645d036; spares; 16.75 mW; whole sign-off passed
2026-12-24,rel14,drx_top,signoff,-,-,-,-,-,-,-,-,clean make signoff with release of 645d036; stopped after coverage and mutants failed to build the revision bench
2026-12-24,eco-trial-tile,drx_tile,12_metal_eco,+33.5,0,+8.8,0,0,-,-,-,trial patch on rel14's tile; 4 spare gates and a spare flop; 23 nets rerouted; frozen equiv routing drc lvs slack passed
2026-12-24,eco-trial-top,drx_top,12_metal_eco,+6.4,0,+4.1,0,0,-,-,-,trial patch on rel14's top; revision 0x02; 5 spare gates and a spare flop; 691 nets rerouted; frozen equiv routing drc lvs slack passed
2026-12-24,rel15,drx_tile,signoff,+33.6,0,+8.8,0,0,5255.7,26369,9268,clean make signoff with release of a8c32c8; 16.75 mW; whole sign-off passed; clone equivalence gave no answer; release run stopped on a full disk
2026-12-24,rel15,drx_top,signoff,+4.9,0,+3.1,0,0,6080.2,41489,-,clean make signoff with release of a8c32c8; 328.62 mW; whole sign-off passed; flat hold -2.4 ps at FF; clone equivalence gave no answer; release run stopped on a full disk
2026-12-24,dev-hold10,drx_top,11_eco,+5.6,0,+7.5,0,0,-,-,-,rel15's top rebuilt with a hold aim of 10 ps in the ECO; 1483 nets repaired; flat timing +5.5 ps setup at SS and +3.9 ps hold at FF in both modes; no sign-off run
2026-12-25,rel16,drx_tile,signoff,+33.6,0,+8.8,0,0,5255.7,26369,9268,clean make signoff with release of 61db1ca; 16.75 mW; whole sign-off and release run passed
2026-12-25,rel16,drx_top,signoff,+5.1,0,+9.1,0,0,6103.0,41856,-,clean make signoff with release of 61db1ca; 328.64 mW; whole sign-off passed; flat timing +5.5 ps setup and +3.9 ps hold; release run passed
2026-12-25,eco-trial-top-rel16,drx_top,12_metal_eco,+5.6,0,+9.7,0,0,-,-,-,trial patch on rel16's top; revision 0x02; 5 spare gates and a spare flop; 740 nets rerouted; frozen equiv routing slack passed; drc and lvs passed in a second run
2026-12-25,eco13-trial,drx_top,12_metal_eco,+5.1,0,+9.7,0,0,6103.0,41856,-,release 1.3's change on a copy of rel16's base; 6 gates and 2 buffers and a flop from clusters 35 36 46 51; 663 nets rerouted; sign-off's checks passed in two partial runs (physical and function); flat timing +5.0 ps setup and +3.9 ps hold
2026-12-26,dev-b,drx_top,11_eco,-6.3,-,+9.2,0,0,-,-,-,release 1.3's top laid out anew with the slave's readies on an aclk stage of the synchronizer's first stage; hold repair made seq_tag[1]'s port buffer a delay cell; with port buffers kept out of hold repair +7.5 ps setup and +9.7 ps hold; sign-off crossings failed on the first stage's second load
2026-12-26,dev-c,drx_top,11_eco,+4.3,0,+10.1,0,0,-,-,-,the slave's readies closed at aclk on the synchronizer's output; sign-off slack crossings electrical passed at +3.23 ps setup and +10.10 ps hold
2026-12-26,rel17,drx_tile,signoff,+33.6,0,+8.8,0,0,5255.7,26369,9268,clean make signoff of c118d8b; the tile equals release 1.2's build; 16.75 mW; whole sign-off passed
2026-12-26,rel17,drx_top,signoff,+3.2,0,+10.1,0,0,6062.2,41866,-,clean make signoff of c118d8b; release 1.3 laid out anew; 327.74 mW; whole sign-off passed; flat timing +8.3 ps setup and +2.9 ps hold; hand-off failed on 237 moved pins

run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,commit,note
jrx-place-3,jrx,place,0.003,0.000,0.092,,,417392,80.2,e4bef8c+uncommitted,partition placed-stage views; ideal clocks; IR estimate 0.68%
jrx-place-1,jrx,place,-0.034,-0.034,-0.238,,,412321,78.5,e4bef8c+uncommitted,stand-in partition abstract; ideal clocks
jrx-place-2,jrx,place,0.098,0.000,0.104,,,406239,80.0,e4bef8c+uncommitted,partition placed-stage views; ideal clocks
jrx-cts-1,jrx,cts,0.072,0.000,0.059,,,442777,80.6,e4bef8c+uncommitted,own trunks and taps; partition insertion stated (1.5 ns slow); tap skew 58 ps; all-register skew 304 ps slow
jrx-route-1,jrx,global route,0.048,0.000,0.068,0,,449694,80.7,e4bef8c+uncommitted,light layer adjustments on Metal3 and Metal5; 820 edge diodes; 45 signal nets with a TopMetal1 guide
jrx_link-place-1,jrx_link,place,0.188,0.000,0.050,,,597200,52.9,a2dd74e+uncommitted,no fences; lanes mixed across the SRAM stack; ideal clocks
jrx_link-place-2a,jrx_link,global place,,,,,,,,a2dd74e+uncommitted,fences with blockages; GPL-0305 divergence
jrx_link-place-2b,jrx_link,place,-0.099,-0.100,0.048,,,599179,53.1,c6b8135+uncommitted,blockages lifted for global placement; tie cells in the wrong fence
jrx_link-place-2c,jrx_link,place,-0.394,-11.130,0.049,,,599753,53.1,05c5d91+uncommitted,reset bypass timed at 7.272 ns; placer buffers in a keep-out
jrx_link-place-2d,jrx_link,place,0.018,0.000,0.050,,,597378,52.9,b3ac813+uncommitted,no placer buffers; reset multicycle in the flow constraints
jrx_link-place-2e,jrx_link,place,0.181,0.000,0.049,,,597073,52.9,b3ac813+uncommitted,lane b outputs at the east end; views for the top
jrx_link-place-3a,jrx_link,global route,-3.806,,0.050,4321,,597073,52.9,b3ac813+uncommitted,check of 2e on global routes; adjustments 0.65/0.15/0.15
jrx_link-place-3b,jrx_link,global route,-2.249,,0.050,0,,596706,52.9,b3ac813+uncommitted,40 um middle corridor; adjustments 0.05
jrx_link-place-3c,jrx_link,place,-0.345,-0.520,-0.113,0,,597525,52.9,041d691+uncommitted,repair on global routes
jrx_link-place-3d,jrx_link,place,,,,,,,,e4bef8c+uncommitted,every net at 0.75 ns; GRT-0232 at lane b's SRAM edge
jrx_link-place-3e,jrx_link,place,0.058,0.000,0.049,0,,624918,55.4,e4bef8c+uncommitted,wire limit 400 um
jrx_link-place-3f,jrx_link,place,-0.009,-0.020,0.045,0,,606979,53.8,bc9d36e+uncommitted,hold ahead of routing; wire limit 800 um; final hold touch on routes
jrx-place-4,jrx,place,0.022,0.000,0.091,,,417446,80.2,bc9d36e+uncommitted,partition refreshed placed-stage views; ideal clocks
jrx-cts-2,jrx,cts,0.071,0.000,0.050,,,445002,80.7,e4bef8c+uncommitted,every gated net buffered; band cluster; typical clock slew max 77 ps; tap skew 10 ps slow
jrx-place-5,jrx,place,0.069,0.000,0.096,,,293372,80.9,ecaf8f2,MAP_SOURCES 16; partition placed-stage views; ideal clocks
jrx_link-route-1,jrx_link,6_cts,0.282,0.00,0.070,,,631089,55.9,e4bef8c+uncommitted,tree and repair on the placement estimate
jrx_link-route-1,jrx_link,7_1_grt,-0.065,-0.07,0.054,0,15055,641633,56.9,e4bef8c+uncommitted,adjustment 0.05 on every layer; detailed route stuck on Metal2 shorts and stopped
jrx_link-route-2,jrx_link,7_1_grt,-0.111,-0.13,-0.007,0,1984,633021,56.1,e4bef8c+uncommitted,Metal2 derated 0.65 in the bands only; detailed route at 1984 markers after round 3, still running
jrx-route-1,jrx,detailed route,,,,0,1097,,,e4bef8c+uncommitted,stopped in iteration 6 without converging (shorts on Metal2 to TopMetal1); netlist older than the RTL
jrx-cts-3,jrx,cts,0.081,0.000,0.050,,,444976,83.4,4c0c6aa+uncommitted,16 mapper sources; tap skew 14 ps slow and 28 ps fast; all-register skew 219 ps slow
jrx-route-2,jrx,global route,-0.049,-0.070,0.082,0,,452087,83.5,4c0c6aa+uncommitted,16 mapper sources; 30 signal nets with a TopMetal1 guide; detailed route not run
jrx-route-3,jrx,detailed route,-0.103,-0.228,0.083,0,18562,451943,83.5,e9b8bb4+uncommitted,TopMetal1 tracks at 4.56 um; timing and overflow at global route; stopped in pass 4; no marker above Metal5 in pass 3; 2 signal nets on TopMetal1
jrx_link-route-2a,jrx_link,global route,-0.039,-0.04,0.009,0,144,638434,56.5,34f2114,1411.2 x 823.2 um outline; timing-driven placement; detailed route stalled at 144 to 504 markers north of the stack
jrx_link-route-2b,jrx_link,detailed route,0.017,0.00,0.047,0,0,638439,56.5,46923d2,routability-driven global placement; timing at global route; 0 markers in round 20; 0 antenna violations
jrx-place-6,jrx,place,-0.060,-0.060,0.115,,,308711,80.1,2187119+uncommitted,partition outline 1411.2 x 823.2; density 0.45; strip over u_link0 blocked and anchors held for global placement; ideal clocks
jrx-route-4,jrx,cts,0.052,0.000,0.051,,,330785,80.5,2187119+uncommitted,partition insertion stated 2.1 ns slow; tap skew 28 ps and all-register skew 216 ps slow; 190 hold buffers
jrx-route-4a,jrx,global route,-0.426,,0.070,0,,338119,80.6,2187119+uncommitted,Metal2 0.5 and Metal4 0.15 on the whole die; Metal3 0.4 and Metal5 0.15 in the east region; hold margin 0.05
jrx-route-4a,jrx,detailed route,1.557,0.000,-0.135,0,0,338119,80.6,2187119+uncommitted,0 markers after pass 5 (16127 after pass 0); 39 antenna nets; extracted timing; hold misses on scan_in into u_link0
jrx-route-4,jrx,global route,-0.431,,0.174,0,,357290,80.9,2187119+uncommitted,hold margin 0.2 (1181 buffers); 6 signal nets with TopMetal1 guides moved to Metal4
jrx-route-4,jrx,detailed route,1.557,0.000,-0.135,0,0,357611,80.9,2187119+uncommitted,0 markers after pass 4; three diode rounds leave 1 antenna net; extracted; hold misses on scan_in into the partitions; 2 signal nets on TopMetal1; GDS written
jrx-route-5,jrx,routed (jrx-route-4),-1.602,-99.443,0.055,0,0,,,4674e82+uncommitted,jrx-route-4 database on sign-off's extraction (flow constraints); its finish-stage figures had no wires on either corner
jrx-route-5a,jrx,eco round 1,-0.954,-7.951,0.072,,0,,,4674e82+uncommitted,on jrx-route-4; sign-off slack; 197 resized 18 buffers 601 nets routed again; 0 antenna nets; no signal on TopMetal1
jrx-route-5b,jrx,eco round 2,-0.909,,0.059,,0,358945,80.9,4674e82+uncommitted,on jrx-route-4; own session on sign-off's extraction (func); shift hold 0.116; electrical 2 slew and 6 capacitance pins over
jrx-route-5,jrx,cts,-0.050,-0.050,0.056,,,,,4674e82+uncommitted,partition final views (insertion 1.874 ns slow from the view); tap skew 28 ps and all-register skew 217 ps slow; 18 hold buffers
jrx-route-5,jrx,global route,-0.123,,0.174,0,,,,4674e82+uncommitted,routed partition abstract and a Metal5 blockage over the partitions; 952 hold buffers; estimate with the platform's via resistance
jrx_link-route-3,jrx_link,sign-off,-1.145,-21.4,-0.011,0,0,334260,56.8,ca4326c,rows cut under the SRAMs; port buffers; rail cut under the SRAMs; no ECO; SIGNOFF OPEN (slack and electrical)
jrx_link-route-4,jrx_link,sign-off,-0.659,-6.14,0.050,0,0,335252,57.0,720fdcd+uncommitted,one ECO round on sign-off extraction (53 buffers; 222 nets rerouted); output setup -0.532; electrical 6 slew and 7 capacitance pins; SIGNOFF OPEN (slack and electrical); second round -0.997 not kept
jrx-route-6,jrx,global route,-0.615,,0.183,0,,,,3d48ba1,partition final views (jrx_link-route-3); hold repair without -allow_setup_violations; fresh global route after repair: 0 signal guides on TopMetal1
jrx-route-6,jrx,detailed route,-1.486,-96.3,0.057,0,0,,,720fdcd,0 markers after 7 passes; 110 antenna nets (ECO's diodes); timing on sign-off's extraction with the flow constraints
jrx-route-6,jrx,eco (trial),-6.356,-454.3,0.050,,0,,,3d48ba1,fresh global route of every net after repair: rerouted nets up to 920 fF; not kept
jrx-route-6,jrx,sign-off,-1.486,-96.2,0.057,0,0,350569,,bdf6731,routed database without ECO; SIGNOFF OPEN after the pending list was brought in line (26 pass; antenna 110 nets, slack, electrical, levels open); drc and lvs clean
rc-correlation-1,jrx,global route (old RC),-0.615,-1.871,,,,,,c8ff126,flow estimate on jrx-route-6 7_1_groute with the platform RC; sign-off SPEF -1.486
rc-correlation-1,jrx,global route (fitted RC),-1.435,-111.1,,,,,,c8ff126+uncommitted,flow/common/parasitics.tcl; worst 20 endpoints within +0.075 mean and 0.458 max of sign-off
rc-correlation-1,jrx_link,global route (old RC),-1.053,-2.53,,,,,,c8ff126,7_1_grt with the platform RC; sign-off SPEF of the final layout -0.906 with the flow SDC
rc-correlation-1,jrx_link,global route (fitted RC),-0.838,-29.9,,,,,,c8ff126+uncommitted,worst 20 endpoints +0.129 mean and 1.156 max; guides on the final layout -0.114 and 0.463
jrx_link-route-5,jrx_link,global route,0.073,0.0,0.080,3,,,,805d35e,RTL with S1; port registers at pins; fitted RC; Metal2 derate 0.6 in the bands; repair at global route -1.084 -> +0.073 ns
jrx_link-route-5,jrx_link,detailed route (stopped),,,,3,3216,,,805d35e,18752 8948 8491 4255 3216 markers in five passes of ten minutes; Metal2 and Metal3 shorts; stopped to go back to a derate of 0.65
jrx_link-route-5b,jrx_link,global route (stopped),,,,17,,,,df07ad0,derate 0.65; an hour of extra iterations (GRT-0232 inside repair); stopped at the end of the session
jrx-route-7a,jrx,detailed route (stopped),,,,10,300,,,92ba5ef+uncommitted,strip registers held in the strips; trunks held on Metal5; global route allowed 10 overflowing edges; stalled at about 300 markers after 22 passes
jrx-route-7b,jrx,detailed route (stopped),-0.034,,0.189,0,560,,,9c40889,strip registers placed as before; tree on jrx_link-route-4 views; tree-stage length repeaters across the partitions; stalled at about 560 markers
jrx-route-7c,jrx,cts,-4.166,,0.050,,,,,6f33837+uncommitted,stranded band cells moved after every repair: setup broken after the move; not continued
jrx-route-7d,jrx,detailed route (stopped),-1.065,,0.190,0,700,,,6f33837,stranded band cells moved at placement only; 48 signal nets with TopMetal1 guides moved to Metal4; stalled at about 700 markers
jrx-route-7e,jrx,detailed route (stopped),-0.282,,0.191,0,730,,,6f33837+uncommitted,fresh global route after the last incremental pass; 36 nets with TopMetal1 guides; stalled at about 730 markers
jrx-route-7f,jrx,global route,-0.064,,0.151,0,,,,2c8082c,no length repeaters at the tree stage; no signal net with a TopMetal1 guide; tree: tap skew 35/44 ps and all-flop skew 424/291 ps slow/fast on placement parasitics
jrx_link-route-6a,jrx_link,detailed route (stopped),-0.018,,0.077,0,605,652240,57.7,07400d0,S2; diodes before repair at global route; detailed route stalled at the north mouth of the middle corridor (605 markers after 9 passes)
jrx_link-route-6q1,jrx_link,global route,-0.375,-3.26,0.004,0,,645613,57.1,07400d0+uncommitted,trial: tree buffers buf_4 and buf_8 only; densest 50 um bin still 102%
jrx_link-route-6q2,jrx_link,global route,-1.327,-449.88,-0.147,0,,658929,58.3,07400d0+uncommitted,trial: register-block cells padded by two sites; densest bin 101%
jrx_link-route-6b,jrx_link,detailed route (stopped),-0.525,-2.08,-0.195,0,4,660468,58.4,011e2f5,configuration registers in the south band; 4 markers after about 43 passes when stopped
jrx_link-route-6r,jrx_link,detailed route (stopped),-0.525,-2.08,-0.195,0,150,660468,58.4,bff2cc5,20 passes then rip-up sessions: 54 then 101 and 150 markers
jrx-route-8h,jrx,ECO (stopped),0.062,,0.140,0,2,,,07400d0+uncommitted,trial H on the jrx-route-7 placement: diodes on the final guides; 19 antenna nets after detailed route (was 101); twenty-pass clean-up cleared the stubborn marker
jrx-route-8,jrx,ECO and final,0.175,0.000,0.123,0,0,355938,40.7,cc298e0,S2 partition pins; tree on the partition's tree-stage views; 36 repeaters moved round u_link0; sign-off without drc and lvs: slack electrical antenna pass; check-layers 13 trunk pieces off
jrx-route-8t,jrx,detailed route (crashed),0.033,,0.192,0,0,,,f6c73da,variant with the trunk stage: 0 markers after 6 passes; OpenROAD crashed (signal 11) in the first diode round's detailed route
jrx_link-route-6c,jrx_link,detailed route (not ended),-0.525,-2.08,-0.195,0,4,660468,58.4,53df814,full 64-pass schedule from attempt 2's global routes: 4 markers from pass 43 to 46 at five to six minutes a pass; not ended when the work stopped
jrx_link-route-7a,jrx_link,detailed route (stopped),-0.525,-2.08,-0.195,0,57,660468,58.4,229bb48,route-6 global routes: 7 markers after 30 passes; two rip-up sessions 66 then 24 markers; first antenna round at 57 markers when stopped
jrx_link-route-7k,jrx_link,ECO and final,-0.017,-0.021,0.024,0,0,340120,,efbe7b6,clock buffers in the nearer band (R5): global route -0.193/+0.080; detailed route 0 markers at pass 13; sign-off: slack -0.017 ns (2 input paths) and one register's clock slew 216 ps at typ; drc lvs antenna ir pass; 46.67 mW
jrx_link-route-7m,jrx_link,ECO (reverted),-0.092,,-0.219,0,0,,,efbe7b6+uncommitted,15 clock buffers moved to their loads across the stack: worse at sign-off's extraction; second ECO round crashed OpenROAD three times
jrx-route-9,jrx,ECO (stopped),-1.379,-3.5,0.114,0,6,,,3827aed,tree on jrx_link-route-7 final views: estimate skew 426/352 ps all-register, taps 34/44 ps, insertion 3.858 ns; global route -0.624 then -1.229 ns; detailed route 0 markers; ECO left 6 markers at net1598
jrx-route-10,jrx,final (trial),0.108,0.000,0.013,0,0,339460,,de4a3b2,trial in build/topX on jrx_link-route-7 views: hold margin 0.05 ns plus 0.15 ns at partition clock pins; 0 hold buffers (998 before); global route -0.082 at stage end; detailed route 0 markers; sign-off extraction +0.035 before ECO; sign-off passes all but levels and record; check-layers 9 trunk pieces on Metal4
jrx_link-route-8,jrx_link,ECO and final,-0.038,-0.038,0.054,0,0,340525,,b8ae4a1,clock buffers moved to their loads in the tree stage: tree +0.100/+0.070; global route +0.062/+0.080; detailed route 0 markers; ECO 2 sized and 15 hold buffers; sign-off clocks met (216 ps slew gone); slack -0.038 ns on phy_a[24] whose input buffer sits in the north band; 46.64 mW
jrx_link-route-9,jrx_link,ECO (stopped),-0.098,-0.13,0.048,0,5,,,7721dfa,trial in build/linkP2: port buffers in the nearer band at placement (0 of 204 across the stack; placement +0.040); global route hold -0.158 slow on two scan paths; 5 markers to the ECO; ECO stopped three times on signal 11 in the global-router callback under the setup repair; reverted in fedda79
jrx-route-11,jrx,final,0.104,0.000,0.040,0,0,339430,,0b20e92,tree on jrx_link-route-8 final views (estimate 35/44 ps taps, 514/370 ps all-register); global route no hold buffers, +0.005 at end; detailed route 0 markers; ECO 12 diode-fanout nets held, 2 antenna gates buffered, check in own session 0 markers; SIGNOFF OPEN (levels only); flop skew 0.664 slow routed; flat setup -0.277 on phy_a inputs; 229.03 mW; IR 0.83%
jrx_link-route-8e,jrx_link,ECO (trial),0.230,,-0.076,0,0,,,0b20e92+uncommitted,trial in build/linkE: 42 port buffers moved back across the SRAM stack in the ECO; 0 markers; setup met at sign-off but hold -0.076 ns slow on 4 PHY inputs, since the repair timed moved nets with their old parasitics
jrx_link-route-10,jrx_link,ECO and final,0.230,0.000,0.054,0,0,340590,,320da56,ECO on jrx_link-route-8 routed database: 39 port buffers moved back across the SRAM stack and their nets estimated again before the repair (1 sized, 19 hold buffers); 119 nets rerouted, 0 markers; SIGNOFF PASS (second run, pending row removed); 46.34 mW; IR 0.08%
jrx-route-12,jrx,final,0.083,0.000,0.016,0,0,338810,,3fd4126,tree on jrx_link-route-10 final views (estimate 35/44 ps taps); global route +0.024; detailed route 0 markers; extraction -0.773 on one mapper endpoint; ECO in two rounds with tap trim (spread 0.098 to 0.015 ns slow); first one-round attempt FAIL slack -0.030; SIGNOFF PASS; flop skew 0.581 slow routed; tap skew 20/61 ps; flat timing met; 11 trunk pieces off layers; 227.76 mW; IR 0.82%
jrx-route-12d,jrx,route (trial),,,,0,0,,,17bcf3e+uncommitted,trial in build/topD from the global route of jrx-route-12: partition-edge diodes put in the strip registers' region group; 0 markers and the same 130 of 952 diodes more than 50 um from their net (the pins of u_link2 below the strip face a channel without rows); stopped in the ECO; script reverted
release-trial-1,both,sign-off --release,0.083,0.000,0.016,0,0,,,87c5855,--release at both levels on the working builds of jrx_link-route-10 and jrx-route-12: SIGNOFF PASS at both (record check compares runs/signoff.csv); not release 1.0, which needs make signoff from a clean checkout
jrx_link-clean-1,jrx_link,final,-0.627,-0.780,0.057,0,0,340530,,87c5855,make signoff in a clean clone: tree mirroring differs by one cell from the working build and every later stage differs; 4 markers to the ECO; ECO estimate +0.135 but SIGNOFF FAIL setup -0.627 ns on u_regs/u_control/value[3] to u_lane_a/u_descrambler/wr_data[31] (2 endpoints); make stopped before the top
jrx_link-clean-1r,jrx_link,second ECO round (trial),-0.091,-0.091,0.057,0,0,340540,,0f75f81,trial on the clean clone databases of jrx_link-clean-1 (copy of its build folder): second ECO round from its 7_3_eco on sign-off extraction with nets across the SRAM stack held (274 nets 866 cells) and the repair inside an incremental route; estimate +0.110; 3 sized 1 pin swap; 9 nets rerouted 0 markers; SIGNOFF FAIL setup -0.091 ns on the same endpoint (the held crossing net keeps round 1 detour 532 fF); without the incremental route the round stopped with signal 11
jrx-route-12r,jrx,final (trial),0.178,0.000,0.026,0,0,,,0f75f81,trial in build/topR2: top flow of 3fd4126 from the jrx-route-12 placement on the final views of jrx_link-clean-1r; extraction of the detailed route -1.137; ECO round 1 +0.010 (tap spread 0.113 to 0.027 ns slow); round 2 estimate +0.178; sign-off --only parasitics slack electrical clocks routing antenna all PASS (setup +0.178 hold +0.026); DRC LVS and the rest not run (the configuration names the working partition GDS)
jrx_link-clean-2,both,route,,,,0,7,,,0f75f81,make signoff SIGNOFF_FLAGS=--record in a clean clone: partition tree database differs from jrx_link-clean-1 (7861 vs 7862 mirrored); global route +0.076 (estimate); detailed route 1 h 21 min plus two diode rounds to 2 h 45 min; 7 markers to the ECO; sign-off extraction for the ECO FAIL on open net8988 (fanout8993 to u_regs/_859_/A; no marker); top grid stage PDN-0233 (u_link3 13.44 um off the supply pattern by the short VDD pin over the partition SRAM stack); own checks ran without the layout (check-scan FAIL on the top scan-stage netlist)
jrx_link-clean-2c,jrx_link,ECO and final (continuation),0.100,0.000,0.062,0,0,340660,,b036115,continuation of the jrx_link-clean-2 partition in build/linkC2 (not a clean run): open-net search and route by hand (net8988; markers 7 to 2); ECO round 1 with the script of e13e439 (270 nets held; estimate +0.106; extraction +0.052/+0.062); round 2 first try RSZ-0074 in a buffering move; round 2 with sizeup and swap only (b036115; estimate +0.080; 4 nets rerouted); SIGNOFF PASS setup +0.100 hold +0.062; 46.33 mW; IR 0.098%
jrx-route-12f,jrx,final (trial),0.150,0.000,0.019,0,0,,,626a675,trial in build/topF: clean-clone top synthesis of jrx_link-clean-2 with the grid fix 4b17288 (u_link3 at 1466.22 um; grid passes); tree on the final views of jrx_link-clean-2c (taps 35/35 ps; all-register skew 502/351 ps estimate); ECO round 1 extraction +0.040; tap spread 0.009 ns slow after each round; sign-off --only parasitics slack electrical clocks routing antenna all PASS (setup +0.150 hold +0.019); DRC LVS and the rest not run
jrx_link-model-1,jrx_link,views (trial),,,,,,,,f5b5621,trial models from jrx_link-route-10 8_final.odb in a scratch folder against flat timing of jrx-route-12: optimism at u_link0/phy_b[20] from ideal input slew 0.364 + uncorrected corner capacitance 0.182 + derate left out of input checks 0.171 ns; trial script (scaled SPEF; zero output load; input slews per port group; derated input checks) gives worst setup optimism +0.001 slow (was +0.624); output hold still +0.075 slow +0.040 fast; not in the flow
jrx_link-clean-3a,jrx_link,final,0.134,0.000,0.060,0,0,340739,57.3,f5b5621,make signoff SIGNOFF_FLAGS=--record in clean clone a: placement identical to clone b (md5); tree differs; global route +0.035 estimate; detailed route 2 h 38 min with diodes 26 and 3; 7 markers to the ECO; no open nets; route extraction -0.146; ECO round 1 extraction +0.134; SIGNOFF PASS setup +0.134 hold +0.060; 46.35 mW; IR 0.098%
jrx_link-clean-3b,jrx_link,final,0.127,0.000,0.057,0,0,340514,57.3,f5b5621,make signoff SIGNOFF_FLAGS=--record in clean clone b: detailed route 1 h 55 min with 13 diodes; 4 markers to the ECO; no open nets; route extraction -0.189; ECO round 1 extraction +0.125; SIGNOFF PASS setup +0.127 hold +0.057; 46.35 mW; IR 0.080%
jrx-clean-3a,jrx,ECO (failed),-1.058,,,0,0,,,f5b5621,top of clean clone a on its partition views: global route stage end -1.938 estimate; detailed route 0 markers 1 antenna net; ECO round 2 sized wire3804 to buf_16 for the antenna rule and the router stopped with DRT-0206 on its output net3800 (review row R15)
jrx-clean-3b,jrx,final,0.062,0.000,0.020,0,0,339799,40.6,1924059,top of clean clone b on its partition views: global route stage end -1.186 estimate; route extraction -0.558; at f5b5621 ECO round 1 left four output nets of buffers sized for the antenna rule open (sign-off parasitics FAIL; review row R15); at 6771311 sign-off FAIL electrical only (u_strip2.lane_b_data_q[23] 787.5 fF; limit 600); at 1924059 the ECO buffered that driver on the extraction; round 1 extraction +0.080; SIGNOFF PASS setup +0.062 hold +0.020; 227.79 mW; IR 0.82%
jrx-clean-3a,jrx,ECO (failed again),,,,,,,,1924059+local,top of clean clone a continued with a local commit that buffers partition outputs at the pin: buffers on u_link2/scan_out[0] and a strip register; ECO round 2 stopped again with DRT-0206 on net3800 (output of wire3804 sized to buf_16 and moved 16.1 um); local commit not landed
release-1,both,release,0.062,0.000,0.020,0,0,,,e80e95a,signoff run --release at both levels on the databases of jrx_link-clean-3b and jrx-clean-3b from a clean checkout of e80e95a beside the project folder (lock compared): SIGNOFF PASS jrx_link (30 passed; record 15 of 15) and jrx (31 passed; record 16 of 16); own checks: all-flop skew 0.609 ns slow FAIL (limit 0.6); trunk layers 7 pieces FAIL; strict antenna deck one gate at 1564.2
handoff-release-1,both,handoff,,,,,,,,e80e95a,make handoff (22 files; 243.6 MB) and make compare-model-flat on the databases of jrx_link-clean-3b and jrx-clean-3b: partition model optimistic by up to 0.637 ns setup (func/slow u_link3/phy_b[1]) and 0.278 ns hold (func/slow u_link2/phy_a[11])
jrx-clean-3c,jrx,final,0.062,0.000,0.020,0,0,339880,40.6,e4a8242,top continued from jrx-clean-3b's route at 0470966 then e4a8242 (tap trim on the register windows read flat; two-move plans): first try stopped on net2701 antenna after marker moves (fixed by e4a8242 diode round); trim predicted 0.591 then 0.599 ns; SIGNOFF PASS setup +0.062 hold +0.020 227.83 mW; all-flop skew 0.604 ns slow FAIL (0.609 before); trunk pieces 8; run stopped during flat timing for jrx-clean-3d
jrx-clean-3d,jrx,final,0.062,0.000,0.020,0,0,339913,40.6,a38fd18,top continued from jrx-clean-3b's route at a38fd18 by make signoff SIGNOFF_FLAGS=--record (partition sign-off PASS again): trim with dummy loads predicted 0.586 then 0.596 ns; SIGNOFF PASS setup +0.062 hold +0.020 227.84 mW; all-flop skew 0.604 ns slow FAIL (u_strip3 3.762 to u_link2 4.366); trunk pieces 8 FAIL; every other own check and every twin passed
release-2,both,release,0.062,0.000,0.020,0,0,,,a249ad1,release 1.1: signoff run --release at both levels on the databases of jrx_link-clean-3b and jrx-clean-3d from a clean checkout of a249ad1 beside the project folder (lock compared): SIGNOFF PASS jrx_link (30 passed; record 15 of 15) and jrx (31 passed; record 16 of 16); own checks: all-flop skew 0.604 ns slow FAIL (three attempts); trunk layers 8 pieces FAIL; strict antenna deck one gate at 1564.2; make handoff 22 files; compare-model-flat +0.637 ns setup
jrx-clean-3e,jrx,final,0.054,0.000,0.066,0,0,339997,40.6,5e09aac,top of clean clone a continued from its route (7_2_route of f5b5621) at 5e09aac by make signoff: at d8bc104 the ECO stopped again with DRT-0206 (wire3804 sized to buf_16 and moved 16.1 um); with 5e09aac an inserted buf_16 before it routed clean; trim predicted 0.574 ns; SIGNOFF PASS jrx_link (clone a partition +0.134/+0.060) and jrx setup +0.054 hold +0.066 227.90 mW IR 0.82%; all-flop skew 0.593 ns slow met; trunk pieces 11 FAIL; every other own check and twin passed
release-3,both,release,0.054,0.000,0.066,0,0,,,28000c7,release 1.2: signoff run --release at both levels on the databases of jrx_link-clean-3a and jrx-clean-3e from a clean checkout of 28000c7 beside the project folder (lock compared): SIGNOFF PASS jrx_link (30 passed; record 15 of 15) and jrx (31 passed; record 16 of 16); own checks: all met except trunk layers 11 pieces (three attempts); all-flop skew 0.593 ns met; strict antenna deck five gates above 220 worst 1572.9; make handoff 22 files; compare-model-flat +0.607 ns setup +0.287 ns hold
jrx_link-clean-5,jrx_link,final,0.074,0.000,0.061,0,0,340352,57.3,6e37c15,make signoff SIGNOFF_FLAGS=--record in a clean clone of 6e37c15 (partition balance stage after the tree builder): placement identical to clean-4 (md5); register window at slow 0.279 ns estimate at the tree stage and 0.313 ns extracted (0.569 and 0.578 ns on releases 1.2 and 1.1); global route +0.014 estimate; detailed route 1 h with 1 marker to the ECO; no open nets; route extraction -0.216; ECO round 1 extraction +0.089; SIGNOFF PASS setup +0.074 hold +0.061 46.41 mW IR 0.097%
jrx-clean-5,jrx,final,0.134,0.000,0.044,0,0,340688,,6e37c15,top of the same clean clone on its partition views: global route stage end -0.013 estimate (last-route repair; -0.294 before it); detailed route 0 markers 1 antenna net; route extraction -0.099 setup +0.066 hold; ECO round 1 trim 0.409 to 0.341 ns all-register skew; round 1 extraction -0.120; SIGNOFF PASS setup +0.134 hold +0.044 228.13 mW IR 0.82%; all-flop skew 0.341 ns slow 0.302 fast; tap skew 35/69 ps; insertion 4.109 ns; trunk pieces 9 FAIL; every other own check and twin passed; strict antenna deck three gates above 220 (worst 271.4) inside u_link2's 256x16 SRAMs
release-4,both,release,0.074,0.000,0.044,0,0,,,9507e5e,release 1.3: signoff run --release at both levels on the databases of jrx_link-clean-5 and jrx-clean-5 (one make signoff of a clean checkout of 6e37c15) from a clean checkout of 9507e5e beside the project folder (lock compared): SIGNOFF PASS jrx_link (30 passed; record 15 of 15) and jrx (31 passed; record 16 of 16); own checks: all met except trunk layers 9 pieces (three attempts); all-flop skew 0.341 ns; strict antenna deck three gates above 220 worst 271.4 inside u_link2's SRAMs; make handoff 22 files 243.8 MB; compare-model-flat +0.670 ns setup func/slow, +0.127 ns hold func/fast
jrx_link-clean-4,jrx_link,final,0.127,0.000,0.057,0,0,340514,57.3,5e6dea3,make signoff SIGNOFF_FLAGS=--record in a clean clone of 5e6dea3 (release 1.2's flow): placement identical to every clean checkout (md5); tree database identical to clone b of clean-3 (md5); every later figure as jrx_link-clean-3b; register window 0.578 ns extracted; SIGNOFF PASS setup +0.127 hold +0.057 46.35 mW
jrx-clean-4,jrx,ECO (failed),-0.558,,0.075,,,,,5e6dea3,top of the same clean clone: global route stage end -1.186 estimate; route extraction -0.558 setup +0.075 hold (as jrx-clean-3b); ECO round 1 antenna round 2 inserted four buf_16 and the router stopped with DRT-1231 on antenna_buffer_2_05461/X in every session; moved three sites the route ran to 0 markers (review row R20)
jrx-clean-4c,jrx,final,0.060,0.000,0.020,0,0,339960,40.6,5e6dea3+45a572a,top of clean-4 continued from its route with the DRT-1231 fix alone (local branch; 45a572a on main): the buffer moved three sites and both ECO rounds ended at 0 markers after the check's route; SIGNOFF PASS setup +0.060 hold +0.020 227.84 mW (jrx-clean-3d's figures); all-flop skew 0.604 ns slow FAIL; trunk pieces 8 FAIL; every other own check and twin passed
jrx_link-clean-10,jrx_link,detailed route (not finished),,,,,66,,,a6cba0c+ab9bd21,from synthesis on a new build machine (record clean-10): first routing stage of a6cba0c (30 passes) 245/66/19 markers after 5/10/30 passes in 40 min/51 min/2 h 34 min; stopped in its first antenna round (61 markers after 5 passes); started again from global route at ab9bd21 (10 passes a session): 245 and 66 markers after 5 and 10 passes (55 min); in its first antenna round when recorded; no ECO or sign-off
jrx-clean-10t,jrx,ECO round 1 (trial),0.106,,-0.029,,0,,,a6cba0c+cde9dd5,trial on the partition's tree-stage views (record clean-10): placed +0.047; global route stage end +0.016 setup +0.089 hold (estimate); routing stage 8 Metal3 shorts at u_link0's north-east corner and 3 antenna nets; ECO round 1 at cde9dd5 with sign-off's extraction of the partition's first 30-pass route as stand-in: ECO figures setup +0.046/+0.106 and hold +0.040/-0.029 before/after; 0 markers 0 antenna nets; all-register skew 0.817 ns slow before and 0.674 ns after (partitions 0.600 ns wide each); no sign-off
jrx_link-clean-11,jrx_link,final (SIGNOFF PASS),0.194,0.000,0.016,0,0,344879,57.7,2f1b5ef,record clean-11: from synthesis with the tree of 76ff707 (dummy loads follow their buffer); routing stage 305 markers left; ECO round 1 every net routed again to 0 markers and 0 antenna nets; rounds 2 and 3 unchanged; register window 0.365 ns slow (0.600 ns on the tree of b22cb60); IR 0.111% 47.04 mW
jrx-clean-11a,jrx,final (SIGNOFF FAIL),-0.753,,0.049,0,0,,,2f1b5ef,record clean-11: top on the partition's final views; routing stage 3 markers and 1 antenna net; two ECO rounds to 0 markers; sign-off failed on slack alone (u_release.captured[1] to captured[6] through rebuffer5922 left at the die's south edge); record and levels also failed while figures were renewed
jrx-clean-11,jrx,final (SIGNOFF PASS),0.115,0.000,0.049,0,0,350281,40.6,1963b1c,record clean-11: ECO run again from the routed database with the repeater moves of 1963b1c (wire5881 rebuffer5922 wire5831 moved); 0 markers; all-register skew 0.445 ns slow 0.291 ns fast; tap skew 79 ps; insertion 4.326 ns; flat timing met; trunk pieces 18 FAIL; partition pin slew 1.748 ns FAIL; IR 0.875% 230.71 mW
jrx_link-clean-12a,jrx_link,7_3_eco (stopped),,,,0,79,,,6771d47,record clean-12: SRAM rows 0.84 um apart with lane a's row raised; 291 input diodes; global route stage setup -0.018 ns hold +0.062 ns fast (estimate); routing stage 55 markers; ECO round 1 stopped at 79 markers after its antenna round (63 Metal2 shorts to VDD via stacks on the rail 1.16 um above lane a's pins)
jrx_link-clean-12,jrx_link,7_1_grt (estimate),-0.032,-0.080,-0.086,0,,653822,57.8,1c8bae9,record clean-12: SRAM rows 0.84 um apart with lane b's row lowered; 291 input diodes; 34 delay chain nets without the tree's non-default rule (GRT-0183 on 39e3531); placed GDS clean under make check-macro-edges and refused with the rows touching (NW.b 8 and M2.b 1556 markers); stopped in the routing stage
jrx_link-clean-12,jrx_link,7_4_eco (sign-off extraction; ECO round 3 stopped),-0.002,0.000,0.046,0,0,,,0117490,record clean-12: routing stage 18 markers; ECO rounds 1 and 2 each routed every net again to 0 markers and 0 antenna nets; streamed 7_4_eco GDS: check-macro-edges 0 markers; link-antenna-strict no net above 200; sign-off 1.6d drc FAIL NW.b1 200 markers in the 0.84 um gap (y = 438.95 um)
jrx_link-clean-13,jrx_link,5_2_place (estimate),-0.058,-0.080,-0.121,,,614587,54.4,b60a44c,record clean-12: SRAM rows 1.89 um apart (lane b's row 300.51 to 437.48 um); check_floorplan passed; placed GDS: sign-off drc no NW.b1 (NW.b 1314 and pSD.b 69 between standard cells before fill); check-macro-edges 0 markers and its twin refused; placed only
jrx_link-clean-13,jrx_link,7_1_grt (estimate),0.055,0.000,-0.008,0,,654451,57.9,b60a44c,record clean-12: SRAM rows 1.89 um apart; 291 input diodes; 0 antenna nets after repair; not routed

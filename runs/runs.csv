run,level,stage,commit_or_state,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,notes
fxrx/01-floorplan,fxrx,floorplan,f384a2f + working tree,,,,,,,20761,"die 412.83 x 302.94 um from the placed partition abstract, aspect 1.36"
fxrx/02-place,fxrx,place,"f384a2f + working tree, stand-in abstract",-463.6,-144991.3,24.9,,,,32846,regions over the whole field shut out port buffers; SLVT 36.3%
fxrx/03-place,fxrx,place,f384a2f + working tree,-82.7,-82.7,22.4,,,,62189,clk_div4 scan hop behind a lockup latch; SRAM read +51.4 ps
fxrx/03-place,fxrx,place,f384a2f + working tree,0.0,0.0,26.9,485,,7550,62336,lockups beside their loads; SRAM read +45.4 ps; 10712 barred HB1 cells
fxrx/04-groute,fxrx,global route,f384a2f + working tree,0.0,0.0,26.4,6216,,,61115,crossbar slot per band: read buses over the whole column
fxrx/04-groute,fxrx,global route,f384a2f + working tree,0.0,0.0,18.8,321,,7848,56775,"crossbar per column, barred cells kept out; SRAM read +36.7 ps; east column 0 overflow"
fxrx/05-early,fxrx,early,f384a2f + working tree,,,,,,,56775,"SIGNOFF PARTIAL, 5 passed"
fxrx/03-place,fxrx,place,f384a2f + working tree,0.0,0.0,22.6,254,,7378,57124,"final: scan ports buffered; SRAM read +43.3 ps; clk_div4 +172.7 ps; SLVT 17.4%"
fxrx_intf/01-place,fxrx_intf,place,f384a2f + working tree,81.0,0.0,,,,,26042,"ideal clocks; ci-partition failed on the chain check (CKINV not passed through), fixed; early sign-off PARTIAL, 5 passed"
fxrx_intf/01-place,fxrx_intf,place,f384a2f + working tree,30.5,0.0,,,,4011.3,26481,"two corners and 10% slew margin; ideal clocks; utilization 55.1%; placed views written"
fxrx_intf/02-cts,fxrx_intf,cts,f384a2f + working tree,19.1,0.0,10.0,,,,,"LVT tree: clk_core 266.4 ps at SS over the 200 ps plan; 1479 hold buffers"
fxrx_intf/02-cts,fxrx_intf,cts,f384a2f + working tree,18.5,0.0,10.0,,,4148.1,27921,"SLVT tree: clk_core 182.5 ps, spread 5.0 ps; div2 20.8 ps and div4 19.4 ps ahead; 1202 hold buffers"
fxrx_intf/03-route,fxrx_intf,global route,f384a2f + working tree,22.4,0.0,10.0,0,,4170.7,28281,"16 edges over the adjusted capacity, all with free tracks; tightest 106% at the east word pins; 360 hold buffers"
fxrx_intf/03-route,fxrx_intf,final,f384a2f + working tree,19.7,0.0,8.6,,0,4170.7,28281,"router violations 0 at pass 6; wire 199124 um; clk_core 175.6 ps, spread 7.8 ps (flow report, SPEF)"
fxrx_intf/04-signoff-timing,fxrx_intf,sign-off timing,"f384a2f + working tree, first layout",20.7,,8.9,,,,28175,"electrical FAIL: 18 scan_en tree pins over 320 ps slew; slack and clocks PASS"
fxrx_intf/04-signoff-timing,fxrx_intf,sign-off timing,f384a2f + working tree,17.9,,8.1,,,4170.7,28281,"slack, electrical, clocks PASS; clk_core 173.9 ps, clock skew 26.9 ps, port skew 19.9 ps"
fxrx_intf/02-cts,fxrx_intf,cts,f384a2f + working tree,19.8,0.0,10.0,,,4144.5,27931,"divided clocks aimed 24 to 30 ps ahead: div2 27.9, div4 25.8 ps at the tree; clk_core 182.5 ps; 1205 hold buffers"
fxrx_intf/03-route,fxrx_intf,global route,f384a2f + working tree,21.2,0.0,10.0,0,,4176.7,28288,"11 edges over the adjusted capacity, all with free tracks; 375 hold buffers"
fxrx_intf/03-route,fxrx_intf,final,f384a2f + working tree,23.3,0.0,8.9,,0,4176.7,28288,"router violations 0 at pass 6; wire 198622 um; word to beat 27.9 ps, overhead to capture 22.3 ps at SS"
fxrx_intf/04-signoff-timing,fxrx_intf,sign-off timing,f384a2f + working tree,25.3,,8.4,,,4176.7,28288,"slack, electrical, clocks PASS; clk_core 173.9 ps, clock skew 33.5 ps, port skew 25.1 ps"
fxrx_intf/05-signoff-layout,fxrx_intf,sign-off layout,f384a2f + working tree,,,,,0,4176.7,28288,"placement, grid, routing, lvs, drc PASS (drc on 36 of 91 windows); antenna and macros N/A"
fxrx_intf/06-signoff-whole,fxrx_intf,sign-off whole,ec32e3b,25.3,0.0,8.4,0,0,4176.7,28288,"FAIL: structure, rtl, gatesim, mutants 25/30, record; 22 checks pass; power 20.23 mW, IR 0.36%"
fxrx/07-cts,fxrx,cts,9cd261a + working tree,,,,,,,,"stock tree: dividers balanced with the registers, clk_div2 words 913 ps at SS against clk_core beats 446 ps"
fxrx/07-cts,fxrx,cts,9cd261a + working tree,0.0,0.0,7.1,,,,62054,"dividers on the port, SRAM tree of its own, muxes fixed; placement estimate: SRAM to word 42.5 ps, word to beat 39.5 ps, spread 103.9 ps"
fxrx/08-groute,fxrx,global route,9cd261a + working tree,-66.6,,-48.0,453,,,,"stock repair on global-route parasitics made no progress in 8 min; replaced by repair_timing in the stage hook"
fxrx/08-groute,fxrx,global route,9cd261a + working tree,-1.3,,8.3,401,,,64622,"all overflow on free tracks; 2536 hold buffers; extraction puts the register tree 63 ps earlier than this estimate"
fxrx/09-route,fxrx,final,9cd261a + working tree,0.0,0.0,9.2,,0,8084,63724,"first routed layout: extracted SRAM to word 86 ps, word to beat 11 ps; shift hold -217 ps, mux select slew 413 ps"
fxrx/09-route,fxrx,final,9cd261a + working tree,0.0,0.0,9.2,,0,7889,64622,"extracted SS: SRAM to word 45.0 ps, word to beat 25.7 ps, clk_core spread 79.4 ps, beats 534 ps, words 508 ps; SRAM read +54.4 ps"
fxrx/09-route,fxrx,sign-off timing,"9cd261a + working tree, first layout",0.0,,7.1,,0,7889,64622,"slack, electrical, clocks PASS (SIGNOFF PARTIAL, 3 passed); netlist before the generator's divided_held register"
fxrx/09-route,fxrx,final,728fbae + working tree,0.0,0.0,0.7,470,0,8070,62259,"current RTL; extracted SS: SRAM to word 49.1 ps, word to beat 23.5 ps, spread 97.7 ps; SRAM read +48.2 ps"
fxrx/09-route,fxrx,sign-off timing,728fbae + working tree,0.0,,,,0,8070,62259,"slack PASS 42 of 42; electrical FAIL: 17 pins over slew on scan_mode nets (0.62 ns); clocks not finished"
fxrx/10-signoff-whole,fxrx,sign-off whole,9cd261a layout,0.0,0.0,7.1,,,,,"earlier layout: crossings unlisted, power and ir workload race, equiv macros (scan_in), rtl (layout older than RTL), gatesim (RTL assertions from random start); drc and mutants unfinished"
fxrx/10-signoff-timing,fxrx,sign-off timing,44bd5f4,0.0,0.0,9.8,,,,,"current RTL, scan_mode repaired: slack 42/42 PASS; electrical 2 pins at 0.333 ns over 0.32"
fxrx/11-gatesim,fxrx,sign-off gatesim,96e733b,,,,,,,,"24 of 24 runs on both netlists from random starts and all ones, after the assertion guard and the generator's delay model"
checks/08-scan-shift-fxrx-routed,fxrx,scan shift,774bc32 layout,,,,,,,,"all 8 chains shift on the routed netlists; first run found restart_count on chain 7"
fxrx/12-eco-and-rebuild,fxrx,ECO stage,da68a06,0.0,,,,0,,,"38 pins on 20 nets buffered; 0 pins over 320 ps after; setup unchanged"
fxrx/12-eco-and-rebuild,fxrx,sign-off timing,da68a06 layout,0.0,,3.8,,0,,,"slack 42/42, electrical 13/13; clocks: 3 pins 60.139 ps over 60 at TT"
fxrx/12-eco-and-rebuild,fxrx,sign-off whole (stopped),da68a06 layout,0.0,0.0,3.8,,,,,"19 checks pass; IR 2.58% VDD at the partitions' single feed node; stopped for the partition rebuild"
fxrx_intf/08-signoff-whole,fxrx_intf,sign-off whole,5e8c53b,32.5,0.0,7.9,0,0,4407.4,31257,"SIGNOFF PASS, 26 checks; 21.03 mW; IR 0.35%; 60 ps hold between clocks; utilization 60.6%"
fxrx/12-eco-and-rebuild,fxrx,sign-off timing,c0eb19a layout,0.0,,10.0,,0,7926.4,58640,"rebuilt on the budgeted partition; slack 42/42, electrical 13/13; R5 words 41.2-43.0 ps, beats 24.5-31.9 ps"
checks/09-flat-timing-routed,fxrx,flat timing,c0eb19a layouts,-0.05,,-8.8,,,,,"register paths met at both levels; three port paths open (budget reference)"
checks/10-routed-top-checks,fxrx,clock report,c0eb19a layouts,,,,,,,,"clk_core tree 107.2 ps SS; insertion 558.3 ps; crossings 75.4 ps SS; SLVT 18.5%"
checks/11-reset-xcheck-fxrx-routed,fxrx,reset check,c0eb19a layouts,,,,,,,,"35 control outputs known after reset on the routed netlists"
fxrx/13-signoff-whole,fxrx,sign-off whole,d9c777f pending; c0eb19a layout,0.0,0.0,10.0,0,0,7543.3,58640,"SIGNOFF OPEN, 27 pass; open: ir (tool: single feed node, 2.77%), clocks (19 pins at up to 61.318 ps TT); 227.15 mW; latency 9 over relocks"
checks/12-mutant-survivors,both,mutants,d7a9572,,,,,,,,"partition 29/30 and 20/20 (was 28/30, 17/20): 22, 91, 108, 109 caught in offsets, 16 argued equivalent; top 26/30 and 19/20 unchanged: 5, 7, 23, 106 argued equivalent, 4 open (long counter)"
fxrx_intf/09-hold-budget,fxrx_intf,route,95805e8 constraints,28.1,0.0,0.3,,0,4368,,"hold budget per crossing and beat A multicycle: hold buffers 5288 to 4330, routed utilization 60.6% to 60.0%"
fxrx/14-clock-tree,fxrx,sign-off timing,trial layout of 4910d4a's flow,0.0,,3.5,,,,58843,"leaves of 30: no clock pin over 57 ps at TT; clk_core spread 80.8 ps extracted, flat 87.9 ps; insertion 580.2 ps; flat ingress -1.3 ps before the SLVT port buffers"
fxrx_intf/10-signoff-whole,fxrx_intf,sign-off whole,f986959 release run,37.7,0.0,8.3,,0,4342.6,30323,"26 pass; rtl: ERROR with [[retimed]], then OPEN on its tool: row (e8bf7fa); 20.93 mW; IR 0.40%; mutants 29/30 and 20/20"
fxrx/15-signoff-whole,fxrx,sign-off whole,f986959 release run,0.0,0.0,2.5,,0,7622.1,57851,"27 pass; clocks pass (slew 38.5 ps TT); ir open (tool:); levels failed on the partition's first run; 227.28 mW"
checks/16-routed-checks,both,own checks,f986959 release layouts,0.0,,-9.2,,,,,"scan shift, reset, SLVT 17.9%, latency 9, IR 1.152%/1.554%, floorplan pass; clk_core skew 93.4 ps, insertion 600.0 ps (5 over); flat egress hold -9.2 ps FF"
checks/17-ci-time,both,ci,8af76cb,,,,,,,,"13 passed in 21 min 50 s on a clean checkout, partition sign-off running beside it for 9 minutes; 20 min 59 s at 02b6419"
fxrx/16-eco-closure,fxrx,trial layouts,969a13f (trial b),,,4.0,,,,,"trial build on the release partition: clk_core insertion 588.3 ps, skew 82.5 ps SS; beats 21.1 to 23.3 ps; 625 egress hold cells; flat egress hold +16.8 ps FF with the flow's parasitics"
checks/18-oh-count,fxrx,bench,working tree on 34d370c,,,,,,,,"oh_count passes on RTL (259 errored frames, 1538 us, 23.6 s); fails on the copy with u_intf1 OH error count bit 8 held at 0 (register 0d reads 00010000)"
fxrx_intf/11-signoff-whole,fxrx_intf,sign-off whole,34d370c release run,37.7,0.0,8.3,,0,4342.6,30323,"26 pass; rtl open (tool:, tried again); figures equal to fxrx_intf/10"
fxrx/17-signoff-whole,fxrx,sign-off whole,34d370c release run,0.0,0.0,2.5,,0,7667.6,58476,"27 pass; ir open (tool:, tried again); levels open on the partition's tool: row; slew 39.3 ps TT; 227.37 mW"
checks/19-routed-checks,both,own checks,34d370c release layouts,0.0,,2.5,,,,,"all pass: clk_core skew 82.5 ps, insertion 588.3 ps SS; flat hold +2.5 ps FF, egress hold +14.3 ps FF, ingress setup +7.6 ps SS; IR 1.152%/1.554%; SLVT 17.9%; latency 9"
checks/20-handoff-views,both,hand-off views,34d370c release layouts,,,,,,,,"make handoff 4 min on 3 threads; clk_oam 626.0 to 651.1 ps SS, 374.0 to 395.0 ps FF; OAM hold to oam_valid 172.2 ps FF"
checks/21-ci-time,both,ci,805696c,,,,,,,,"14 passed in 19 min 30 s on a clean checkout with nothing else running; mutant step 1,163 s sets the time"
checks/22-capture-hold,fxrx,own check,"34d370c release layouts, files of this commit",,,-215.1,,,,,"capture under scan_mode on clk_scan: 42 ring-to-core handshake registers miss hold (-215.1 ps SS, -148.4 ps FF), ring_out 4 SS / 14 FF; nothing else misses"
release/01-release-bars,fxrx_intf,release bars,"34d370c release layouts, files of 21d082a",37.7,0.0,8.3,,0,4342.6,30323,"SIGNOFF FAIL under --release: 27 passed, rtl failed on its tool: item alone; record 20/20"
release/01-release-bars,fxrx,release bars,"34d370c rebuilt layouts, files of eca1f19",0.0,0.0,2.5,,0,7667.6,58476,"SIGNOFF FAIL under --release: 28 passed, ir (tool:) and levels (partition's tool: row) failed; record 20/20"
release/01-rebuild,both,sign-off whole,34d370c clean checkout on a replaced machine,0.0,0.0,2.5,,0,,,"make signoff 1 h 33 min: fxrx_intf OPEN (rtl tool:), fxrx OPEN (ir tool:, levels); recorded figures equal the release run's; own checks all pass with checks/19's figures"
checks/21-ci-time,both,ci,faf1061,,,,,,,,second idle run with the locked limits beside the clone: 14 passed in 21 min 51 s; aim 20 min met in one of two idle runs
fxrx_intf/12-signoff-whole,fxrx_intf,sign-off whole,e8d5f84 clean checkout,36.0,0.0,2.8,,0,4303.1,22722,"SIGNOFF PASS, 26 passed; rtl passes with part_count named alike by both tools; lock N/A (no locked limits beside the checkout)"
fxrx/18-signoff-whole,fxrx,sign-off whole,e8d5f84 clean checkout,0.0,0.0,9.0,,0,7878.1,58666,"SIGNOFF PASS, 29 passed; ir 1.0656% VDD / 1.0706% VSS with the denser grid over the partitions; run again alone after memory ran out beside CI"
checks/23-ir-profile,fxrx,own check,"34d370c release layout; e8d5f84 release layout",,,,,,,,"drop profile of the IR check's worst nodes: release 1.0 46% M6 strap and 49% M7 strap (VDD); release 1.1 1.07% on both rails"
checks/24-capture-hold,fxrx,own check,"trial layouts of 8dce8d6 and e8d5f84",,,-0.15,,,,,"ring scan clock balance: SS met, FF 39 ring registers down to -34.2 ps; with the capture ECO only u_intf2/u_ohx.taken_seen misses, -0.15 ps FF"
checks/25-routed-checks,both,own checks,e8d5f84 clean checkout,,,2.8,,,,,"all pass except capture hold (-0.15 ps FF, one partition register); insertion 545.8 ps, skew 69.5/51.0 ps, flat hold +2.8 ps FF, ingress setup +20.2 ps SS; arrival order words 27.7-31.4 ps after SRAMs (plan 40-55)"
checks/26-ci-time,both,ci,e8d5f84,,,,,,,,"14 passed in 20 min 9 s; sign-off run beside it for its first two minutes"
checks/27-handoff-views,both,hand-off,e8d5f84 clean checkout,,,,,,,,"make handoff: views of both levels at SS, TT and FF; forwarded clk_oam slacks all positive"
release/02-release-bars,fxrx,release bars,e8d5f84 clean checkout,0.0,0.0,9.0,,0,7878.1,58666,"SIGNOFF PASS under --release: 30 passed, record 20/20"
release/02-release-bars,fxrx_intf,release bars,e8d5f84 clean checkout,36.0,0.0,2.8,,0,4303.1,22722,"SIGNOFF PASS under --release: 28 passed, record 20/20"
checks/28-capture-hold,fxrx,own check,"trial builds of 9f99b03 and c5820c1, and of c5820c1 with a beat aim of 27 ps; release layout of e8d5f84",,,-5.61,,,,,"capture hold: divided muxes' scan chain matched at SS missed at FF (722 word registers, -5.61 ps), tuned at FF met (+1.3 ps FF); arrival order: chains kept at global route put words 49.9-54.0 ps after SRAMs but flat hold -3.93 ps FF, beat aim 27 -3.24 ps FF and clk_core spread 98.0 ps; taken back"
fxrx_intf/13-signoff-whole,fxrx_intf,sign-off whole,8edf17f clean checkout,36.0,0.0,2.8,,0,4303.1,22722,"SIGNOFF PASS, 27 passed; same layout as release 1.1"
fxrx/19-signoff-whole,fxrx,sign-off whole,8edf17f clean checkout,0.0,0.0,9.1,,0,7885.7,58606,"SIGNOFF PASS, 29 passed; delay cells on the divided muxes' scan inputs"
checks/29-routed-checks,both,own checks,8edf17f clean checkout,,,3.6,,,,,"all pass; capture hold +17.1 ps SS, +2.1 ps FF; insertion 545.9 ps, skew 69.4/51.8 ps, ingress setup +15.1 ps SS; arrival order words 27.3-31.0 ps after SRAMs (plan 40-55)"
checks/30-handoff-views,both,hand-off,8edf17f clean checkout,,,,,,,,"make handoff: views at SS, TT and FF, forwarded clk_oam slacks all positive; pin map unchanged; shift output hold ring_out +134.2 ps SS, +49.6 ps FF"
release/03-release-bars,fxrx,release bars,8edf17f clean checkout,0.0,0.0,9.1,,0,7885.7,58606,"SIGNOFF PASS under --release: 30 passed, record 20/20"
release/03-release-bars,fxrx_intf,release bars,8edf17f clean checkout,36.0,0.0,2.8,,0,4303.1,22722,"SIGNOFF PASS under --release: 28 passed, record 20/20"
checks/31-ci-time,both,ci,3583a2f,,,,,,,,"14 passed in 20 min 14 s, alone on the machine; the mutant step sets the time"
checks/32-eco-lock,fxrx_intf,ECO stage,405e03f + working tree,36.0,0.0,2.8,,0,4303.3,,"two gates in two fillers, six nets routed again; through the gates +81.3 ps setup SS, +82.8 ps hold FF; ECO configurations run without --record"
checks/33-eco-bench,fxrx_intf,ECO bench,aa0ee0e,,,,,,,,"8 directed runs pass on the patched RTL; 6 altered runs fail and 2 kept pass on release 1.2 RTL; 12 of 12 mutants caught"
fxrx_intf/14-eco-signoff,fxrx_intf,sign-off whole (ECO),7cc77e8 clean checkout,36.0,0.0,2.8,,0,4303.3,22546,"SIGNOFF PASS, 28 passed; frozen 6 of 6, cells added 2, moved/removed/resized 0, nets rerouted 6"
fxrx/20-eco-signoff,fxrx,sign-off whole (ECO),7cc77e8 clean checkout,0.0,0.0,9.1,,0,7885.7,58606,"SIGNOFF PASS, 30 passed; top layout byte-equal to release 1.2, ECO partition's views and GDS"
checks/34-eco-routed-checks,both,own checks (ECO),7cc77e8 clean checkout,,,3.6,,,,,"all pass; figures of release 1.2 but flat egress hold +28.4 ps FF (+28.8), four other flat figures by 0.1 to 0.3 ps, and partition SLVT 11.8% (11.7%)"
release/04-release-bars,fxrx_intf,release bars (ECO),7cc77e8 clean checkout,36.0,0.0,2.8,,0,4303.3,22546,"signoff/fxrx_intf_eco.toml: SIGNOFF PASS under --release, 29 passed, record 20/20"
release/04-release-bars,fxrx,release bars (ECO),7cc77e8 clean checkout,0.0,0.0,9.1,,0,7885.7,58606,"signoff/fxrx_eco.toml: SIGNOFF PASS under --release, 31 passed, record 20/20"
checks/35-ci-time,both,ci,dab57e9,,,,,,,,"17 passed in 17 min 47 s (1067 s), clean clone, empty HOME, alone on the machine; ECO mutants in threads lent by the top's mutant step"
fxrx_intf/15-view-min-period,fxrx_intf,flow trial,newflow working tree,37.4,0.0,1.5,,0,,22788,"top min_period -92.1 ps from the view; flavour swap stage added (21 cells)"
fxrx/21-shift-input-hold,fxrx,flow trial,newflow working tree,0.0,0.0,10.2,,,,,"shift hold ring_in -18.4 ps SS; ECO stage shift pass, 3 delay cells, +11.7 ps after"
checks/36-fault-bench,both,bench,c967335,,,,,,,,"3 new runs pass on mended RTL and fail on release 1.3 RTL; 12 of 12 sign-off runs pass"
fxrx_intf/16-signoff-whole,fxrx_intf,sign-off whole,c967335,37.4,0.0,1.5,,0,4350.0,22788,"SIGNOFF PASS, 27 passed"
fxrx/22-signoff-whole,fxrx,sign-off whole,c967335,0.0,0.0,10.2,,0,7656.6,19901,"SIGNOFF PASS, 29 passed"
checks/37-routed-checks,both,own checks,c967335,,,-10.7,,,,,"flat hold clk_div2 -10.7 ps SS, -7.4 ps FF (439 endpoints); all other checks pass; not signed off"
checks/38-ci-time,both,ci,c967335,,,,,,,,"15 passed in 27 min 34 s (1654 s), clean clone, empty environment; over the 20 min aim"
fxrx/23-beat-step-eco,fxrx,eco,99b9a84,0.0,0.0,10.2,,0,,,"beat pass: u_intf1-3 beats 1.8-5.5 -> 23.4-25.9 ps after words (SS); quick flat timing clk_div2 hold +9.0 SS, +3.2 FF"
fxrx/24-signoff-whole,fxrx,sign-off whole,99b9a84,0.0,0.0,10.2,,0,7656.8,19901,"SIGNOFF PASS, 29 passed"
checks/39-routed-checks,both,own checks,99b9a84,,,3.2,,,,,"all pass; flat hold clk_div2 +9.0 ps SS, +3.2 ps FF"
fxrx_intf/17-signoff-whole,fxrx_intf,sign-off whole,ce18771,37.4,0.0,1.5,,0,4350.0,22788,"SIGNOFF PASS, 27 passed; figures equal to fxrx_intf/16"
checks/40-hunt-hold,fxrx_intf,bench,30586e0,,,,,,,,"bench hunt_hold (offsets run) passes on the RTL, fails on mutant 109 with 3 errors; model holds the first cycles of a hunt after VERIFY or LOCKED"
release/05-release-bars,fxrx_intf,make signoff clean checkout,7b6f203,37.4,0.0,1.5,,0,4350.0,22788,"SIGNOFF PASS, 27 passed; figures equal to fxrx_intf/16"
release/05-release-bars,fxrx,make signoff clean checkout,7b6f203,0.0,0.0,10.2,,0,7656.8,19901,"SIGNOFF PASS, 29 passed; checks-routed all pass with the figures of checks/39"
release/05-release-bars,fxrx_intf,release bars,30586e0,37.4,0.0,1.5,,0,4350.0,22788,"SIGNOFF PASS, 28 passed, record 20 of 20; one mutant survivor (16)"
release/05-release-bars,fxrx,release bars,30586e0,0.0,0.0,10.2,,0,7656.8,19901,"SIGNOFF PASS, 30 passed, record 20 of 20"
checks/41-ci-time,both,ci,30586e0,,,,,,,,"15 passed in 16 min 22 s (982 s), clean clone, empty environment, new machine; under the 20 min aim"
checks/42-model-lock-falls,fxrx,model harness,"RTL of a9451ea, model and tests of the commit that adds this row",,,,,,,,"unit tests 31 passed (5 of 6 new fail on the previous model); harness 10 passed in 84 s: five cases at CORR_OFFSETS 40 and 10, hits taken, locks and relocks equal the model's"
fxrx/25-arrival-order,fxrx,trial route and ECO,"7b4033a with the global-route rule of c5820c1, separate working tree",,,,,,,,"words 60.1-65.2 ps after the SRAMs (two buffers a chain); u_intf3 beats 12.5 ps after its words at FF; flat hold FF -10.5 ps on 336 endpoints (sign-off extraction); not taken"
fxrx/25-arrival-order,fxrx,route and ECO,ba11ff8,,,,,,,,"words 42.3-45.8 ps after the SRAMs; beats 23.3-26.7 ps after the words at SS, 24.6-28.9 at FF; clk_core spread 84.5 ps at the route hook; final DEF byte-equal between trial and main builds"
fxrx_intf/18-signoff-whole,fxrx_intf,sign-off whole,ba11ff8,37.4,0.0,1.5,,0,4350.0,22788,"SIGNOFF PASS, 27 passed; figures equal to fxrx_intf/16"
fxrx/26-signoff-whole,fxrx,sign-off whole,ba11ff8,0.0,0.0,9.7,,0,7662.0,19901,"SIGNOFF PASS, 29 passed; 179.25 mW; IR 1.09%; clock slew 39.0 ps TT"
checks/43-routed-checks,both,own checks,ba11ff8,,,3.2,,,,,"all pass; flat hold clk_div2 +6.8 ps SS, +3.2 ps FF; clk_core skew 77.7 ps SS; SRAM-pin setup +31.9 ps SS"
release/06-release-bars,fxrx_intf,release bars,"ba11ff8 layouts, files of 8368b36",37.4,0.0,1.5,,0,4350.0,22788,"SIGNOFF PASS, 28 passed, record 20 of 20; one mutant survivor (16)"
release/06-release-bars,fxrx,release bars,"ba11ff8 layouts, files of 8368b36",0.0,0.0,9.7,,0,7662.0,19901,"SIGNOFF PASS, 30 passed, record 20 of 20"
release/07-clean-rebuild,both,make signoff clean checkout,84e5f4b,,,,,,,,"69 min: fxrx_intf SIGNOFF PASS 27, fxrx SIGNOFF PASS 29, own checks all pass; both final DEFs byte-equal to the release build; signoff.csv unchanged"
checks/44-ci-time,both,ci,84e5f4b,,,,,,,,"15 passed in 17 min 34 s (1054 s), clean clone, empty environment"
checks/45-model-relocks,both,model tests,7b60d5e,,,,,,,,"55 passed at CORR_OFFSETS 40, 14 and 10; model now counts a lone frame start before the confirmation as a failed attempt; RTL lock state equals the model's at every edge; relocks case: three alignments each starting at the model's edge, latency 9 in each; two RTL mutants fail it"
checks/46-ci-time,both,ci,0f7de49,,,,,,,,"15 passed in 33 min 22 s (2002 s), clean clone, empty environment, on a replaced machine, where ace6e75 took 2105 s (1054 s for 84e5f4b on the previous machine, checks/44)"
release/08-rebuild-replaced-machine,both,make signoff clean checkout,a84a1c4,,,,,,,,"109 min on a replaced machine: fxrx_intf SIGNOFF PASS 27, fxrx SIGNOFF PASS 29, own checks 13 of 13 pass with checks/43 figures; signoff.csv unchanged"

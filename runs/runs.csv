run,commit,stage,wns_ps,tns_ps,hold_ps,trial_route_wns_ps,overflow_tracks,drc,area_um2,instances,note
place-r0,98a441e,placement,-54.9,-592.7,,,,,15220.9,108011,design repair only; core_clk -54.9 and half_clk -1.6 at SS
place-r1,6612906+,trial route,met,0,-12.7,-158.7,53293,,15258.3,108344,timing repair at placement; trial route congested over the store banks on M6
place-r2,6612906+,trial route,met,0,-13.8,-147.6,74018,,15238.4,108196,placer given the trial route's reduced capacity; more congestion; rejected
place-r3a,6612906+,placement (failed),,,,,,,,,gap blockage kept in the floorplan; check_placement failed on 2808 end caps under it
place-r3,6612906+,trial route,met,0,-14.7,-17.1,51437,,15239.3,108298,gaps beside the store banks held to 30% during global placement
place-r3b,6612906+,trial route,met,0,-13.4,-41.7,56267,,15201.2,107676,store banks one M4 pitch lower to stay inside the core
place-r4,15bebbb,trial route,met,0,-17.8,-28.2,56374,,15274.9,108474,RTL at 15bebbb; trial route misses on the twiddle table reads
place-r5,15bebbb+,trial route,38.3,0,-13.0,3.0,56210,,15280.3,108442,setup repair with 30 ps in hand
lanes-2,f81ae2e,trial route,44.3,0,-14.8,8.5,57906,,13691.9,95792,LANES=2
lanes-3,f81ae2e,trial route,40.7,0,-14.1,-40.9,50610,,14728.9,103397,LANES=3; trial route misses on lane 2's twiddle table reads
lanes-4,f81ae2e,trial route,38.3,0,-13.0,3.0,56210,,15280.3,108442,LANES=4; the same layout as place-r5
lanes-5,f81ae2e,trial route,39.7,0,-14.8,-28.7,85520,,17161.9,122476,LANES=5; 0.3% of the die over what detailed routing can fill
ci-1,e4fed30,trial route,38.3,0,-13.0,3.0,56210,,15280.3,108442,clean clone with .ci/run; LANES=4; bench failed at test=short_reset; 12 min 6 s
ci-2,f0134e8,trial route,44.3,0,-14.8,8.5,57906,,13691.9,95792,clean clone with .ci/run; LANES=2; bench failed at test=short_reset; 10 min 9 s
ci-3,d2deb0d,trial route,44.3,0,-14.8,8.5,57906,,13691.9,95792,clean clone with .ci/run and an empty HOME; LANES=2; bench failed at test=short_reset; 9 min 6 s
cts-r0,9d433ff+,clock tree,38.8,0,9.8,,,,14456.6,100999,SRAM clock pins taken off before the tree and put on the nearest leaf after; 118 ps clock slew; rejected
cts-r1,9d433ff+,clock tree,31.2,0,10.0,,,,14209.7,99939,SRAM clock pins on the tree builder's own leaves; skew 16.5 ps at SS; SLVT 16.7%
route-r0,1f14e35+,detailed route,23.5,0,-1.9,8.0,0,0,14209.7,99939,no repair on the global routes; hold missed at 4 endpoints after extraction
route-r1,1f14e35+,detailed route,29.0,0,7.4,8.0,0,0,14383.4,101412,setup and hold repaired on the global routes; every clock met at SS and FF; 2 min 17 s
scan-1,f5fa319+,trial route,42.5,0,-12.5,13.2,61362,,13669.6,95055,16 scan chains stitched after global placement with 1 lockup latch; placed HPWL +2.2%; check-flow fails on 32 unconstrained scan endpoints of the functional mode
power-r1,3277db4,detailed route,16.6,0,5.9,,0,0,14786.5,103379,config unit register and queue gates; idle cell power 21.4% to 6.8% of full load (estimate)
signoff-r1,88a1a47,sign-off (stopped in drc),met (func),0,-100.0 (shift),,0,0,14593.9,103022,"first whole run; lvs wells, shift-mode hold, port buffers, scan port budgets and IR drop failed"
final-1,dba7fff,ECO after detailed route,28.8,0,8.6,5.2,0,0,14607.4,102663,"RTL 3277db4; port buffers, fe_clk shift balance (6 buffers), fill, 16 shift-mode hold ECO buffers; every clock met at SS and FF; 7 min 9 s to GDS on 8 threads"
fix-1,37ddc7a+,ECO after detailed route,30.9 (max_delay -21.4),-24.0,6.1,,0,0,,104087,functional scan port budget 0.30 ns in place of 0.37 ns; the new placement needed 31 shift-mode hold buffers and the two scan inputs into fe_clk flops missed by 21.4 ps; rejected
signoff-r2,dba7fff,sign-off (stopped in drc),-12.1 (func max_delay),-23.8,met,,0,,14607.4,102663,on final-1; all signoff-r1 failures gone; setup/func/SS fails at 2 scan inputs into fe_clk flops; stopped after 72 min with drc at 20 of 107 windows
ci-2,37ddc7a,ECO after detailed route,28.8,0,8.6,5.2,0,0,14607.4,102663,clean clone with .ci/run and an empty HOME; 6 of 6 steps passed; 25 min 14 s beside a whole sign-off run
ci-3,152040c,ECO after detailed route,28.8 (max_delay -9.5 listed),0,8.6,5.2,0,0,14607.4,102663,clean clone with .ci/run and an empty HOME; 6 of 6 steps passed; routed DEF equal to final-1; 25 min 56 s beside a whole sign-off run
signoff-r3,152040c,sign-off (whole),-12.1 (func max_delay),-23.8,0.1 (shift TT),,0,0,14348.2,102663,"on final-1; SIGNOFF FAIL: gatesim final/test=streams timed out at 20 min; open: ir 3.63%/3.04%, slack (scan inputs), goals; drc and lvs pass; 78 min at -j 10"
gatesim-r1,152040c+,sign-off (gatesim only),,,,,,,,,patience 2; 22 of 22 pass; the routed netlist's 1 ms stream run takes 30 to 31 min
power-r2,ddc49f8,clock tree,48.3,0,,,,,,,FIFO macro clocks gated; FIFO macro 4.43 to 0.13 mW in the transform window at TT (estimate); core_clk mean insertion 278.1 to 327.5 ps at SS
reset-r1,7ca84fc,four-state simulation,,,,,,,,,rpt_valid cleared without a clock; RTL 20 of 20 and synthesized netlist 20 of 20 pass the stricter reset run (145 unknown samples before)
scan-r2,1711efa+,ECO after detailed route,39.9 (sign-off),,21.7 (scan_in FF),,,0,,,chains begin and end on core_clk; functional scan_in setup at SS -12.1 to +93.5 ps in sign-off
eco-r1,73b4280+,ECO after detailed route,28.8,0,8.7 (sign-off FF),,,0,,,on final-1 with the guard off; shift hold at TT +0.1 to +10.3 ps in sign-off; 39 buffers at 29 endpoints
grid-r1,b001195+,ECO after detailed route,15.9,0,,,,0,,,west-edge straps; sign-off IR VDD 3.63 to 3.03% (now at a clock buffer beside store bank 5) and VSS 3.04 to 2.30%; M7 28.1%
int1,326b9ff+,ECO (failed),18.0,0,1.8,,0,0,,101911,"first integrated layout; ECO stopped with 156 endpoints under its 11 ps margin, above the limit of 100"
eco-r2,73b4280,ECO after detailed route,18.0 (sign-off 23.4),0,8.5 (sign-off shift FF),,0,0,,,on int1; both modes at SS TT FF; 174 buffers at 165 endpoints in 4 rounds; sign-off slack 42 of 42 pass; electrical failed on a scan enable slew of 350 ps
grid-r2,1f8fa1d,detailed route,34.5,0,,,0,0,,,row-end M5 straps; estimated local rail drop beside bank 5 5.2 to 0.6 mV
signoff-r4,cb92886,sign-off (whole),35.1,0,7.6 (FF),,0,0,14501.6,103496,make signoff from a clean checkout; SIGNOFF PASS with 28 checks; IR 2.66%/2.03%; every project step passed; 85 min at -j 10 for the sign-off step
release-1,36be2f5 (layout of cb92886),sign-off (whole; release bars),35.1,0,7.6 (FF),,0,0,14501.6,103496,signoff run --release on the layout of signoff-r4; SIGNOFF PASS with 29 checks; record 22 of 22 figures equal; 76 min at -j 10
breakdown-r1,36be2f5 (layout of cb92886),breakdown,35.1,0,7.6 (FF),,0,0,14501.6,103496,"make breakdown on release 1.0's build; hold 7,602; repair 6,991; full-load power 28.52 mW with wires, 23.46 mW without"
floorplan-r1,9da0f83+,placement and trial route,-67.1,,,-67.1,112275,,,,"report-unit region by the east edge; mirrored placement; trial route -37 to -67 ps; not kept"
recovery-T2,9da0f83+,ECO,23.9,0,11.0 (FF),,0,0,,100599,"HB4 alone for hold repair; hold 4,735; router violations 0"
recovery-T3,9da0f83+,ECO,21.4,0,11.0 (FF),,0,0,,,"scan chains reordered by clock leaf; hold 4,711; tree-stage hold 5,254 to 1,521 buffers"
recovery-T5,caab4a7+,ECO,31.9,0,11.0 (FF),,0,0,,98424,"HB4, reorder, SRAM clock lead, 70 ps tree slew; hold 2,888; flow on the router's extraction"
recovery-I1,caab4a7+,ECO and sign-off slack,26.1 (sign-off),0,7.8 (sign-off shift FF),,0,0,,98202,"setup under the 30 ps floor in sign-off; HB4 at an SRAM address pin over its slew and cap limits; 26.77 mW"
recovery-I3,ec867be+,ECO and sign-off slack,32.5 (sign-off),0,9.7 (flow FF),,0,0,,98410,"sign-off slack 42 of 42, electrical 13 of 13; SRAM clock pins on branching nets 104 ps slew at TT; 26.80 mW"
recovery-I4,86fc48a,ECO,36.9,0,9.7 (FF),,0,0,,98375,"only chained SRAM clock pins moved up; clock-pin slew 35.5 ps at TT; hold 2,641; SLVT 6.7%"
signoff-r5,86fc48a,sign-off (whole),37.1,0,9.6 (FF),,0,0,14085,98375,"make signoff RECORD=1 from a clean checkout with the lock beside it; SIGNOFF PASS with 28 checks; IR 2.62%/2.06%; 7 of 7 project steps; 93 min; release 1.1"
release-1.1,86fc48a,sign-off (whole; release bars),37.1,0,9.6 (FF),,0,0,14085,98375,"signoff run --release on the layout of signoff-r5; SIGNOFF PASS with 29 checks; lock passed; record 22 of 22 figures equal; 72 min at -j 10"
eco-trial-r1,36d137e,metal-only ECO (trial; sign-off),32.1,0,9.2 (FF),,0,0,,,"in the record run signoff-r7: 30 gates and 2 flops on spares; 74 nets rerouted, 0 router violations, 93105 held nets unchanged; stage setup +31.5 ps at SS; routed behaviour run passes; sign-off of frozen, equiv, rtl, timing, layout, decks and function: 24 of 24 checks passed (PARTIAL as --only gives); 0 cells added, removed, moved or resized; setup +32.1 ps at SS, hold +9.2 ps at FF; first sign-off killed by out of memory beside the release run, run again alone"
signoff-r6,9b5a229,sign-off (whole),40.1,0,9.2 (FF),,0,0,14308,98260,"make signoff RECORD=1 from a clean checkout with the lock beside it; SIGNOFF PASS with 28 checks; 1944 spares; 26.850 mW; breakdown and scan-shift failed on counting spares and passed on the same build at dffe6b3; record of release 1.2"
signoff-r7,36d137e,sign-off (whole),40.1,0,9.2 (FF),,0,0,14308,98260,"make signoff RECORD=1 from a clean checkout with the lock beside it; SIGNOFF PASS with 28 checks; base byte for byte as signoff-r6; 1944 spares; 26.850 mW; 9 of 10 project steps (the trial sign-off ran out of memory beside the release run and was run again alone); record of release 1.2"
release-1.2,36d137e,sign-off (whole; release bars),40.1,0,9.2 (FF),,0,0,14308,98260,"signoff run --release on the layout of signoff-r7; SIGNOFF PASS with 29 checks; lock passed; record 22 of 22 figures equal; 92 min at -j 7"
grade-1500-r1,b066072,sign-off (slack; electrical; clocks),45.6,0,9.8 (FF),-17.3,0,0,,99187,"first 1.5 GHz layout on the 1.35 GHz settings; bench passes at 666 ps; early sign-off passes; IR estimate 18.5 mV with the grade's powers"
grade-1500-r2,a95e664,ECO stage,32.7,0,9.7 (FF),,0,0,,100290,"M5 straps 0.984 um for the grade; IR estimate 17.1 mV; first global routes overflowed 99502 tracks, final 0; 160 pins moved"
grade-1500-r3,0853481,placement,29.3,0,,,,,,94947,"pins of RTL freeze from flow/frozen_pins.tcl; floorplan check 72 of 72"
signoff-1500-r1,0853481,sign-off (whole),35.1,0,9.7 (FF),,0,0,14469,99114,"make signoff GRADE=1500 RECORD=1 from a clean checkout with the lock beside it; SIGNOFF PASS with 28 checks; IR 2.76%; checks and handoff rerun at bdc6f22 and passed; trial steps failed for want of the change file"
release-1.3,0853481,sign-off (whole; release bars),35.1,0,9.7 (FF),,0,0,14469,99114,"signoff run --release on the layout of signoff-1500-r1; SIGNOFF PASS with 29 checks; lock passed; record 22 of 22; 76 min at -j 8"
eco-trial-1500-r1,ecef808,metal-only ECO (trial; stage),15.9,0,9.9 (FF),,0,0,,,"on the base of signoff-1500-r1 in the main checkout; 31 gates and 2 flops; 66 nets rerouted on M2 to M7, 0 router violations; behaviour, chain check and shift pass; sign-off and DRC draws not run"
mends-r1,6fe813e,bench (RTL),,,,,,,,,"sequence start above point A and the ramp of a running profile; bench run start_prb_seed fails on c9dc4d9 (beat 3) and with the old ramp (beat 89), passes on the mended RTL; coverage 99.5/99.1%, mutants 29 of 30"
relayout-r1,0aae991,sign-off (whole; 1.35 GHz),44.4,0,9.8 (FF),,,0,15119,101912,"both grades with the mended RTL at THREADS=7; 1.35 GHz SIGNOFF PASS with 28 checks, handoff model comparison failed; placement gate -11.5 ps; chain count; 1.5 GHz VT floor error and floorplan utilization 59.04%; all fixed before release 1.4"
signoff-r8,6614157,sign-off (whole),49.7,0,9.7 (FF),,0,0,14772,100797,"release 1.4, 1.35 GHz: make signoff RECORD=1 from a clean checkout with the lock beside it; SIGNOFF PASS with 28 checks; project steps 8 of 8; IR 2.665%; 56 min at -j 10"
signoff-1500-r2,ea2b9e2,sign-off (whole),36.9,0,9.9 (FF),,0,0,14988,104223,"release 1.4, 1.5 GHz: make signoff GRADE=1500 RECORD=1 in the clone of signoff-r8 pulled to ea2b9e2; SIGNOFF FAIL: clocks (slew 60.99 ps at TT on 11 config register clock pins, limit 60); 27 groups passed; project steps 8 of 8; figures not taken as the record"
leaf-drive-r1,0c9c9ea+,detailed routing,40.6,0,9.7 (FF),-72.7,0,0,15289.0,104524,"1.5 GHz with the clock tree leaf drive (committed as e8c070c): 29 leaves raised a size; routed clock pins 48.1 ps at most at TT in a one-off timing session (signoff-1500-r2: 61.0); 1.35 GHz raised none and rebuilt its final DEF unchanged"
signoff-1500-r3,e8c070c,sign-off (whole),38.0,0,9.7 (FF),,0,0,15030,104524,"release 1.4, 1.5 GHz: make signoff GRADE=1500 RECORD=1 from a clean checkout of e8c070c (pulled to b5049f1 before the sign-off step) with the lock beside it; SIGNOFF PASS with 28 checks; clock slew 48.0 ps at TT; project steps 8 of 8; IR 2.765%; about 64 min at -j 12"
release-1.4,b5049f1 (layout of 6614157),sign-off (whole; release bars),49.7,0,9.7 (FF),,0,0,14772,100797,"1.35 GHz: signoff run --release on the layout of signoff-r8, rebuilt with the same final DEF at e8c070c in the clone of signoff-1500-r3; SIGNOFF PASS with 29 checks; lock passed; record 22 of 22; about 62 min at -j 12"
release-1.4-1500,ce60b92 (layout of e8c070c),sign-off (whole; release bars),38.0,0,9.7 (FF),,0,0,15030,104524,"1.5 GHz: signoff run --release on the layout of signoff-1500-r3 in its clone; SIGNOFF PASS with 29 checks; lock passed; record 22 of 22; about 47 min at -j 12"

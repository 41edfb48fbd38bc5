run,date,commit or netlist,stage,wns_ps,tns_ns,hold_ps,overflow,drc,area_um2,note
A,2026-12-20,netlist before 00:18,place,-105.2,-20.06,,2%,,10492,first floorplan and flow
B,2026-12-20,netlist before 00:18,place,-120.1,-44.77,,2%,,10497,south data pins in slices over the merge pairs
C,2026-12-20,netlist before 00:18,place,-165.9,-117.41,,8%,6130 predicted,10554,tracker registers held in the band by a region
D,2026-12-20,netlist before 00:18,place,-106.0,-40.40,,4%,,10614,placement density 0.78
000,2026-12-20,netlist 00:18,place,-182.0,-5.21,,2%,,10542,committed flow after one setup repair; worst path rpt1_valid to u_tracker.compare_line
001,2026-12-20,netlist 00:23,place,-33.7,-1.70,,2%,,9752,committed flow; port registers 155-170 um from their pins
002,2026-12-20,netlist 00:23,place,6.9,0,,2%,,9642,ports counted in both placements and timed placement on; scan_en buffer tree; 1.6% SLVT leaked in placement
003,2026-12-20,netlist 00:23,place,-13.1,-0.09,-7.3,2%,,9844,barred cells set before placement; no SLVT
004,2026-12-20,netlist 00:38 (1bbefe5f41da),place,-26.5,-2.74,-7.6,2%,,9953,flow of 003; rptN_valid to tracker compare registers
005,2026-12-20,netlist 00:38 (1bbefe5f41da),place,25.7,0,-7.4,2%,,9908,second setup repair with SLVT; 3.8% SLVT
006,2026-12-20,netlist 00:38 (1bbefe5f41da),place,26.9,0,-7.5,2%,,9932,fanout limit 32; scan_en tree at most 32 loads a net; 4.7% SLVT
007,2026-12-20,e02531b (a0edc1a34239),place,51.4,0,-6.9,3%,,10302,flow of 006 on the committed RTL; 9.4% SLVT; placed netlist proved equal to the RTL
008,2026-12-20,netlist 00:38 (1bbefe5f41da),floorplan,,,,,,,M8 and M9 mesh tried four ways; PDN-0179 each time; grid stays on M9
009,2026-12-20,netlist 01:04,place,3.9,0,-3.2,3.2%,,9727,flow of 006; strap pitch 8.64 left 3.0% of the row area without supply; no SLVT needed
010,2026-12-20,netlist 01:16 (3bc7b7a50e91),place,11.3,0,-3.2,1.7%,,9867,strap pitch 6.48 with a check of row area lost to the grid; 3.2% SLVT; equivalence inconclusive as for its synthesized netlist
011,2026-12-20,eda1a45,place,-1.8,-0.0018,-0.0,7617 tracks (global route),,9797,flow of 010 on the committed RTL from a clean clone; 3.6% SLVT; placed netlist proved equal to the RTL; 16 chains of 956 to 957
012,2026-12-20,eda1a45,cts,4.1,0,10.0,,,10382,clock tree from the die centre; SRAMs on own buffers 41-85 ps ahead at SS; 4812 hold buffers; port registers within 18.4 ps of the mean
013,2026-12-20,eda1a45,route,-160.1,-3.274,-72.0,101 tracks on 85 edges,79,10589,first route to GDS on an earlier tree; M6 shorts along the M9 strap over merge data macro 6; routing and LVS fail
014,2026-12-20,b8276a4,signoff,6.5,0,6.1,34 edges (global route),0,10871,first whole sign-off from a clean clone; FAIL on ir (33.0%) electrical (201 ports without buffer; 11 slew pins) and record
015,2026-12-20,f208ae5,signoff,-3.9,-0.033,5.5,27 edges (after repair),0,11083,whole sign-off from a clean clone; FAIL on ir (33.2% VDD) slack (-3.9 ps on 11 endpoints) electrical (41 slew pins; 37 ports); routing DRC LVS clean
016,2026-12-20,f208ae5 with a changed routing stage,route,,,,,,,port buffers before and after the repairs (694 and 264); detailed route stopped on DRT-0307 (a supply pin on a new port net); change taken back
017,2026-12-20,f208ae5 layout with feed points of ae037c0,signoff (power and ir only),,,,,,,drop 33.2% VDD and 34.0% VSS against 3%
018,2026-12-20,work tree after 418f2b8,signoff (power ir slack electrical),31.2,0,9.8,24 edges (after repair),53,,M8 mesh between the rails; port buffers at placement; chains in tree order; IR 13.9% VDD 11.6% VSS; slack and electrical pass
019,2026-12-20,work tree after 418f2b8 (M9 2.0 um; M8 0.54 um; mask macro moved),signoff (power ir slack electrical),1.3,0,9.3,62 edges (after repair; 105 first),0,,denser mesh: IR 8.4% VDD 7.9% VSS; 7 slew pins; grid not kept
020,2026-12-20,976ace3 (clean clone),route,,,,24 edges (after repair),41,,two repair passes of the detailed router on run 018 layout: 53 to 33 to 41 violations; stopped before sign-off
021,2026-12-20,work tree after 418f2b8 with the flow of 063b5c3,signoff (slack electrical routing),-1.1,-0.003,9.2,24 edges (after repair; 25 first),0,,routing clean; setup -1.1 ps on 3 endpoints; 8 slew pins; kept
022,2026-12-20,work tree ECO stage on copies of the bases of runs 015 and 018,eco,-236,-2.905,34.9,,53 (base),,239 cells added 0 moved; frozen PASS; equiv FAIL (1134 registers); setup misses in every patch variant
023,2026-12-20,063b5c3 (clean clone),signoff,-1.1,-0.003,9.2,24 edges (after repair; 25 first),0,10877,whole sign-off: OPEN with 25 passed; open ir (13.7% VDD 11.6% VSS) slack (-1.1 ps on 3 endpoints) electrical (8 slew pins); every own check passed
024,2026-12-20,7f77eec (ECO on the base of run 023),eco (frozen equiv routing),-240.2,-17.45,10.7,,0,,235 cells added 0 moved; frozen and routing PASS; equiv FAIL (1122 registers); scan and reset checks pass
025,2026-12-20,work tree at 80008f3 on the frozen RTL's netlist,route and post-route,+12.7 (extracted; -47.4 on global routes),-0.234 (global routes),7.9,64 edges (after repair; 88 first),0 at routing; 2 shorts after the post-route repair,,port buffers at their pins; extracted setup +12.7 ps (run 023 -3.3 ps by the same extraction); 22 slew pins found; post-route router did not close
026,2026-12-20,84804d9 (clean clone from 80008f3; the post-route stage rerun at ba4437b and dc9e6df),signoff,+19.0,0,9.1,4 edges (after repair; 13 first),0,10812,whole sign-off: OPEN with 27 passed; open ir (13.7% VDD 11.6% VSS); every own check passed; ECO patch 573 cells stops at its 300-cell bound
027,2026-12-20,work tree taken in by 08a9d1c (ECO on the base of run 023; cell bound lifted),eco (frozen equiv routing),-303.2,-27.51,10.7,,12486 (sign-off routing),,exact patch 567 cells (782 added with repair) proved equal at 21030 points; frozen PASS; equiv proves all 15587 registers; routing FAIL
028-b1,2026-12-21,work tree on 3d26c4c with the kept memory hold (54714 cells),route (first global route),,,,313 edges first (M2 304),,,strip above the merge row and slot below it; stopped at the 100-edge limit
028-bx,2026-12-21,as 028-b1,route (first global route),,,,306 edges first,,,placer swelling coefficient 4 and routability check at 0.5: placer estimate better; router count unchanged
028-by,2026-12-21,as 028-b1,cts and first global route,-51.6 (cts),-4.43 (cts),,1115 edges first,,,x 62 to 132 um of the upper band held to 70%: worse
028-b2,2026-12-21,d6e08dc (54843 cells),route,-174.4 (global routes before repair),,,65 first; 251 after repair,about 260 after 10 router passes (M6 shorts),,flow of run 026 with the edge limit lifted to 300 to try detailed routing; stopped
028-b3,2026-12-21,d6e08dc,route,,,,65 first; 177 after repair,about 260 after 9 router passes,,setup repaired to -30 ps on global routes; stopped
028-b4,2026-12-21,d6e08dc,route and post-route,-69.6 (global routes),-2.13 (global routes),5.8 (global routes),65 first; 177 after repair,86 left; extraction refused the shorts,,and hold to 5 ps on global routes
028-b5,2026-12-21,d6e08dc,route (first global route),,,,1162 edges first,,,15% M6 reserve everywhere
028-b6,2026-12-21,d6e08dc,route and post-route,-30.0 (extracted before post-route repair),,,41 first; 66 after repair,0 at routing; post-route reroute of 2518 nets not closed after 10 min,,x 118 to 140 um held to 60% in placement with -30 and 5 ps; post-route stopped by hand
028-b7,2026-12-21,d6e08dc,route (first global route),,,,1022 edges first,,,b6 and 25% of M6 taken over x 118 to 140 um
028-b8,2026-12-21,d6e08dc,route,,,,41 first; 93 after repair,54 after 24 router passes,,b6 with setup repaired to 0 on global routes; stopped
028-b9,2026-12-21,d6e08dc,route and post-route (first round),-82.0 (extracted before post-route repair; -24.9 after its sizing),-4.33 (global routes),-13.7 (fast; global routes),41 first; 55 after repair,0 at routing after a repair pass; post-route stopped with 56 after its repair passes,,b6 with setup repaired to -10 ps on global routes (the committed settings)
029,2026-12-21,"4e652d4 (ECO stage on the route-stage database of 028-b9, finished by hand)",eco (patch and repair),-795.4 (global routes after the patch; -537.2 after repair),-10.18 (after repair),,,,,patch 72 cells proved equal at 21055 points; repair added 313 cells that could not be legalized (977 sites short); stage stopped
030-p1,2026-12-21,d6e08dc (028-b9 tree database; route stage of 142c743 with timing probes),route (to the incremental reroute),-106.4 (global routes after reroute; -1.7 before),,,76 after two more rounds,,,probe: repair undone by the reroute's detours
030-p2,2026-12-21,d6e08dc (028-b9 tree database; route stage of 142c743 with timing probes),route (to the incremental reroute),,,,111 after repair,,,probe: hold margin 0 padded 1964 ends with 2182 buffers; stopped
030-p3,2026-12-21,d6e08dc (028-b9 tree database; route stage of 142c743 with timing probes),route (to the incremental reroute),,,,122 after repair,,,probe: hold margin -0.01 ps; no hold buffer; stopped
030-v1,2026-12-21,d6e08dc (flow of 911e355),route and post-route,+8.9 (extracted after post-route; -32.4 before),0.0,+2.2 (fast; +7.7 slow),9 first; 12 after repair,0,35637,data macro 6 faces east; compare registers behind two clock buffers; the router's own repair loop
030-v1b,2026-12-21,d6e08dc (v1 tree database),route (repaired global routes),-160.4 (repaired global routes),,,9 first; 13 after repair,,,setup repaired to 0 on global routes; stopped before detailed routing
030-v1c,2026-12-21,d6e08dc (flow of 84c60c6),post-route (from v1's routing),+0.8 (extracted),0.0,+2.5 (fast; +29.1 slow),,0,,one clock buffer on each of the 24 leaves of the compare registers
030-v2,2026-12-21,d6e08dc (flow of a3f9bd3),post-route (from v1's routing),+0.8 (extracted),0.0,+2.6 (fast; +29.1 slow),,0,,leaves bounded: 22 of 24 buffered
031-a,2026-12-21,"423d52c patch on 030-v1 (ECO stage of 911e355)",eco,-176.2 (global routes after repair; -612.7 before),-3.43,,,,,sizing only; 264 cells added; legalizer 542 sites short; stopped
031-eco1,2026-12-21,"423d52c patch on 030-v1 (ECO stage changed by hand)",eco,-47.0 (global routes after repair; -612.7 before),,,,967 after the 600 s bound,,all filler out; buffers allowed; 467 cells added; stopped
031-eco2,2026-12-21,"423d52c patch on 030-v1 (ECO stage changed by hand)",eco,-70.0 (global routes after repair),-1.71,-0.6 (fast),,751 after the 600 s bound,,filler out within 4 um; 438 cells added; stopped
032-v1c,2026-12-21,"84c60c6 (work tree; layout of 030-v1c)",signoff,+1.6,0,2.5,12 edges (after repair; 9 first),0,,whole sign-off: FAIL with 25 passed; failed clocks (two compare registers 58.7 ps after the mean); open ir; every own check passed
032-v2,2026-12-21,"a3f9bd3 (work tree; layout of 030-v2)",signoff,+3.0,0,2.8,12 edges (after repair; 9 first),0,10948,whole sign-off: OPEN with 27 passed; open ir (13.75% VDD 11.59% VSS); every own check passed; views built
033-a,2026-12-21,"423d52c patch on 030-v2 (ECO stage, work tree)",eco (before repair),-631.0 (global routes),,,,,,pins weighted by fan-out; old site search; cells up to 160 um from their targets
033-b,2026-12-21,"423d52c patch on 030-v2 (ECO stage, work tree)",eco (before repair),-326.9 (global routes),,,,,,site search over 40 um; cells at most 19 um from their targets
033-c,2026-12-21,"423d52c patch on 030-v2 (ECO stage, work tree)",eco (after repair),,,,,,,repair on every net: 189 buffers on 84 nets; legalizer 929 sites short; stopped
033-d,2026-12-21,"423d52c patch on 030-v2 (ECO stage, work tree)",eco,-81.5 (global routes; base -81.5),-0.91,+1.5 (fast),,1 after the 600 s bound,,repair on the patch's nets only: 71 cells added; 0 moved; stage failed on the short
033-e,2026-12-21,"423d52c patch on 030-v2 (ECO stage of f194e1d)",eco,-81.5 (global routes; base -81.5),-0.91,+1.5 (fast),,0,,one router round on the short's signal net; 71 cells added; 0 moved; stage passes
034-base,2026-12-21,"363c96b (clean clone; make signoff)",signoff,+3.0,0,2.8,12 edges (after repair; 9 first),0,10948,release run: base to GDS in 42 min; whole sign-off OPEN with 27 passed; open ir (13.75% VDD 11.59% VSS); every own check passed; all figures equal to 032-v2; views built
034-eco1,2026-12-21,"363c96b (ECO stage on 034-base; copy)",eco (early sign-off),-68.3,,,,0,,71 cells added; 0 moved; sign-off slack and electrical FAIL: 2 endpoints into head_op[0] and 2 slew pins (0.342 and 0.321 ns) on base nets that the router moved
034-eco2,2026-12-21,"994c545 (ECO stage on 034-base; copy)",eco,-87.3 (extracted in the stage),,+2.5 (fast),,1 after two router rounds,,extracted repair sized new cells and buffered 4 nets (stage view -11.1 ps); its reroute left a short east of the merge macros; stage stopped
034-eco3,2026-12-21,"87aa402 (extracted repair on 034-eco1's database; copy)",eco (trial),+0.7 (extracted in the stage),,+2.6 (fast),,0,,Vt swaps only: 16 cells (13 for setup; 3 drivers for slew); one slew net left; rerouting it cleared it but the router's mend round moved three other nets over the limit; not kept
034-eco,2026-12-21,"87aa402 (ECO stage on 034-base; clean clone brought to 87aa402)",signoff,+6.4,0,2.8,,0,10956,ECO whole sign-off: FAIL with 27 passed; failed ir (13.75% VDD 11.59% VSS) and electrical (one slew pin 325.3 ps); both listed since 8397bf3; 71 cells added; 0 moved; 8 base cells swapped to another Vt; own scan; reset and target checks passed; views built
035-t1,2026-12-21,"trial script, not committed, on 034-eco's database (copy); taken into ec80829",eco (trial),+0.7 (extracted),,+2.5 (fast),,0,,rebuffer14682 BUFx3 to BUFx6f SLVT in place of a DECAPx2; its two nets rerouted; net14666 221 to 112 um; no pin over a limit
035-t2,2026-12-21,"trial script, not committed, on 034-eco's database (copy)",eco (trial),+0.7 (extracted),,+2.5 (fast),,0,,the same with a BUFx8; routed clean but five pins of other nets read up to 415 ps; not taken
035-eco,2026-12-21,"ec80829 (ECO stage on 034-base; work tree)",signoff,+4.4,0,2.8,,0,10956,ECO whole sign-off: OPEN with 27 passed; only ir open (13.75% VDD 11.59% VSS); slew pin closed by sizing its driver up in place; 71 cells added; 0 moved; own scan; reset and target checks passed; views rebuilt
036,2026-12-22,"99bfe3b (make gds; work tree)",signoff (stopped after ir),+5.8 (extracted in the stage),0,2.4 (stage),10 edges (after repair),0,,trial layout of the three base mends; every finished sign-off check passed; ir 13.99% VDD 13.74% VSS; the RTL moved on
036-eco,2026-12-22,"99bfe3b (ECO stage on 036 with the patch of ba1b559; work tree)",eco,-123.4 (extracted in the stage),,,,0,,269 cells added; 0 moved; new configuration flop placed 42 um from its enable and three repair buffers on that base net; the fallback's wait two gates after the launch's last AND
037-a,2026-12-22,"ee6ddc4 (copy)",route (stopped),,,,259 edges (first route; limit 100),,,hold release at the write's launch: HPWL 902003 um; first route 1.255 M um; 11.1% of the die over 100%
037-b,2026-12-22,"99bfe3b (copy)",route,,,,12 edges (10 after repair),,,run 036 repeated: HPWL 877139 um; first route 1.217 M um; 9.6% over 100%
037-c,2026-12-22,"99bfe3b with cefd08d's tracker (copy)",gds,+6.9 (extracted in the stage),0,2.8 (stage),17 edges (6 after repair),0,,HPWL 827661 um; first route 1.118 M um; 7.6% over 100%
037-d,2026-12-22,"hold release with cefd08d's tracker",route (stopped),,,,340 edges (first route; limit 100),,,HPWL 948574 um; first route 1.337 M um; 12.9% over 100%
038,2026-12-22,"a9ea92d (make gds; make signoff-parts; RTL and layout inputs as at cefd08d)",signoff,+6.9 (stage),0,2.8 (stage),17 edges (6 after repair),0,10752,SIGNOFF FAIL: goals (die 43106 um2 over 43100 with the derived outline) and mutants (25 of 30; survivor 19); ir open; feed-point check failed
038-eco,2026-12-22,"5cb627c (ECO stage on 038; copy)",eco,+5.1 (extracted in the stage),,2.5 (stage),,0,,243 cells added; 0 moved; 112 Vt swaps; one W data flop's net over slew until registers took the slew swap
039,2026-12-22,"30e07d4 (make gds)",gds,+25.4 (stage),0,2.6 (stage),11 edges (2 after repair),0,,frozen core width; die 193.698 x 222.480 um; feed points equal
039-eco,2026-12-22,"30e07d4 (ECO stage on 039)",eco,-3.7 (extracted in the stage),,2.6 (stage),,0,,229 cells added; 0 moved; 33 Vt swaps; the launch path through two new OA331 after the queue-empty select; one slew net with no room to size its driver
040,2026-12-22,"4dd9f15 (make gds; copy; sign-off at 3ac21fc)",signoff,+30.0,0,-0.7,10 edges (4 after repair),0,10752,SIGNOFF FAIL: slack (hold -0.7 ps at SS; rpt1_addr[11] to a report skid register); mutants 26 of 30; goals passed; ir open
040-eco,2026-12-22,"4dd9f15 (ECO stage on 040; copy)",eco,+5.7 (extracted in the stage),,2.3 (stage),,0,,167 cells added; 0 moved; 84 Vt swaps
041,2026-12-22,"584f845 (post-route of 040's routed database; make signoff-parts at 5514dd2)",signoff,+29.9,0,2.3,10 edges (4 after repair),0,10752,SIGNOFF OPEN with 27 passed; only ir open (13.78% VDD 11.62% VSS); every own check passed; views built
041-eco,2026-12-22,"a005eb9 (ECO stage on 041; make signoff-eco-parts)",signoff,+21.8,0,2.3,,0,10771,ECO whole sign-off: OPEN with 28 passed; only ir open (13.96% VDD 11.63% VSS); 167 cells added (168 by sign-off); 0 moved; 85 Vt swaps; base write_wait flop renamed; own checks passed; views built
042-stop,2026-12-22,"83628c9 (make final at 8067340)",route,,,,101 edges,,,stopped at the global route: 101 gcell edges one or two M2 tracks over the adjusted capacity against 100 let through
042,2026-12-22,"83628c9 (make final at a148ac8; make signoff-parts at c2061c4)",signoff,+34.5,0,1.7,101 edges (125 after repair),0,10837,SIGNOFF OPEN with 26 passed; open mutants (25 of 30) and ir (16.96% VDD 11.68% VSS); every own check passed; views built
042-eco-trial,2026-12-22,"83628c9 (ECO stage at a148ac8)",eco,-0.2 (extracted in the stage),,2.3 (stage),,0,,183 cells added; 0 moved; 67 Vt swaps; every gate on the last path already SLVT
042-eco,2026-12-22,"83628c9 (ECO stage at 0cf98d0; make signoff-eco-parts at afe740a)",signoff,+11.6,0,1.7,,0,10858,ECO whole sign-off: OPEN with 27 passed; open mutants (25 of 30) and ir (17.22% VDD 11.70% VSS); 183 cells added (184 by sign-off); 0 moved; 68 Vt swaps (one register); own checks passed; views built
043-ring-trial,2026-12-22,"fed7ae7 grid on the RTL of 7aef3e3 (four threads)",route,+29.1,,2.3,75 edges (36 after repair),0,,ring in the core margin; IR check alone: 13.65% VDD 11.55% VSS (16.96% and 11.68% without the ring)
043-first,2026-12-22,"a055000 with the flow of 5f162ab (leaf bound 46 ps)",signoff,+32.3,0,,,0,,whole sign-off: every check passed but clocks (port skew 51.0 ps at compare_line[25]; 19 port registers over 50) and ir (13.707% VDD 11.482% VSS); a second run on the 42 ps layout failed drc and lvs on a stale GDS (ebae9fb)
043,2026-12-22,"ebae9fb (make final on a fresh machine; make signoff-parts SIGNOFF_RECORD=1 with the pending list of bf17834)",signoff,+32.1,0,2.2,136 edges (53 after repair),0,11830,SIGNOFF OPEN with 27 passed; only ir open (13.70% VDD 11.48% VSS); mutants 26 of 30; every own check passed; views built
043-eco-t5,2026-12-22,"3c84b48 (ECO stage; whole sign-off on a copy without --record)",signoff,+17.4,0,2.2,,0,11850,ECO: SIGNOFF FAIL with 27 passed; electrical failed on 3 slew pins (375.8 ps at _101578_/B) of nets lengthened by the router; 193 cells added; 0 moved; 89 Vt swaps; 38 inputs on a nearer copy of their signal
043-eco,2026-12-23,"77bd723 (ECO stage, which stopped on its own filler count after writing the layout; whole sign-off --record on a copy at 2c2b229)",signoff,+22.2,0,2.2,,0,11850,ECO whole sign-off: OPEN with 28 passed; only ir open (13.71% VDD 11.49% VSS); 192 cells added (193 by sign-off); 0 moved; 90 Vt swaps; one inverter grown and two nets routed again for slew; own checks passed; views not built

run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,note
slice-d8,qsa_slice,3_place,-69.9,-17782.7,-11.0,,,4864,13507,before b2ccaac,INGRESS_DEPTH 8; unregistered bist_run reaches SRAM address and gate enables; hold with ideal clocks
slice-d8,qsa_slice,4_cts,-99.6,-27255.1,10.0,,,5163,16413,before b2ccaac,same bist_run paths; reg-to-reg +113 ps
slice-1,qsa_slice,3_place,80.3,0.0,-11.2,,,5439,16171,b2ccaac,INGRESS_DEPTH 16 and registered bist_run; die 91.206 x 109.620 um; hold with ideal clocks
slice-1,qsa_slice,4_cts,12.0,0.0,9.8,,,5873,20766,b2ccaac,3611 hold buffers (2494 on scan links between gate branches); SRAM clocks 30 to 80 ps ahead of the flops; root gate enable +12.0 ps
slice-2,qsa_slice,3_place,79.1,0.0,-11.2,,,5439,16167,a2a58b5,root gate fixed at the clock pins and upsized to ICGx4
slice-2,qsa_slice,4_cts,,,,,,,,a2a58b5,failed in hold repair (RSZ-0060 max buffer count) with SRAM clocks padded to the flops' mean
slice-3,qsa_slice,3_place,79.8,0.0,-10.6,,,5439,16167,a2a58b5,scan chains stitched by clock group
slice-3,qsa_slice,4_cts,1.3,0.0,8.9,,,5695,18312,a2a58b5,1145 hold buffers; SRAM clocks at the flops' mean
slice-4,qsa_slice,4_cts,16.6,0.0,9.1,,,5659,17821,a2a58b5,SRAM clocks 25 ps ahead of the flops' mean; SDFH sizing allowed after the tree; 15 ps setup margin; 658 hold buffers; root gate enable +48.6 ps
slice-4,qsa_slice,5_1_grt,12.2,,,0,,,,a2a58b5,no overflow; M2 30% M3 35% M4 16% M5 10% M6 1% of resources
slice-4,qsa_slice,5_2_route,,,,,1658,,,a2a58b5,stopped after 10 iterations at 1658 markers; 1615 at the west SRAMs' pin column under a VDD M5 strap
slice-5,qsa_slice,3_place,79.8,0.0,-10.6,,,5439,16167,a26664b,M5 strap offset 1.224 um keeps the straps 0.656 um clear of both SRAM pin columns; placement as slice-3
slice-5,qsa_slice,4_cts,16.6,0.0,9.1,,,5659,17821,a26664b,same as slice-4
slice-5,qsa_slice,5_1_grt,15.1,,,0,,,,a26664b,no overflow; 48 hold buffers at global route
slice-5,qsa_slice,5_2_route,,,,,90,,,a26664b,stopped in the stubborn-tile iterations at 90 markers; all at the SRAM pin columns; SRAM pins 6 nm off the M4 tracks
slice-6,qsa_slice,3_place,-3.2,-28.8,-11.1,,,5440,16191,a26664b,SRAMs moved down onto the M4 track grid (11.568 and 55.728 um); worst path queue read pointer to a bank's write-buffer enable
slice-6,qsa_slice,4_cts,15.7,0.0,8.9,,,5666,17954,a26664b,775 hold buffers; worst endpoints are local gate enables from lane1_valid and rst_n
slice-6,qsa_slice,5_1_grt,17.8,,,0,,,,a26664b,no overflow; M3 35% at most
slice-6,qsa_slice,5_2_route,,,,,0,,,a26664b,8308 markers to none in 7 iterations (40 min on 8 threads); no antenna violations; 105.4 mm of signal wire
slice-6,qsa_slice,6_final,19.5,0.0,1.2,,0,5668,17984,a26664b,sign-off figures: setup func SS; hold func FF on lane0_entry[8]; IR 0.18%; 23.06 mW at full load; DRC and LVS pass; gatesim fails from the all-ones start on a top RTL assertion
top-0,qsa_top,3_place,-219.3,-537029.9,7.6,,,9843,77429,bb02a05,stock synthesis without clock gates or scan; LVT RVT SLVT logic; area and cells are the top's own standard cells; hold with ideal clocks
top-1,qsa_top,3_place,-43.6,-527.1,-0.4,,,8659,58691,before 0408e84,synth.tcl with 359 inferred clock gates (93.99% of 8605 flops); LVT logic; 17 scan chains; hold with ideal clocks
top-2,qsa_top,3_place,-66.9,-3555.4,-0.4,,,8670,59007,0408e84,51446 logic cells at synthesis (48000 allowed); 93.47% of 8653 flops gated; worst path merge pool compare to route_count; hold with ideal clocks
top-grid,qsa_top,2_floorplan,,,,,,,,bb02a05,static IR estimate at the bumps: 1.76% VDD and 1.68% VSS with an estimated load (runs/qsa_top_grid.rst)
power-early,qsa_slice,4_cts,,,,,,,,68b2170,slice standard-cell power 2.310 mW full load; idle 1.8% and quarter load 45.0% of full load (runs/power_early.rst)
top-2,qsa_top,4_cts,-0.3,-0.4,9.8,,,9330,63946,0408e84,cts-2: stock tree balanced on the slice view's clock-tree path; top flops at 634 ps mean and slice pins at 325 to 359 ps (SS); 1747 hold buffers; 415 SLVT swaps; setup FF +237.2 and hold SS +11.6
top-2,qsa_top,4_cts,-92.1,,,,,,,0408e84,cts-1: stopped in setup repair at -92.1 ps on the reg_clk chain's scan input; its input delay was on core_clk
top-3,qsa_top,3_place,-58.3,-2077.0,-7.4,,,8628,58367,ef79842,top-2 with the stitch keeping the port buffers and chain 16's pins on reg_clk; 51143 logic cells; hold with ideal clocks
slice-6,qsa_slice,signoff,19.5,0.0,1.2,0,0,9998,17984,3c37490,SIGNOFF PASS (27 checks) on the slice-6 layout
top-3,qsa_top,4_cts,-0.1,-0.1,9.8,,,9289,63314,ef79842,cts-3: stock tree; top flops at 628 ps mean and slice pins at 300 to 352 ps (SS); 1476 hold buffers; 284 SLVT swaps; setup FF +241.3 and hold SS +14.6
top-4,qsa_top,4_cts,-148.6,,,,,,,686b45b,slices on the M5 track grid; stock tree; setup repaired to +0.3 ps with 2876 hold buffers
top-4,qsa_top,5_1_grt,-65.2,,,0,,,,686b45b,no overflow (18.1% of M2-M7 resources); setup repaired to 0.0 ps; stopped in hold repair that looped on one scan input within its 10 ps margin
top-5,qsa_top,3_place,-16.2,-83.2,,,,,,213dd19,ticket registers without the tied-high clock gate; worst paths merge-pool order bits and route_count
top-5,qsa_top,4_cts,0.6,0.0,10.0,,,9302,63597,213dd19,stock tree after repair; 1875 hold buffers; top flops 629 ps mean and 805 ps max insertion; skew 244 ps across top flops (SS)
top-6,qsa_top,3_place,-61.9,-2688.2,,,,,,213dd19 + router patch,third router place shared by all 16 queues: 47189 logic cells; worst paths through the shared-place offer into the release decision; not adopted
top-7,qsa_top,4_cts,0.3,0.0,10.0,,,9252,63251,bdd0d2e,corridor trunk on the top-5 placement; 107 tap pads; top flops 494.6 ps mean and 562.0 ps max insertion; skew 180.5 ps across top flops (SS); 2336 hold buffers
top-7,qsa_top,5_1_grt,,,,0,,,,bdd0d2e,no overflow after 10 extra iterations (18.1%); hub cells left with one or two vertical tracks beside the M7 straps' via stacks; setup repaired to +0.2 ps
top-7,qsa_top,5_2_route,,,,,51889,,,bdd0d2e,"stopped after the first pass (47 min on 7 threads,  24 GB) with DRT-0206: the verdict pins were off the M4 tracks (DRT-0422) and never reached"
top-8,qsa_top,3_place,-16.7,-233.5,,,,,,3ec2b60,pins on their tracks; one column of cuts from the rails to each M7 strap
top-8,qsa_top,4_cts,0.0,0.0,10.0,,,,,3ec2b60,corridor trunk; 0 pads left after 3 rounds (widest gap 6.0 ps); setup repaired to 0.0 ps
top-8,qsa_top,5_1_grt,0.0,0.0,10.0,0,,,,3ec2b60,no overflow and no extra iterations; M3 and M5 resources up by a fifth against top-7 (16.3% used); 229 hold buffers
top-8,qsa_top,5_2_route,,,,,19621,,,3ec2b60,55073 violations after the first pass (35 min on 8 threads) and 19621 after the second (44 min); 4067 M6 spacing; still routing when recorded
slice-7,qsa_slice,5_2_route,,,,,0,,,07ad6c4,slice rebuilt from the committed flow; 739 hold buffers at the tree; detailed route clean in 32.7 min on 8 threads; no antenna violations
slice-7,qsa_slice,signoff,15.9,0.0,5.3,0,0,9998,17933,f486ee9,SIGNOFF PASS (27 checks) on the rebuilt slice; 16732 cells at synthesis; 1.0% SLVT; 98.2% of flops gated
top-9,qsa_top,3_place,-24.8,-242.3,,,,,,07ad6c4,placed against the slice views written from the slice's placed database (3_place) while the slice routed; identical abstract apart from the SLVT implant shapes
top-9,qsa_top,4_cts,0.3,0.0,10.0,,,,,07ad6c4,corridor trunk against the routed slice's views; 107 pads in 3 rounds (widest gap 10.6 ps); 1764 hold buffers
top-9,qsa_top,5_1_grt,-7.6,-10.9,10.0,0,,,,07ad6c4,"no overflow after 3 extra iterations (16.4% of M2-M7); repair reached +0.2 ps and the report reads -7.6 ps; 106 hold buffers; top-flop skew 182.5 ps (SS) with 348 core_clk flops under the 408 ps that 150 ps would allow,  most on the leaf buffers of one tap tree (clock_tap_21)"
top-9,qsa_top,5_2_route,,,,,954,,,f486ee9,stopped after the fifth pass (iteration 4): 54855 19576 17497 2692 954 violations; 2 h 57 min on 8 threads and 24 GB; 204 shorts left; M6 spacing errors of the first passes are signal wires against the grid's M5-M6 via pads under the M7 straps; no antenna violation
top-9,qsa_top,6_final,,,,,954,,62995,f486ee9,final report after the L-outline obstruction fix; clock check on the routed top: skew 164.4 ps across top flops (SS) and slice 7 67 ps early; flat timing setup -72.4 ps and hold -24.0 ps (input ports only); scan shift passes on 17 chains
top-9,qsa_top,signoff,-66.2,-1207,-14.1,,954,,62995,f486ee9,"SIGNOFF FAIL (17 passed): slack clocks electrical lvs (89 shorts) structure crossings equiv rtl macros routing and drc,  size open; passes bench coverage mutants gatesim grid power ir (1.19%) corners sdc constrained exceptions"
top-9,qsa_top,power_final,,,,,,,,f486ee9,make power-final on the routed top and slice netlists with their SPEF: full load 34.09 mW standard cells (top 15.13); quarter load 44.3% (missed); idle 10.4%; SRAM enable check passes on 32 banks
top-9,qsa_top,signoff_config,,,,,,,,5f043e1,signoff run --only structure crossings equiv rtl on the top-9 layout with the fixed configuration: structure equiv rtl pass (8674 of 8674 registers proved); crossings fails in bist on 43 register-port data crossings (tool row); register-port capture check passes 43 of 43
top-9e,qsa_top,5_0_eco,10.1,,8.0,,,,,e131545,timing ECO on top-9's routed database before routing (old wires' SPEF): 202 clock delay buffers on lone gated flops and vrd_valid; 2 leaf buffers upsized; 12 slew buffers; 148 cells resized (118 Vt); 44 hold buffers; 632 cells changed; grid M5-M6 pads redrawn; slice master takes the implant obstructions
top-9e,qsa_top,5_2_route,,,,,,,,e131545,changed cells' nets cleared: 7614 and 2969 violations after two passes (8 threads); stopped in the third with DRT-1231 on u_dispatch.u_router.place[0][1076] D
top-9e,qsa_top,5_2_route,,,,,,,,2395cda,neighbours' nets cleared too (9482 nets): 45303 and 12149 violations after two passes (12 threads); stopped in the third with DRT-1231 on the same pin; placement there unchanged from top-9
top-9,qsa_top,signoff,-66.2,,-14.1,,954,,62995,cc65032,second full sign-off with the fixed configuration: SIGNOFF OPEN (20 passed); open size crossings macros routing drc lvs slack clocks electrical; structure equiv rtl gatesim mutants pass
top-9,qsa_top,size,,,,,,,,768e643,signoff run --only size with the corrected plan of 52000 top cells: passes (synth_cells 60040 against 78000); the pending row is removed
slice-7,qsa_slice,signoff,15.9,,5.3,,,2826,,c5b6040,signoff 1.6d with the die-area goal: SIGNOFF PASS (29 passed; frozen antenna rebuilt levels faults not applicable); die_area_um2 9998
top-9,qsa_top,reports,-66.2,-1207.0,-14.1,,,,,after 768e643,make timing-reports and ir-reports on top-9 and slice-7 (runs/qsa_reports.rst): flat setup -72.4 SS and hold -24.0 / -18.2 / -16.2 ps at SS / TT / FF; top clock skew 164.4 ps SS; IR top 1.190% VDD and 1.080% VSS plus slice 0.180% is 1.713% at 1.25 times full load
top-9,qsa_top,views,,,,,,,,after 768e643,make views recipes on top-9 and slice-7: every view reads back (LEF in OpenROAD; GDS in KLayout; Liberty netlist SPEF and SDC of each mode in OpenSTA); SDC of each mode written by write_sdc
top-9,both,power_breakdown,,,,,,,,f486ee9,make power-breakdown on the power-final dumps: top tree above the gates 2.355 mW at every load; slice trees 4.375 mW full and 3.010 quarter (root gate open 68.5%); quarter/full 44.3% (runs/power_breakdown.rst)
power-est,qsa_top,1_synth,,,,,,,58523,this change,synthesized top before and after the quarter-load RTL change with the routed slice-7: slices -0.765 mW and top -0.190 mW at quarter load; root gate open 54.0%; estimate 40.8% with the tree scaled by its sinks (runs/power_breakdown.rst)
rtl-a,qsa_top,bench_seeds,,,,,,,,7814e36,make bench-seeds (full_load at INGRESS_DEPTH 16 under seeds 1-30): 28 passed; seeds 14 and 27 give 3.945 and 3.958 against 3.96 since the return-lane registers (design review R19); listed miss
top-10,qsa_top,5_1_grt,-1.75,,,0,,,,after 831e83a,return-lane registers and register-port capture on the frozen top flow (placement density 0.55): setup -1.75 ps at global route; the build was lost with its machine before detailed routing
top-11,qsa_top,5_1_grt,-33.0,-123.0,0,0,,,,831e83a,flow of 831e83a (frozen L outline; density 0.38 with one site of padding; slew and capacitance margins of 20%; leaf split and lone gated flops balanced after the tree): no overflow (M2 30.8% M3 24.6% M4 23.8% M5 6.8% M6 9.4% M7 0.09%); 1.068 m of wire; worst setup at the merge pool's release stage; utilization 66.9%; 93.9% gated; SLVT 2.1%; skew across top flops 169.8 ps (missed); 8671 violations at 30% of the first detailed pass; the build was lost with its machine during that pass
rtl-b,qsa_top,bench_seeds,,,,,,,,f846f8d,make bench-seeds with retiring tickets free in their own cycle: 30 passed; 3.977 lowest (seed 19) and 3.990 mean; seeds 14 and 27 give 3.985 and 3.981; make bench-depth 18 passed (3.989 to 3.994 at depths 4 and 8; idle_latency 11)
slice-8,qsa_slice,signoff,15.9,,5.3,,0,2826,17933,914adab,slice rebuilt on the final RTL with the frozen outline (signoff 1.6d): SIGNOFF PASS (29 passed); the layout's figures equal slice-7's; idle latency 11 and standard-cell power 22.80 mW in the bench window
top-12,qsa_top,5_1_grt,0.6,,10.0,0,,9947,69067,c949792,final RTL (release stage counts retiring tickets) on slice-8's routed views with the tree of c6440af (lone gated flops padded to their tap's latest gate; leaf nets with dummy loads split): no overflow (M2 30.2% M3 24.9% M4 24.0% M5 6.6% M6 11.5% M7 0.05%); 1.082 m of wire; setup and hold met in the flow after 305 resizes and 267 hold buffers; design checks at placement parasitics: skew 106.8 ps (was 169.8 in top-11); insertion 635.4 ps; slices -95.3 to -18.3 ps from the top mean; 96.3% gated; SLVT 1.2%; utilization 66.9%
top-12,qsa_top,5_2_route,,,,,0,,,c949792,detailed route without a cap on 12 threads: 38215 9179 6262 274 and 0 violations in five passes (1 h 41 min; 28 GB at the peak); no antenna violation; 935125 um of signal wire
top-12,qsa_top,signoff,-28.0,-355.6,-2.3,,,9946,78735,0e7c702,sign-off in parts on the routed top (function part at 0e7c702; layout part; drc alone): passes structure crossings equiv grid macros power lvs parasitics corners gatesim ir routing clocks exceptions constrained sdc design bench coverage mutants (29 of 30) size (60875 cells); open slack (33 setup endpoints at SS; one hold endpoint at FF) and electrical (one pin 0.3223 ns against 0.32); rtl fails (463 registers differ and 3300 unmatched; cause not found); flat timing gives the same slacks; design checks: skew 91.1 ps and insertion 575.1 ps pass while slice 7 sits 121.1 ps before the top mean
top-13,qsa_top,5_1_grt,29.6,,20.0,0,,10336,74878,4be9170,RTL of 4be9170 (keep on the release registers) synthesized with memories mapped at their RTL shape; square M6 grid patches removed; a tap for every slice; BUFx2 balance pads and no dummy loads; repair keeps 30 ps of setup and 20 ps of hold back: no overflow (M2 30.3% M3 25.1% M4 23.5% M5 7.0% M6 9.6% M7 0.08%); 1.075 m of wire; 886 hold buffers at global route; design checks: skew 98.2 ps; insertion 593.4 ps; slices -32.3 to +18.6 ps from the top mean (top-12: -95.3 for slice 7); 96.3% gated; SLVT 1.8%; utilization 67.2%
top-13,qsa_top,5_2_route,,,,,0,,,4be9170,detailed route without a cap on 12 threads: 29864 4753 3112 45 5 5 and 0 violations in seven passes (1 h 25 min; 28 GB at the peak); M6 spacing after the second pass 74 (top-12: 3090); no antenna violation; 922857 um of signal wire
top-13,qsa_top,6_final,10.6,0,-6.8,,,,74878,6b6b446,finish with the Vt-swap ECO (final_eco.tcl): setup +1.0 ps before and +10.6 ps after 79 swaps to SLVT with every routed net's wires kept; the flow's own hold -6.8 ps at FF (sign-off: +8.7 ps); no driver over the slew limit
slice-8,qsa_slice,signoff,15.9,,5.3,,0,2826,17933,2a7bc69,slice-8's layout signed off again with the bench that catches mutants 17 19 and 30 and the release registers' keep attribute: SIGNOFF PASS (29 passed); mutants 30 of 30 and 19 of 20 in control logic
top-13,qsa_top,signoff,10.6,0,8.7,,66282,10336,74878,1218188,one full sign-off run on the routed top finished with the in-session extraction: 26 passed (slack electrical clocks rtl equiv gatesim macros crossings grid ir power corners parasitics structure placement size design bench coverage mutants sdc constrained exceptions levels goals); routing fails (40909 M2 and 4256 M3 minimum-area and 10332 corner-spacing errors: the router's patches dropped by the finish step's extraction) and drc (58784 V1.M2.EN.2 and 7417 M2 and M3 corner-spacing markers; no M6.AUX.3); lvs open (10 M2 stubs missing from the GDS); record failed on top-12's recorded figures; own checks: design checks (skew 73.1 ps; slices -14.1 to +6.1 ps) flat timing (+10.6 / +8.2 ps) scan shift scan capture and bist-final pass; power-final 40.5% quarter and 7.6% idle
top-13b,qsa_top,signoff,10.6,0,8.7,,,,74878,af43f94,top-13's route finished again with the ECO's extraction in a session of its own (79 swaps; flow setup +10.6 ps): no DEF path that KLayout has to join; sign-off routing lvs and slack pass (the 10 M2 stubs are back); drc not run in this session
top-13b,qsa_top,signoff drc,,,,,0,,,fcef9c0,DRC check alone on the route finished again (signoff --only drc -j 6: 60 min): 0 markers in the judged rules over 379 of 1891 windows; no wire or cell differs between GDS and database; the pending row qsa_top:drc removed
slice-8,qsa_slice,signoff release,15.9,,5.3,,0,2826,17933,e1ea378,signoff --release -j 3 on slice-8's layout: SIGNOFF PASS (29 passed; frozen antenna rebuilt levels faults not applicable)
top-13b,qsa_top,signoff release,10.6,0,8.7,,0,10336,74878,e1ea378,signoff --release -j 5 on top-13b's layout (100 min): SIGNOFF PASS (30 passed; frozen antenna rebuilt faults not applicable); 922860 um of wire; 196.3 mW at full load with the SRAM estimate
slice-9,qsa_slice,5_2_route,,,,,0,,,74920f0,make signoff from a clean checkout (fresh clone with an empty build folder): slice flow 54 min on 8 threads; detailed route 8181 1212 969 42 3 3 and 0 violations in seven passes (43 min)
slice-9,qsa_slice,signoff release,15.9,,5.3,,0,2826,17933,74920f0,signoff --release -j 3 in make signoff (21 min): SIGNOFF PASS (28 passed; lock frozen antenna rebuilt levels faults not applicable; lock passes 2 of 2 in the working tree); every recorded figure equal to slice-8's
top-14,qsa_top,4_1_cts,,,,,,,73645,74920f0,make signoff from a clean checkout: global placement differs from top-13 from the first iteration (HPWL 1122670764 against 1122698892); repair after the tree 49 setup buffers 1454 resizes and 7117 hold buffers to the 20 ps margin (worst hold endpoint u_dispatch.entry_slot[43] held at -72.6 ps for several thousand iterations: its clock 98 ps after the port register its input budget is referred to); CTS stage 40 min
top-14,qsa_top,5_1_grt,24.5,,20.0,0,,10619,84586,74920f0,no overflow (M2 30.7% M3 25.3% M4 23.4% M5 7.1% M6 9.5% M7 0.1%); 1.082 m of wire; 67 setup and 238 hold buffers at global route
top-14,qsa_top,5_2_route,,,,,0,,,74920f0,detailed route without a cap on 12 threads: 30114 4935 3176 68 10 2 and 0 violations in seven passes (1 h 23 min; 27.7 GB at the peak); 928271 um of wire
top-14,qsa_top,6_final,12.4,,-9.0,,,,84586,74920f0,finish with the Vt-swap ECO: setup +3.0 ps before and +12.4 ps after 52 swaps to SLVT (none undone for hold); the flow's own hold -9.0 ps (sign-off: +9.8 ps at FF); top flow with views 3 h 2 min
top-14,qsa_top,signoff release,12.4,0,9.8,,0,10337,61279,74920f0,signoff --release -j 10 in make signoff beside the own checks (40 min): SIGNOFF PASS (29 passed; lock frozen antenna rebuilt faults not applicable; lock passes 2 of 2 in the working tree); DRC 0 markers in the judged rules over 379 of 1891 windows; 928270 um of wire; 196.31 mW at full load with the SRAM estimate; own checks: floorplan design checks (skew 77.8 ps; slices -18.6 to +15.8 ps) scan shift scan capture bist-final flat timing (+12.4 / +8.2 ps) reset-x and bench-seeds (3.977 lowest) pass
top-14,qsa_top,power-final,,,,,,,,74920f0,make power-final in make signoff (25 min) on top-14 with slice-9: full load 35.343 mW quarter load 14.254 mW (40.3% against 40%: missed and listed) idle 2.626 mW (7.4%); slices alone 36.9% at quarter load; SRAM enable check 32 of 32 banks; make signoff ends 13 passed 1 failed (power-final)
top-15a,qsa_top,4_cts,20.6,0.0,5.6,,,,,ba5f408,two builds of one commit identical through 3_place (first HPWL 1122615276); release 1.0 tree scripts; 10479 hold buffers by database; power-final at the tree 40.6% quarter / 7.6% idle (estimate)
top-15b,qsa_top,4_cts,,,,,,,,ba5f408 with gate move,top-15a's placement with gates moved to their taps; the tree builder moved them back; 10250 hold buffers; power-final at the tree 40.6% / 7.7% (estimate)
top-15,qsa_top,4_cts,0.7,0.0,-2.0,,,,,3c7bc3e and 3a9f4d3 without FIRM,RTL power steps; split buffers copied; ingress gates 20 ps early; gates moved back by the tree builder; 9778 hold buffers; power-final at the tree 39.5% quarter (14.079 of 35.619 mW) / 6.7% idle PASS (estimate); worst setup on u_dispatch.route_count
top-15c,qsa_top,4_cts,-34.6,-937.3,-5.0,,,,,3a9f4d3,clean checkout; placement repeats top-15 (first HPWL 1122666360); 286 gates FIRM beside their taps through the tree; enables miss setup; 11345 hold buffers; power-final at the tree 39.4% (14.381 of 36.508 mW) / 6.5% idle (estimate): full load up 0.89 mW; move switched off afterwards
top-16,qsa_top,4_cts,31.1,0.0,-6.2,,,,,a5deb24,release run 1.1 first attempt (clean checkout; slice stages taken from release 1.0's build with identical inputs); placement identical to top-15 (3_place.odb byte for byte); gate move off; 9287 hold buffers by database (7063 scan links 1930 input ports 293 register); power-final at the tree 39.5% quarter (14.041 of 35.546 mW) / 6.7% idle (estimate)
top-16,qsa_top,5_1_grt,-61.0,-61.0,20.0,0,,,,a5deb24,no overflow; repair left u_slice_7/test_scan_out[0] to test_scan_out[14] at -61 ps (two 150 um hops on M2 and M3 round the slices: 82 and 74 ps of wire); stopped in detailed routing
top-17,qsa_top,5_1_grt,24.8,0.0,20.0,0,,,,5eaeed0,top-16 through the clock tree with the resistance-aware global route; repair starts at -5.7 ps (top-16: -111 ps); 715 hold buffers added; 1085505 um of global wire; the same figures at 3 and at 8 threads
top-17,qsa_top,signoff release,25.8,0,12.2,0,0,10382,74955,5eaeed0,release 1.1: SIGNOFF PASS at the release bars (29 checks; slice-9 28); detailed route 7 passes to 0; 933462 um of wire; DRC 0 markers over 379 of 1891 windows; power-final PASS 39.5% quarter (14.037 of 35.563 mW) 6.6% idle; flat timing +25.8 / +8.2 ps; 10002 hold buffers; floorplan-check-top failed on its 30-buffer walk (fixed in 72e604b)
slice-10,qsa_slice,signoff release,15.9,0,5.3,0,0,2826,,60271aa,clean make signoff of the build inputs of 5eaeed0: SIGNOFF PASS (29 checks with lock); placement and tree databases and views equal to slice-9's
top-18,qsa_top,signoff release,25.8,0,12.2,0,0,10382,74955,60271aa,clean make signoff of the build inputs of 5eaeed0: SIGNOFF PASS (30 checks with lock); 14 of 14 steps pass; every stage's database equal to top-17's (global route as DEF); quarter load 39.5% idle 6.6%
slice-11,qsa_slice,5_2_route,,,,,0,,,5c7e256,release 1.2 make signoff from a clean checkout (scrub request count in the bank unit): slice flow 58.5 min on 8 threads; detailed route 8930 1409 894 49 5 5 and 0 violations in seven passes; 108011 um of wire
slice-11,qsa_slice,signoff release,28.4,0,4.5,0,0,2858,17055,5c7e256,release 1.2: SIGNOFF PASS at the release bars (29 checks with lock) after --record renewed the slice's figures (the make signoff step failed only on record: wire 2.1% above slice-9's); mutants 30 of 30 and 19 of 20 with the bist run of 3355115 (survivor 103); 22.83 mW
top-19,qsa_top,5_1_grt,30.0,0.0,20.0,0,,,,5c7e256,release 1.2 make signoff on slice-11 (register core's 31-cycle restart wait): clock-tree repair stopped at -9.6 ps with 83 endpoints and 8462 hold buffers; resistance-aware global route without overflow 1088877 um; its repair ends at +30.0 ps setup +20.0 ps hold with 171 hold buffers
top-19,qsa_top,signoff release,,,,0,0,,,5c7e256,detailed route 31534 5808 4129 161 1 1 0 in 1 h 47 min at 12 threads; 936829 um; flow final setup +27.0 ps hold -6.2 ps (test_scan_in[10] to a scan input with the flow's 20 ps input hold margin); sign-off at the release bars fails clocks: port skew 63.2 ps at SS against 58.8 (2 of 448 port registers; entry_slot[12] early) in func and bist; the 24 other checks that had ended passed (slack LVS IR power mutants among them); the rest of the run ended with the session and was not run again
top-19e,qsa_top,6_report,27.0,,-5.9,,1910,,,d9d5681,port-skew ECO on top-19: one BUFx4 pad behind ingress gate _108149_ (72 registers 36 to 63 ps ahead of the mean at SS); fourth route attempt (fillers after the route; net26515 routed again) 1937 then 1910 router violations none on the ECO nets; flow final setup +27.0 ps hold -5.9 ps; sign-off failed structure (clkbuf_0__055571_.A undriven) and crossings (72 unclocked registers): the pad output was left unconnected (mended in 508d5fa); stopped
top-19f,qsa_top,5_skew_eco,,,,,1915,,,508d5fa,mended port-skew ECO on top-19 (pad output connected; driver check passed): router 1944 then 1915 violations; 5 name the pad nets (with _054192_ net25997 _000214_ net25606); the stage stopped without a database; those nets are routed again since the next commit (not run)
top-19g,qsa_top,5_skew_eco,,,,,1918,,,0993bce,port-skew ECO on top-19 with _054192_ net25997 _000214_ net25606 routed again: router 1973 then 1918 violations in two passes; 8 name the pad output net (M3/M4 spacing and an M4 short with net24777 and net24540 above its output pin); the stage stopped without a database; the next commit takes the tree's non-default rules off for the route and routes those two nets again
top-19h,qsa_top,5_skew_eco,,,,,0,,,2b0bbff,port-skew ECO on top-19 with the tree's non-default rules off for its route and net24777 net24540 routed again too: router 77 then 0 violations in two passes (first pass 10 min 37 s); one BUFx4 pad behind _108149_; earliest port register of that gate 44.6 ps ahead of the mean at SS (was 63.2); rules put back on 665 nets; _055571_ keeps the default rule
top-19h,qsa_top,6_report,27.1,,-6.1,,0,,,2b0bbff,flow finish report of the ECO variant: setup +27.1 ps; hold -6.1 ps on the scan input path against the flow's 20 ps input hold margin as on top-19
top-19h,qsa_top,signoff release,27.1,0,9.2,0,0,10355,74366,2b0bbff,release 1.2: SIGNOFF PASS at the release bars (30 checks with lock) after a first release run failed only levels (slice view GDS differed from the judged file by header time stamps; copied again); port-register skew 47.1 of 58.8 ps at SS; power 196.60 mW; IR 1.18% VDD 1.07% VSS; DRC 0 over 379 of 1891 windows; own checks pass: flat timing +27.1 / +7.0 ps; quarter 39.3% idle 6.4%; scan shift and capture; bist-final; ir-reports 1.697% VDD at 1.25x
top-19h,qsa_top,reports,27.1,0,9.2,,,,,2b0bbff,make timing-reports (4 threads) and make ir-reports (3 threads) on slice-11 and top-19h: both PASS with 0 misses; flat timing +27.1 / +7.0 ps (setup SS / hold FF); IR at 1.25 times full load 1.697% VDD 1.565% VSS; summaries in runs/reports_top19h
top-19,qsa_top,hold-buffers,,,,,,,,2b0bbff,make hold-buffers HOLD_STAGE=6_final on top-19's finished database (the same hold buffers as top-19h): 9557 hold buffers; scan links 7234 (75.7%); input ports 1938 (20.3%); register to register 383; into or out of a slice 2
slice-12,qsa_slice,signoff release,28.4,0,4.5,0,0,2858,17055,2cf1683,clean make signoff of commit 2cf1683 (layout inputs of 2b0bbff): slice flow 46.6 min on 8 threads; detailed route 8930 1409 894 49 5 5 0 as slice-11; SIGNOFF PASS (29 checks with lock); every figure equal to slice-11's (108011 um; 22.83 mW)
top-20,qsa_top,signoff release,27.1,0,9.2,0,0,10355,74366,2cf1683,clean make signoff of commit 2cf1683 (layout inputs of 2b0bbff) with the port-skew ECO inside views-top: detailed route 31534 5808 4129 161 1 1 0 and ECO route 77 then 0 as top-19h; SIGNOFF PASS (30 checks with lock); every figure equal to top-19h's (936829 um; 196.60 mW); 15 of 15 steps pass; tally 15 passed 0 failed with exit 0 after 4 h 37 min

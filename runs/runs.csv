run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
slice-synth-1,xchg_slice,c558bc2,synthesis,,,,,,13000,41478 cells with 19 macros; 11768 flip-flops before the fill rework
slice-place-1,xchg_slice,c558bc2,3_place,-69.0,-10433.5,,,,13764,func/capture/bist at SS; worst path input FIFO head to fill state (19 levels)
slice-place-2,xchg_slice,2cc91ed,3_place,-2.1,-2.1,,,,13969,after the fill rework; repair_timing log; 53% utilization; floorplan check passes
top-trial-1,xchg_top,2cc91ed,3_place,,,,not converged,,120215,slice views from a placed slice; global route still removing overflow at iteration 26
top-synth-1,xchg_top,32afe59,synthesis,,,,,,,41566 cells with the four slices and four ping-pong macros as single cells
slice-place-3,xchg_slice,3b748fb,3_place,7.9,0,,,,13893,53% utilization; 10 chains of 592-593
slice-cts-1,xchg_slice,3b748fb,4_cts,-555,,,,,,stopped; macro clock pins on shared tree nets arrived 443-846 ps
slice-cts-2,xchg_slice,3b748fb,4_cts,1.6,0,14.9,,,,one buffer per macro; macros 20-80 ps early; 6220 hold buffers
slice-grt-1,xchg_slice,3b748fb,5_1_grt,0.01,0,,0,,,577 more hold buffers; no antenna violation
slice-drt-1,xchg_slice,3b748fb,5_2_route,,,,,0,,8 passes (20801 violations after the first); 2 h 9 min; 20 GB
top-place-1,xchg_top,709db42,3_place,0.0,0,1.4,,,120354,Q 249.66 um; 48 chains of 667-672; capture mode 0.0
top-grt-1,xchg_top,709db42,global route,,,,not converged,,,stopped after 29 extra iterations
top-ir-early-2,xchg_top,709db42,grid,,,,,,,1.15% VDD and 0.78% VSS with slice supply pins cut to 10.8 um
top-cts-1,xchg_top,6c99d32,4_cts,-725,-5620.5,,,,,stopped; flip-flops at 1333 ps mean; worst at the OCC multiplexer enable and TAP scan enables
slice-final-1,xchg_slice,3b748fb,6_final,,,,,0,14504,55% utilization; GDS; scan shift and BIST pass on the routed netlist
top-cts-2,xchg_top,a71f1e0,4_cts,-27.6,-1086.8,,,,,repair ended on signal 11 after ODB-0445 was avoided; OCC flip-flops at the root
slice-signoff-1,xchg_slice,3b748fb,sign-off,-60.9,,6.9,,0,,SIGNOFF FAIL: slack ir clocks electrical gatesim structure record; 171.3 mW
top-place-2,xchg_top,f82bacf,3_place,0.0,0,,,,120354,routed slice views; 48 chains of 667 to 672
top-cts-3,xchg_top,f82bacf,4_cts,-72.3,-1491.5,-36.7,,,,17757 hold buffers; worst setup at the ingress clock gate enables
top-grt-3,xchg_top,f82bacf,5_1_grt,-113.5,-208.2,15.0,0,,,4472 more hold buffers; no overflow after 9 extra iterations
slice-eco-1,xchg_slice,2f9729f,eco,15.4,0,6.1,,,,sizing only; 197 cells; detailed route stopped at the pace of a full route
top-drt-1,xchg_top,8c590cf,5_route,,,,,1,122349,64 passes; one M2 marker at the notch obstruction
slice-signoff-2,xchg_slice,124548d,sign-off,-60.9,,6.9,,0,,SIGNOFF FAIL on two stale pending rows; gatesim 22 of 22; 171.3 mW
top-signoff-1,xchg_top,124548d,sign-off,-38.8,,-10.9,,1,,SIGNOFF FAIL: slack clocks electrical ir routing crossings sdc structure gatesim levels; 735.1 mW
slice-place-4,xchg_slice,18b4c26,3_place,9.7,0,,,,13893,53% utilization; one site of padding per side
slice-cts-3,xchg_slice,18b4c26,4_cts,20.3,0,14.9,,,,chains restitched by clock leaf; 1561 hold buffers
slice-icg-1,xchg_slice,18b4c26,4_cts,21.6,0,15.0,,,,trial with clock gates sized to ICGx4; mean arrival 306.8 ps; 1198 hold buffers
slice-grt-2,xchg_slice,18b4c26,5_1_grt,-11.2,,-17.5,0,,,hold at FF on five scan inputs behind a slow clock gate
slice-drt-2,xchg_slice,18b4c26,5_2_route,,,,,0,,0 violations after 7 passes; 1 h 30 min; first pass 15911 markers
slice-signoff-3,xchg_slice,e6c3016,sign-off,-27.3,,-14.9,,0,,IR 0.65% and 0.64% with BIST pass; slack clocks electrical open; 171.6 mW
top-grt-4,xchg_top,cdc6395,5_1_grt,0.0,,14.6,0,,,new RTL and clock trunk; 14600 hold buffers (25.9%); top registers at 708.9 ps SS; 37 min
slice-cts-4,xchg_slice,a630a47,4_1_cts,,,,,,,crashed with signal 11 in repair_design after the chain restitch
slice-cts-5,xchg_slice,a630a47,4_1_cts,16.3,0,14.9,,,,clock gates sized to ICGx4; flip-flops at 303.8 ps; 1005 hold buffers
slice-grt-3,xchg_slice,a630a47,5_1_grt,40.0,0,,0,,,453 buffers on 175 slew nets; 356 hold buffers; 18 min
top-cts-5,xchg_top,a630a47,4_1_cts,-41.8,,14.9,,,,chains restitched by clock leaf; 6206 hold buffers (13.0%); 3339 on shift paths
top-grt-5,xchg_top,a630a47,5_1_grt,0.0,,,0,,,313 more hold buffers; capture and shift hold -15.4 ps on TAP paths; 27 min
slice-drt-3,xchg_slice,a630a47,5_2_route,,,,,0,,0 violations after 7 passes; first pass 15485; 2 h 1 min wall on a shared machine
slice-signoff-4,xchg_slice,0e70495,sign-off,-23.1,,10.9,,0,,hold and IR pass; setup on the BIST sequencer's active net; port skew 50.4 ps; one slew pin
top-drt-2,xchg_top,a630a47,5_2_route,,,,,1,,one M6 short between net3189 and u_slice2 after 64 passes; 3 h 4 min on 4 threads
top-signoff-2,xchg_top,8018016,sign-off,-41.0,,-29.2,,,,IR 1.13% VDD passes; hold at FF from slice views of the earlier slice; port skew 51.1 ps; 5 slew pins
slice-drt-4,xchg_slice,9a37891,5_2_route,,,,,0,,0 violations after 7 passes (first 15485); 39 min 16 s on 8 threads alone; the flow repeats slice-drt-3 exactly
slice-signoff-5,xchg_slice,e4025a1,sign-off,-23.1,,10.9,,0,,same figures as slice-signoff-4 on the rebuilt database
top-cts-6,xchg_top,d74e1e6,4_1_cts,,,,,,,stopped in detailed route: the slice's clock tree stage views put its insertion 70 ps over the routed slice's
top-grt-6,xchg_top,d74e1e6,5_1_grt,,,,231,,,GRT-0116 after 15 extra iterations on M6 and M7 over S1 (1 region left in 2D)
top-grt-7,xchg_top,8a83aff,5_1_grt,-19.0,-609.4,,0,,,cleared after 17 extra iterations; 22 min 50 s; 960 hold buffers
slice-eco-2,xchg_slice,d74e1e6,ECO,,,,,35,,held route of 45 nets left 35 markers against held wires
slice-eco-3,xchg_slice,e3b5dfe,ECO,11.3,0,5.9,,0,,whole-database route of the 45 changed nets; 22 min 43 s on 8 threads
slice-signoff-6,xchg_slice,b208177,sign-off,19.4,,6.0,,0,,readers stopped on eco_clock_leaf_1 (cell and net); slack and electrical passed
top-drt-3,xchg_top,8a83aff,5_2_route,,,,,0,,0 violations after 7 passes (first 18350); 41 min 22 s on 6 threads
top-signoff-3,xchg_top,8a83aff,sign-off,-13.2,,-11.8,,,,stopped after 14 min: readers stopped on clock_stage_0/1 (cell and net); macros passes; slew 366.1 ps on 10 pins
slice-signoff-7,xchg_slice,95e5dc7,sign-off,19.4,,6.0,,0,,SIGNOFF PASS with 28 checks on the ECO variant; port skew 43.5 ps; IR 0.62%
top-eco-1,xchg_top,4574134,ECO,11.2,0,5.0,,,,"change made (23 hold buffers, 6 resized, 4 slew buffers); route stopped on DRT-1231 in the merge buffers twice, the second time after 11201 neighbouring nets were taken off"
eco-route-bad-1,xchg_slice,369364b,ECO,,,,,262,,the whole-database ECO route rejects a pin buried under a patch for its markers (FLW-0980); 49 min 41 s on 3 threads
top-eco-2,xchg_top,6f84239,ECO,11.2,0,5.0,,,,new cells padded by a site; the route stopped on the same two DRT-1231 pins as top-eco-1; the padding was taken out again
top-eco-3,xchg_top,6884ac4,ECO,11.2,0,5.0,,0,,fresh ECO route from the guides: 0 markers after 7 passes in 36 min 19 s on 6 threads; the stops of top-eco-1 and top-eco-2 are gone
top-signoff-4,xchg_top,6884ac4,sign-off,2.9,,1.2,,,,partial (no drc or function checks): slack passes; 32 nets on M8; slew 361 ps on 10 link pins; IR 8.06% from whole-strap slice pins (1.35% with cut pins); port skew 60.7 ps on lockup latches
signoff-run-1,both,6884ac4,make signoff,,,,,,,from a clean checkout; resumed at ae2440d (slice ECO killed for memory) and bdbf064; the top's ECO route done incrementally by hand; resumed at 00ae856 for the top's sign-off
slice-signoff-8,xchg_slice,ae2440d,sign-off,19.4,,6.0,,0,,SIGNOFF PASS with 28 checks in signoff-run-1; the figures of slice-signoff-7
top-eco-4,xchg_top,bdbf064,ECO,10.2,0,5.0,,0,,48 lockup latches moved (latest 19.3 ps after the mean); 43 repeaters round slices; 2684 supply pin rectangles added to the slice master; incremental route 1175 s
top-signoff-5,xchg_top,00ae856,sign-off,-40.1,,,,,,every check passed but slack: setup -40.1 ps on 47 MBIST pattern to ping-pong macro 1 write data endpoints; IR 0.97%/0.62%; drc still running at the record
top-eco-5,xchg_top,00ae856,ECO,10.5,0,5.2,,,,second round on the eco variant with the sign-off's extraction: reads -40.1 ps and meets +10.5 ps; 14 nets to route
top-signoff-6,xchg_top,afebfaf,sign-off,-32.8,,3.0,,,,"on top-eco-5: setup -32.8 ps on the same 47 endpoints; 29 checks passed, slack failed; 1922 s on 12 threads"
flat-timing-2,both,afebfaf,flat timing,-32.8,,-4.7,,,,"final netlists of signoff-run-1: setup -32.8 ps (the top's miss), hold -4.7 ps at FF on 36 S2 drain to merge buffer endpoints; scan shift and BIST on the final netlists pass"
handoff-2,both,2a769d0,handoff,,,,,,,stopped in signoff-run-1 on the notch obstruction 9 nm short of Q; passed when run again after the fix: 106 files; handoff-bad rejects each damaged view
top-eco-6,xchg_top,ab50a8e,ECO,10.2,,5.0,,0,,make eco-top on signoff-run-1's base with sign-off's extraction; macro clocks padded (pp_mem_1 590.9 to 662.5 ps); 206 nets routed incrementally with no marker; 2462 s on 4 threads
top-signoff-7,xchg_top,ab50a8e,sign-off (timing),-5.4,,3.1,,,,on top-eco-6: write data paths pass; capture at SS -5.4 ps on 3 endpoints (pattern broadcast through pp_mem_1's bypass compare to the BIST recorder)
top-eco-7,xchg_top,ab50a8e,ECO,10.5,,5.0,,0,,eco2 round on top-eco-6 with top-signoff-7's extraction; 14 nets; 2063 s on 4 threads
top-signoff-8,xchg_top,ab50a8e,sign-off (timing),-3.8,,3.0,,,,on top-eco-7: capture at SS -3.8 ps on 1 endpoint (the same broadcast into the egress); ECO rounds read 14 to 16 ps optimistic after the change
slice-signoff-9,xchg_slice,1244f37,sign-off,19.4,,6.0,,0,27083,signoff-run-2: SIGNOFF PASS 29 checks; 171.42 mW; BIST run 168.22 mW
top-eco-8,xchg_top,efe6c8d,ECO,25.3,,5.0,,0,,signoff-run-2 first round with sign-off's extraction of the base: 5 macro clock pads; slices at early derate 0.90; 607 nets routed incrementally with no marker; 2148 s
top-signoff-9,xchg_top,efe6c8d,sign-off,-5.4,,5.2,,0,249320,signoff-run-2 first top sign-off: capture SS -5.4 ps on 2 endpoints (slack OPEN on the pending row); record failed on the old setup figure; 28 passed
top-eco-9,xchg_top,efe6c8d,ECO,25.2,,5.2,,0,,signoff-run-2 second round with top-signoff-9's extraction: 23 nets; 1606 s (1597 s ahead in a copy)
top-signoff-10,xchg_top,efe6c8d,sign-off,5.1,,5.2,,0,249320,"sign-off of top-eco-9 in the copy: slack met; failed only on the stale pending row, levels and record (copy lacked the slice's sign-off)"
top-signoff-11,xchg_top,12c73d9,sign-off,5.1,,5.2,,0,249320,signoff-run-2 second top sign-off: SIGNOFF PASS 30 checks; IR 0.97%/0.62% at 735.24 mW; BIST run 721.58 mW 0.45%
flat-timing-3,both,12c73d9,flat timing,5.1,,5.2,,,,final netlists of signoff-run-2: every mode at SS and FF met; the 36 slice-to-top hold misses of flat-timing-2 gone
handoff-3,both,12c73d9,handoff,,,,,,,"signoff-run-2: PASS, 106 files; notch empty, 297 egress pins on its edges"
signoff-run-2,both,1244f37,make signoff,5.1,,5.2,,0,,clean clone; 25 passed 0 failed; 17977 s; four files brought forward before the stages that read them
slice-drt-5,xchg_slice,c9353ef,6_final,,,,0,0,,build of 2026-12-26: 3045 s on 8 threads; detailed route 45 min 39 s
slice-eco-4,xchg_slice,c9353ef,ECO,11.3,,5.9,,0,,2161 s on 8 threads; the ECO's own timing
top-drt-5,xchg_top,c9353ef,5_2_route,,,,0,0,,5880 s from synthesis on 6 threads beside the slice; base equal to signoff-run-2's
top-eco-10,xchg_top,0d2ee09,ECO,,,-53.9,,,,"uncommitted step, since dropped; stopped: a partial read_spef -corner left the other nets without parasitics"
top-eco-11,xchg_top,aacc8e9,ECO,19.4,,5.1,,0,,"scripts of aacc8e9 without the broadcast split; estimate scaled to the extraction (x1.110), aim 35 ps; 2635 s; 0 violations"
top-signoff-12,xchg_top,aacc8e9,timing,3.5,,5.3,,,,timing only on top-eco-11: 84 of 84 slack items; capture at SS the worst
top-eco-12,xchg_top,aacc8e9,ECO,20.3,,5.0,,0,,broadcast buffers copied by place (174 on 78 nets) and the estimate scaled; 2481 s
top-signoff-13,xchg_top,aacc8e9,timing,28.9,,5.3,,,,timing only on top-eco-12: 84 of 84 slack items; func and bist +34.6 ps
flat-timing-4,both,aacc8e9,flat timing,21.1,,4.9,,,,top-eco-12 with the final slice: every mode at SS and FF met
slice-drt-6,xchg_slice,f9f3b08,6_final,,,,0,0,,signoff-run-3: 3109 s on 8 threads beside the top's route
slice-eco-5,xchg_slice,f9f3b08,ECO,10.3,,5.9,,0,,signoff-run-3: the figures of slice-eco-4; 2633 s
top-drt-6,xchg_top,f9f3b08,5_2_route,,,,0,0,,signoff-run-3: 6259 s from synthesis on 6 threads beside the slice
slice-signoff-10,xchg_slice,f9f3b08,sign-off,19.4,,6.0,,0,27083,signoff-run-3: SIGNOFF PASS 28 checks; IR 0.62% at 171.42 mW; BIST run 168.22 mW 0.60%; figures of slice-signoff-9
top-eco-13,xchg_top,f9f3b08,ECO,20.3,,5.0,,0,,signoff-run-3: the log lines of top-eco-12; 24 of 174 broadcast copies with an undriven input; 3118 s
top-signoff-14,xchg_top,f9f3b08,sign-off,28.9,,5.3,,,,signoff-run-3: FAIL structure (24 undriven copy inputs) equiv gatesim rtl; slack 84 of 84; stopped 1734 s in with the run
signoff-run-3,both,f9f3b08,make signoff,,,,,,,clean clone; failed at the top's first sign-off and stopped: not a release run
top-eco-14,xchg_top,65a8108,ECO,20.3,,5.0,,0,,signoff-run-4: first round with the split fixed: 177 copies on 78 nets all driven; 3002 s; 0 markers
top-signoff-15,xchg_top,65a8108,sign-off,15.3,,5.3,,0,249320,signoff-run-4 first top sign-off: SIGNOFF PASS 29 checks; capture +15.3 func/bist +34.0; IR 0.97% at 735.25 mW
flat-timing-5,both,65a8108,flat timing,15.3,,4.8,,,,signoff-run-4: top-eco-14 with slice-eco-5; every mode at SS and FF met
handoff-4,both,65a8108,handoff,,,,,,,"signoff-run-4: PASS, 108 files with the instance settings"
signoff-run-4,both,65a8108,make signoff,15.3,,5.3,,0,,signoff-run-3 resumed from the top's ECO: 26 passed 0 failed; resumed part 8412 s; not a release run
slice-drt-7,xchg_slice,0378b97,6_final,,,,0,0,,signoff-run-5: 3589 s on 8 threads beside the top's route
slice-eco-6,xchg_slice,0378b97,ECO,10.3,,5.9,,0,,signoff-run-5: the figures of slice-eco-5; 2811 s; 45 nets routed with no marker
top-drt-7,xchg_top,0378b97,5_2_route,,,,0,0,,signoff-run-5: 6844 s from synthesis on 6 threads beside the slice
slice-signoff-11,xchg_slice,0378b97,sign-off,19.4,,6.0,,0,27083,signoff-run-5: SIGNOFF PASS 28 checks; IR 0.62% at 171.42 mW; BIST run 168.22 mW 0.60%; figures of slice-signoff-9
top-eco-15,xchg_top,0378b97,ECO,20.3,,5.0,,0,,signoff-run-5 first round: the log lines of top-eco-14; 177 copies on 78 nets all driven; 3774 s; 0 markers
top-signoff-16,xchg_top,0378b97,sign-off,15.3,,5.3,,0,249320,signoff-run-5 first top sign-off: SIGNOFF PASS 29 checks; capture +15.3 func/bist +34.0; IR 0.97% at 735.25 mW; guard round not run
flat-timing-6,both,0378b97,flat timing,15.3,,4.8,,,,signoff-run-5: top-eco-15 with slice-eco-6; every mode at SS and FF met
handoff-5,both,0378b97,handoff,,,,,,,"signoff-run-5: PASS, 108 files with the instance settings"
signoff-run-5,both,0378b97,make signoff,15.3,,5.3,,0,,"release run of 1.0.1 from a clean clone: 26 passed 0 failed; 19607 s; first top sign-off passed, guard round not run"
top-ir-early-3,xchg_top,1622507,grid,,,,,,,separate VDD and VSS bump grids of c43881f on the early slice abstract of signoff-run-6: VDD 0.677% VSS 0.528%
top-ir-early-4,xchg_top,1622507,grid,,,,,,,shared 50 um bump array in a checkerboard: VDD 0.817% VSS 0.922%; scaled 1.17% and 1.32% against 1.6%
top-ir-early-5,xchg_top,1622507,grid,,,,,,,trial: M8 and M9 straps a quarter pitch off the array lines: VDD 0.830% VSS 0.828%; not kept
top-ir-early-6,xchg_top,1622507,grid,,,,,,,trial: as top-ir-early-5 with 1.76 um straps: VDD 0.796% VSS 0.787%; not kept
slice-drt-8,xchg_slice,1622507,6_final,,,,0,0,,signoff-run-6: 3543 s on 8 threads beside the top's route; detailed route clean in 54 min
slice-eco-7,xchg_slice,1622507,ECO,12.3,,6.2,,0,,signoff-run-6: 10 cells on 23 nets; 2115 s
slice-signoff-12,xchg_slice,1622507,sign-off,10.9,,6.1,,0,27083,signoff-run-6: SIGNOFF PASS 28 checks; IR 0.56% VDD 0.52% VSS at 170.8 mW; BIST run 168.4 mW 0.55%; mended RTL
top-drt-8,xchg_top,1622507,5_2_route,0.0,,,0,0,,signoff-run-6: 70095 cells with 14171 hold buffers after the tree (20.2%); grt 57 min no overflow; detailed route clean in 36 min on 11 threads
top-eco-16,xchg_top,1622507,ECO,26.4,,5.0,,6242,,signoff-run-6 first round: 169 copies on 72 nets; incremental ECO route held at 6242 markers in the merge region for 27 passes and was stopped
top-eco-17,xchg_top,1622507,ECO route,,,,,2,,"signoff-run-6 by hand: the change of top-eco-16 routed from the guides on 14 threads; 1 M6 marker at S1's east edge for 33 passes, 2 after round 1, stopped in round 2 after 54 min"
signoff-run-6,both,1622507,make signoff,,,,,,,"mended RTL and shared bump array: slice SIGNOFF PASS (slice-signoff-12); top routed clean; its ECO route did not converge; top sign-off, own checks and hand-off not run"
top-eco-18,xchg_top,17717a9,ECO,26.4,,5.0,,9,,"signoff-run-6 resumed twice (bc0b2d7 and 17717a9) with the M7 tracks beside the slices held: the change of top-eco-16 routed from the guides to 1 M4 short above S2's northeast corner; three rounds on its two nets gave it back; make eco-route-top-continue stopped twice with DRT-1231; two rounds round the marker left 9 markers; top_eco FAIL 4242 s and 5672 s"
top-ir-routed-1,xchg_top,17717a9,IR,,,,,,,"signoff --only power,ir on the routed top of top-drt-8 before its ECO round with the shared bump array: 734.4 mW; VDD 2.78% (over 1.6%) on the east arm's top-row rail along the notch (no M2-M5 vias there); VSS 1.16%"
top-ir-routed-2,xchg_top,17717a9,IR,,,,,,,"the same with the BIST run: 719.2 mW; VDD 0.81%; VSS 0.95%"
top-drt-9,xchg_top,a1000b8,5_2_route,,,,0,0,,"signoff-run-7: make final-top on 12 threads from synthesis of the mended merge with the cut rows; 70508 cells with 15627 hold buffers (22.2%); grt 83 min no overflow after 20 extra iterations; detailed route clean after 11 passes in 36 min"
slice-signoff-13,xchg_slice,8d87f0e,sign-off,10.9,,6.1,,0,27083,"signoff-run-7: slice layout of signoff-run-6 signed off again with the mended merge and the new bench (by hand with the script's command, -j 4, 2288 s): SIGNOFF PASS 28 checks; IR 0.56% VDD 0.52% VSS at 170.8 mW; BIST run power and IR pass"
top-eco-19,xchg_top,8d87f0e,ECO,,,,,,,"signoff-run-7: the ECO edit stopped at the first round-block repeater with EST-0104 (inconsistent parasitics state); 732 s; fixed at 891e4c4"
top-eco-20,xchg_top,891e4c4,ECO,35.0,,5.0,,0,,"signoff-run-7: before repair setup -37.7 hold -24.3 ps on sign-off's extraction; 124 port registers on 5 new leaves, 56 round-block repeaters, broadcast split, 367 resized, 2 buffers, 36 hold buffers; routed from the guides: 34563 markers after the first pass, 2 shorts into S2's east edge on M6 from pass 15 to 26, 0 at pass 27; 72016 nets, 3088 s on 14 threads"
top-signoff-17,xchg_top,891e4c4,sign-off,-19.8,-36.6,3.7,,0,,"signoff-run-7, first sign-off of top-eco-20 (the script was stopped during it and the sign-off ran on; 2485 s): SIGNOFF FAIL, 27 passed; failed slack (capture at SS, 4 endpoints from the MBIST sequencer through ping-pong macro 1's test bypass to m_axis_tdata) and clocks (port skew 53.8 ps against 47.15: the 48 chain-end lockup latches at 745 to 747 ps, mean 693.2 ps); IR 1.07% VDD 1.25% VSS passes with the cut rows; bench, gatesim, mutants, coverage, lvs, equiv, rtl, crossings pass"
top-eco-21,xchg_top,891e4c4,ECO,,,,,,,"signoff-run-7: make eco2-top by hand with ECO_ROUTE_FRESH_TOP=0 on the sign-off extraction of top-eco-20: stopped after 94 s, once the parasitics were read, with 'invalid command name NULL' (eco.tcl, 29)"
top-eco-22,xchg_top,a3c8f73,ECO,35.2,,5.2,,,,"signoff-run-7: the guard round by hand (make eco2-top ECO_ROUTE_FRESH_TOP=0) with free leaf names: lockups onto eco_clock_leaf_6, latest moved register 15.1 ps after the mean; before repair -23.6 / -21.6 ps; incremental route on 194 nets stopped with DRT-1231 and fell back to the route from the guides, not ended at this record"
top-eco-23,xchg_top,d269d11,ECO,44.2,,5.2,,0,,"signoff-run-7: the second round's edit on sign-off's extraction of top-eco-20 with a 65 ps setup aim (by hand, variant eco2b then eco2): 95 port registers onto 5 leaves, 745 resized, 12 buffers, 6 hold buffers; probe of its global route +33.2 ps (capture +39.2, hold +4.8) against +3.8 for top-eco-22's edit; routed from the guides, 72068 nets, clean after 21 passes, 2426 s on 11 threads"
slice-signoff-14,xchg_slice,d269d11,sign-off,10.9,,6.1,,0,,"signoff-run-7: the slice signed off again with one-slice-rates-2 in the bench: SIGNOFF PASS, 28 checks, -j 4; figures as slice-signoff-13"
top-signoff-18,xchg_top,d269d11,sign-off,35.9,,-6.0,,0,,"signoff-run-7, sign-off of top-eco-23 (-j 12): SIGNOFF FAIL, 25 passed; hold at FF -6.0 ps on 4 endpoints into egress scan inputs; port skew 56.2 ps (172 egress registers over); slew 35 pins at SS, 52 at FF, up to 340 ps; levels and the 51.4 mW power figure wrong because slice-signoff-14 ran beside it"
top-eco-24,xchg_top,45c408c,ECO,36.1,,5.0,,0,,"signoff-run-7: make eco3-top on top-signoff-18's extraction: 172 egress registers onto 12 leaves (latest 4.5 ps after the mean), 5 slew buffers, before repair -2.5/-4.1 ps, 7 resized, 21 hold buffers; incremental route of 116 nets, no marker, 1465 s"
top-signoff-19,xchg_top,45c408c,sign-off,,,-3.2,,0,,"signoff-run-7, sign-off of top-eco-24 (-j 12, after slice-signoff-14 had ended): SIGNOFF FAIL, 26 passed; hold at FF -3.2 ps on 2 endpoints into egress scan inputs; port skew at SS 48.1 ps against 47.15 ps (25 of 883 port registers); slew 11 pins at SS up to 331.3 ps; setup passed (figure not kept); lanes: mutant proofs passed, view check of the top failed, the rest not read"
slice-drt-9,xchg_slice,6cd1f9a,6_final,,,,0,0,,"signoff-run-8: make signoff from a clean clone; slice_grt 1208 s and slice_layout 2390 s on 8 threads beside the top's route"
slice-eco-8,xchg_slice,6cd1f9a,ECO,12.3,,6.2,,0,,"signoff-run-8: 1785 s; the same readings as slice-eco-7"
slice-signoff-15,xchg_slice,6cd1f9a,sign-off,10.9,,6.1,,0,27083,"signoff-run-8: SIGNOFF PASS, 27 passed (lock not applicable outside the checkout); IR 0.56% at 170.8 mW; BIST run 168.4 mW 0.55%; 1317 s on 6 threads"
top-drt-10,xchg_top,6cd1f9a,5_2_route,,,,0,0,,"signoff-run-8: route-top on 6 threads, 8081 s; 13898 + 1729 hold buffers and no overflow as in top-drt-9; detailed route clean in 55 min"
top-eco-25,xchg_top,6cd1f9a,ECO,43.5,,5.0,,0,,"signoff-run-8 first round at a 65 ps aim (RSZ-0062, +43.5 ps reached); lockup latches 57.3 ps after the mean as in top-eco-20; route from the guides held 2 shorts beside S2's east edge from about pass 10 to pass 50 and was clean at pass 51; 6838 s"
lockup-leaf-probe-1,xchg_top,a22a2df,ECO edit,9.3,,5.0,,,,"the first round's edit with the lockup latches two levels up (clock_feed_scan_1_clk): latest moved register 17.6 ps after the mean against 57.3 ps; setup +9.3 ps after repair with scan_lockup_47/D among the worst; not routed"
top-signoff-20,xchg_top,6cd1f9a,sign-off,,,-10.1,,,,"signoff-run-8, sign-off of top-eco-25, stopped before its verdict (drc, levels, goals not reported): slack FAIL (hold at FF -10.1 ps on 5 endpoints from m_axis_tready; setup passed), clocks FAIL (port skew 54.1 ps, the 48 lockup latches); electrical, lvs, ir, routing and 17 others passed"
slice-own-checks-1,xchg_slice,6cd1f9a,own checks,,,,,,,"signoff-run-8 slice by hand: scan shift, hold buffers 3.86%, targets pass; view check failed before the hand-off views existed, passed after them (+1.10 ps worst)"
signoff-run-9,both,aedbadb,make signoff,,,,,,,"clean clone; slice_grt 2077 s, slice_layout 5572 s, slice_eco 4049 s, top_route 15200 s; ended during top_eco (edit +9.3/+5.0 as lockup-leaf-probe-1); not signed off"
cts-trial-1,xchg_top,1ebe338,ECO edit,,,,,,,"edit on 4_cts.odb with the placement estimate as extraction: latches +100.8/+47.8/-23.2 ps one to three levels up; ended after the port step"
slice-eco-probe-1,xchg_slice,1ebe338,ECO edit,12.3,,6.2,,,,"latest port register +28.3 ps against 29.4 ps in slice-signoff-15; nothing moved"
slice-slew-read-1,xchg_slice,aedbadb,electrical,,,,,,,"base layout: sign-off slew 93 pins SS (346.1 ps), 127 FF (351.5 ps); ECO-like session on the same extraction 351.49 ps"
grt-probe-a,xchg_top,aedbadb,ECO edit,-40.0,,5.0,,,,"5_1_grt.odb with an estimate as extraction; latches two up"
grt-probe-b,xchg_top,636db21,ECO edit,-7.5,,-31.3,,,,"same input; latches one up (+28.8 ps); extraction read again before the last slew repair"
grt-probe-c,xchg_top,a4f337f,ECO edit,-40.0,,5.0,,,,"same input; latches one up; as grt-probe-a"
slice-signoff-16,xchg_slice,aedbadb,sign-off,10.9,,6.1,,0,,"signoff-run-9 slice sign-off, reports read in signoff-run-10: SIGNOFF PASS (lock n/a outside the checkout), IR 0.56%, 170.8 mW; BIST run 168.4 mW, 0.55%"
top-eco-26,xchg_top,decf782,ECO,7.6,,5.0,,0,,"signoff-run-10 first round: lockup latches two levels up (+13.4 ps), 123 registers onto 5 leaves, setup repair stopped at the latches' D (RSZ-0062); route from the guides clean at pass 15, 4054 s on 14 threads; top_eco 7286 s"
top-signoff-21,xchg_top,decf782,sign-off,36.0,,-10.3,,0,,"signoff-run-10: SIGNOFF FAIL, 25 passed; hold FF -10.3 ps (5) and TT -2.4 ps (3) from m_axis_tready; port skew SS 47.164 ps (u_egress/m_axis_tdata[190]); setup, slew, drc, lvs, IR 1.24% passed; 5598 s on 14 threads"
hold-read-1,xchg_top,631fca6,STA probe,,,-10.3,,,,"routed top-eco-26 on sign-off's extraction, both corners: flow reference register -1.8 ps, sign-off's FF register -10.3 ps on the 5 endpoints; different -min/-max registers read -1.6 ps (OpenSTA keeps one)"
signoff-run-10,xchg_top,decf782,make signoff resumed,36.0,,-10.3,,0,,"signoff-run-9's folder resumed from top_eco; top_eco2 stopped by hand; own checks by hand on top-eco-26 (flat timing FAIL hold -5.9 ps, the rest listed in runs/index.rst)"
eco2-edit-1,xchg_top,631fca6,ECO edit,12.1,,12.0,,,,"guard round edit on top-eco-26 with sign-off's FF reference register: m_axis_tdata[190] read +47.2 ps as in sign-off, 220 registers onto 14 leaves; not routed"

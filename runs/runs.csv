run,level,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,area_um2,cells,note
wedge_synth_1,clu_wedge,7e8959d,synth,,,,,8668,38568,first synthesis at full size; 6250 flops; 11 macros; Liberty area incl. macros
wedge_place_1,clu_wedge,7e8959d,place,-74.1,-9523,-13.2,,5758,40076,scan_en paths timed at the core clock dominate; 636 violators
wedge_place_2,clu_wedge,7e8959d,place,-35.4,-779,-15.3,1.84% tiles (GPL estimate),5771,40300,scan_en multicycle; no repair_timing yet; SLVT 14.4%
ci_local_1,clu_wedge,b5496ed,place,-45.1,-2312,-15.0,,,32552,12 seeds on 74.736 x 216 um; 53.9% starting utilization; SLVT 12.0%; 31159 cells after synthesis
ci_local_1,clu_top,b5496ed,synth,,,,,,38065,synthesized against the placed partition's views
top_synth_1,clu_top,df6cd8a,synth,,,,,5689,38146,first synthesis; 10976 flops; 196 clock gates; 8 partitions from placed views not counted in cells or area
top_place_1,clu_top,df6cd8a,place,39.1,0,-0.6,9906 zero-capacity + 187 spine gcell overflow (GR estimate),6408,37657,estimate on placed-partition views; scan ports multicycled; cells also in the channels
top_place_2,clu_top,df6cd8a,place,-27.3,-295,-0.7,not measured (GR stopped after 30 min),6454,38013,estimate on placed-partition views; channels blocked beyond 30 um of the spine
wedge_route_1,clu_wedge,8f16220,global route,-67.1,-1319,10.0,0 (22% usage M2-M6),,38869,stopped in detailed route (19 DRT-0255: SRAM pins off the M4 tracks); 4471 hold buffers after the stock tree; ripple-carry accumulate adders
wedge_route_2,clu_wedge,d2cf287,GDS,+34.2,0,+9.6 (CTS),0 (22.3% usage M2-M6),5832,44498,78.192 x 216 um; ABC_AREA; 5333 hold buffers; 0 DRT violations; flow report WNS at finish
signoff_wedge_1,clu_wedge,d2cf287,sign-off,+35.1,0,+5.8,,5832,44498,setup SS +35.1 ps hold FF +5.8 ps; failed clocks (port skew 55 ps at SS with scan_en free) electrical (scan_out unbuffered) ir (1.18% with kit SRAM power) record; 70.7 mW at TT
mutants_2,both,d2cf287,mutants,,,,,,,partition 28 of 30 and 18 of 20 caught (was 26 and 18); top 29 and 19; survivors 14 22 91 102 (partition) 21 93 (top) argued equivalent
top_place_4,clu_top,62068ba,place,-172.4,-5532,-0.6,not measured,6454,38029,425.088 x 454.68 um on routed 78.192 um partition views; merge stage 0 to number queue pop path; no repair_timing at placement
wedge_route_3,clu_wedge,d2cf287,GDS,+18.3,0,+9.6 (CTS),0 (23.8% usage M2-M6),5799,44068,M5 straps at 1.44 um; scan_out buffers; 4892 hold buffers; 0 DRT violations
signoff_wedge_2,clu_wedge,d2cf287,sign-off,+18.3,0,-3.2,,5799,44068,hold FF -3.2 ps on 2 SRAM inputs; port skew 48.5 ps (1 chain-end flop); IR 0.60/0.64% at sign-off's SRAM power (tool row); electrical passed
wedge_eco_1,clu_wedge,d2cf287,GDS,+21.0,0,+4.5,0 (after ECO),5802,44111,43 hold buffers ahead of SRAM inputs in the global-routed database then detailed route again; 0 DRT violations
signoff_wedge_3,clu_wedge,d2cf287,sign-off,+21.0,0,+4.5,,5802,44111,25 checks passed; clocks failed (port skew 48.7 ps one chain-end flop); ir open (tool row; own check 0.20/0.34%); recorded in runs/signoff.csv
top_place_3a,clu_top,faafc0d,place,-104.1,-2490,-0.6,not finished (GR stopped after 32 min),6452,37982,74.736 um placed-partition views on 411.264 um die; channels closed beyond 30 um as top_place_2; merge stages spill into the east strip
top_place_3b,clu_top,faafc0d,place,+13.9,0,-0.6,40887 (10 rounds; 9384 over partitions at zero capacity; 1685 spine),6415,37696,74.736 um placed-partition views; channels open to 100 um; margins closed; 111 of 373 cross-partition nets are scan chain links
top_place_3c,clu_top,faafc0d,place,-1495.3,-577413,-0.6,not run,7395,41851,74.736 um placed-partition views; dbRegion fences per channel half; cells shared between fences pushed to the strips; dropped
top_place_3d,clu_top,faafc0d,place,+38.5,0,-0.5,23096 (10 rounds; 9022 over partitions; 2459 spine),6414,37687,74.736 um placed-partition views; as 3b with scan chains along channels and spine and M2/M4/M6 derates 0.40/0.10/0.05
top_place_3,clu_top,11e4a7e,place,+14.3,0,-0.5,15915 (30 rounds; 9870 over partitions at zero capacity by 139 nets; 234 spine),6414,37692,routed 78.192 um partition views on 425.088 um die; settings of 3d; top-check and top-check-cases passed
top_place_3,clu_top,11e4a7e,place,-48.3,-183,-0.6,not run again,6431,37825,second run after the scan_en bound to pclk; 8 endpoints in merge stage 1; the database that the clock tree run uses
top_cts_1,clu_top,11e4a7e,cts,+0.9,0,-150.8,,,52355,own trunk and column taps; leaves balanced to partition pins plus 302 ps insertion (top mean 678 ps at SS); 14063 hold buffers; 688 hold violators at FF
wedge_eco_2,clu_wedge,d2cf287,GDS,+20.4,0,+4.5,0 (6 nets routed again),5802,44115,clock ECO: 2 BUFx2 ahead of the chain-end flop oldest[5] (-48.7 to +2.6 ps from the port-register mean at SS) and 2 hold BUFx2 on its scan input; touched nets routed with every other net held as special wiring; M6 shapes unchanged (6414)
signoff_wedge_4,clu_wedge,d2cf287,sign-off,+21.0,0,+4.5,,5802,44115,25 checks passed incl. clocks (port skew 32.0 ps at SS); routing failed (1 M2 corner spacing error between an ECO net and a held net over the new buffer; pending row); ir open (tool row; signoff 1.6d still 0.60/0.64%); recorded in runs/signoff.csv
top_place_5,clu_top,2aa6c85,place,+39.6,0,-0.5,701 (30 rounds; M7 426 M6 170 M4 71 M5 13),6405,37598,views of wedge_eco_1 with M6's real shapes in the abstract; partition output nets kept from repair; SLVT 2.5%
top_cts_2,clu_top,2aa6c85,cts,+0.6,0,-37.1,38884 to 74830 (GR rounds 5 to 25; stopped),,,trunk of top_cts_1 with a tree under each clock gate; groups balanced at SS to one target (752 ps; -9 to +7 ps); 9140 hold endpoints before repair; 13527 hold buffers
top_cts_3,clu_top,cdca5dd,cts,+1.1,0,+10.2 (scan inputs left out),,,,gates on their registers' leaf; balanced at both corners (SS -8 to +49 ps; FF -26 to +5 ps); flow hold repair leaves SI pins out; 873 hold buffers
signoff_wedge_5,clu_wedge,d2cf287,sign-off,+21.0,0,+4.5,,5802,44115,26 checks passed incl. routing (0 rule errors) and clocks (port skew 32.0 ps at SS); clock ECO rebuilt with its second hold buffer moved one row up and one site over, clear of a held M2 line end; M6 shapes unchanged (6414); ir open (tool row); recorded in runs/signoff.csv
top_route_1,clu_top,cdca5dd,global route,,,,"1188 (30 rounds, 58 min; M7 733 M6 332); 9213 after 15 rounds with clock NDRs, stopped",,,clock nets' double-spacing rule taken off (398 nets); repair after global routing stopped (rerouting each net; 2000 of 42592 nets in 3 min)
top_route_2,clu_top,a8a77ee,detailed route,-311.2 (GR parasitics),,-269.8 (GR parasitics),2454 (10 rounds) then 24276 DRT markers after round 0,,,global route by top_global_route_stage.tcl; detailed route on 12 threads held to 6 rounds; round 0 took 16 min; not finished within the session
top_final_1,clu_top,2775f39,GDS and sign-off checks (partial),-342.3,-16880,-299.4,556 router markers,,41824,signoff --only in two parts (top_1a top_1b): routing lvs parasitics slack clocks electrical fail; power errors on a name shared by a clock buffer and its net; drc not finished
top_cts_4,clu_top,58abb70,cts,+1.3,0,+9.9 (scan inputs in),,,52444,trunk and delay nets named apart from their buffers; partition clock gates ICGx5; chains stitched again by clock group (158 scan inputs fail hold before repair); 1702 hold buffers
top_route_3,clu_top,58abb70,detailed route and GDS,-203.9 (GR parasitics); -138.0 (flow final report),,-164.4 (GR parasitics); -170.2 (flow final report),2718 (10 rounds) then 37 DRT markers after 30 rounds,,55141,detailed route 1 h 30 min on 12 threads; 4 nets renamed that kept a scan_out port's name; clock groups spread 799-972 ps at SS and 492-704 ps at FF on GR parasitics (trial script)
top_final_2,clu_top,593ae3c,sign-off (two parts; drc alone),-412.5,-19320,-173.6,44 router markers,7419,42694,19 checks pass; routing lvs slack clocks electrical ir fail; ir 6.30% VDD_CL at bump sites; flat timing setup -138.0 ps hold -173.6 ps; power 580.3 mW; drc (separate part) M6.W.2 590 and V7.M7.EN.1 105 markers in 396 of 1978 windows
scan_shift_2,clu_top,593ae3c,scan shift simulation,,,,,,,top final netlist of top_route_3 with the final partition; 37 chains (32 to 35: 2712 and 2713 stages); SCAN PASS; pwr_cl_iso low at 5467 of 5467 strobes; about 76 min on one thread
wedge_ir_6,clu_wedge,d2cf287,sign-off (ir alone),,,,,,,"the ir tool row tried again (signoff 1.6d, --only ir, database of wedge_eco_2): 0.60% VDD and 0.64% VSS against 0.45%, as in signoff_wedge_5; the row stays"
top_place_6,clu_top,cbf260a,place,+33.9,,,,6406,37603,grid with the M5-to-M8 stacks held to four rows of cuts; synthesis again on the views of wedge_eco_2
top_cts_5,clu_top,cbf260a,cts,-5.2,,+9.7,,7422,42647,"repair_design after the chains are stitched again (24 nets, 52 buffers); clock cells held in place through legalization; 1651 hold buffers; trials of repair and clock balance in the global route stage not kept"
top_route_4a,clu_top,cbf260a,detailed route (stopped),-210.9 (GR parasitics),,-158.2 (GR parasitics),4309 (10 rounds) then 1328 DRT markers after round 6,,,M6 keep-out over the partitions' first 25 um from the spine; the spine's overflow and the router's convergence got worse; stopped and dropped
top_route_4b,clu_top,cbf260a,detailed route and GDS,-178.3 (GR parasitics); -152.5 (flow final report),,-170.4 (GR parasitics); -125.2 (flow final report),2691 (10 rounds) then 27 DRT markers after 30 rounds,7422,42647,no keep-out; 84 min 30 s on 7 threads; markers on four nets over partitions 4 and 5; route ECO of those nets stopped twice on DRT-1231 (not kept)
top_final_3,clu_top,cbf260a,sign-off (two parts; drc alone),-413.7,-14080,-127.0,34 router markers,7422,42647,21 checks pass; drc no marker in 396 of 1978 windows (stale row removed); routing lvs slack clocks electrical ir open; ir 6.30/3.82/5.15%; flat timing setup -141.5 ps hold -127.0 ps
ir_top_1,clu_top,50ccfe6,own IR check,,,,,,,make -f flow/checks.mk ir-top on top_route_3's database with top_final_2's power: VDD_CL 7.18% VDD_AON 2.92% VSS 5.41%; with the specification's SRAM power 1.63/2.92/2.42%
ir_top_2,clu_top,cbf260a,own IR check,,,,,,,ir-top on top_route_4's database with top_final_3's power: VDD_CL 7.19% VDD_AON 3.72% VSS 5.42%; IR FAIL
top_place_7,clu_top,11914c5,place,-74.7,-272,,,,,"functional SDC with the scan data ports in one cycle (ten cycles for scan_en only); worst path partition scan_out[1] through its clamp net (66 fF, 852 ps slew) to the port; not taken further"
top_place_8,clu_top,11914c5,place,-349.9,-5440,,,,,trial: each clamp moved next to its partition pin after global placement; the isolation enable net to all clamps became the worst path; not kept
scan_shift_3,clu_top,cbf260a,scan shift simulation,,,,,,,top final netlist of top_route_4 with the final partition; 37 chains; SCAN PASS; pwr_cl_iso low at 5467 of 5467 strobes
ir_lock_1,clu_top,c0692a5,sign-off (power and ir alone),,,,,,,"signoff 1.6d --only power,ir on top_route_4b with the locked limits of the freeze: each partition at 16.5 mW (macro_power_mw 132.0; power_mw 146.1); VDD_CL 1.47% passes, VDD_AON 3.82% and VSS 3.27% fail, both worst at clock leaf buffers at (281.7, 234.1) um beside the spine"
scan_shift_4,clu_wedge,1109c9b,scan shift simulation,,,,,,,"partition final netlist of wedge_eco_2 (make -f tb/sim.mk scan-wedge WEDGE_DB=build/flow/clu_wedge_eco2/results/6_final.odb); 4 chains of 1479 to 1480 stages; SCAN PASS, with the shift-clock rule on scan_en and scan_in asserted"
views_1,both,1109c9b,views,,,,,,,"make -f flow/views.mk on top_route_4b and wedge_eco_2 (1 thread, 383 s): all views written, GDS merge check passes; UPF check fails on top_route_4b (one enable net for all clamps) and passes on the current RTL's floorplan"
top_place_9a,clu_top,11914c5,place,-354.7,-5566,,881 (10 rounds; M7 535 M6 211 M4 62 M2 57),6429,37705,"top_place_7's netlist from io placement; clamps placed at their partition pins after global placement (top_place_clamps.tcl, registers not required); worst path the single isolation enable net; pin to clamp 4.0 um mean; not kept"
top_place_9b,clu_top,11914c5,place,-90.2,-1477,,506 (10 rounds; M7 358 M6 88 M4 28 M2 20),6426,37745,"as 9a with the clamps also held at their pins through global placement (top_place_anchor.tcl); worst path the same enable net"
top_place_9c,clu_top,c0692a5,place,-86.2,-1884,,617 (10 rounds; M7 452 M6 116 M4 21 M2 16),6438,37870,"netlist with clamp_enable_q and ready_clamp_enable_q per partition (before its commit); both clamp steps; worst through a clamp +83.0 ps; worst path inside merge stage 1"
top_place_9d,clu_top,c0692a5,place,-159.2,-969,,738 (10 rounds; M7 522 M6 152 M4 24 M2 30),6426,37736,as 9c at PLACE_DENSITY 0.75; dropped
top_place_9e,clu_top,c0692a5,place,-14.5,-29,,246 (10 rounds; M7 162 M6 65 M4 15 M2 1); 154 (30 rounds),6413,37741,"as 9c with TOP_CHANNEL_REACH 150; each merge stage's input buffers in the channel east of its column; spine overflow 1; worst path core reset sync through the power controller to g_iso[1] ready_clamp_enable_q"
top_congestion_1,clu_top,c0692a5,global route estimate,,,,"trial abstract with M6 cleared 25 um (20 um) from the spine edge: 135 on top_place_7; 58 (103) on 9b; 71 (143) on 9c; 96 (106) on 9e",,,"what-if for the partition without M6 near the spine; trial LEF kept outside the repository; 10 rounds on each placed database read back from DEF"
power_cycle_gl_1,clu_top,cbf260a,power-cycle simulation,,,,,,,"final netlists of top_route_4b and wedge_eco_2 (make -f tb/sim.mk power-cycle-gl, 14.5 min); cuts fill, readout, restore and alert pass; ready (VDD_CL lost without an alert in the wait for ready, while pwr_cl_iso is high and the ready clamps open) FAIL: the eight cell_ready registers and 39 always-on flops unknown, pwr_cl_iso unknown for one cycle, CUTS[1:0] unknown to core reset; a bypassed clamp is caught (power-cycle-gl-bad)"
ir_top_3,clu_top,c0692a5,own IR check,,,,,,,ir-top on top_route_4's database with top_final_3's power and each partition at 16.5 mW: VDD_CL 1.68% VDD_AON 3.72% VSS 3.26%; IR FAIL
top_grid_1,clu_top,c0692a5,own IR check,,,,,,,"new top grid (M9 bump bands of six straps, M8 at 2.6 um with an AON/VSS spine, M5 at 2.88 um) rebuilt on top_route_4's database, 756 bump points, partitions at 16.5 mW, top_final_3's power: VDD_CL 0.85% VDD_AON 1.13% VSS 0.91%; IR PASS; ir-top-cases caught at 3%"
top_clock_1,clu_top,c0692a5,cts and global route (GR parasitics),-183.2,,-40.9,2226 then 2882 (10 rounds each),,,"top_place_7's database; clock gates at their registers' centroid, port registers on leaves of their own, clock RC of M2-M5; repair on the first route's parasitics (493 hold buffers) then a fresh route; 1933 clock pins over 60 ps at TT"
top_clock_2,clu_top,c0692a5,cts and global route (GR parasitics),-256.8,-10528,-63.7,1770 then 1946 (10 rounds each),,,"leaf nets cut into 16 um squares of at most 12 registers; 1 clock pin over 60 ps at TT (257 ps); hold repair stopped after 5 buffers (RSZ-0064)"
top_clock_3,clu_top,c0692a5,cts and global route (GR parasitics),-332.7,-14225,-49.3,1768 then 1866 (10 rounds each),,,"registers on nets of clock buffers get a leaf buffer; no clock pin over 60 ps at TT (29.7 ps); port registers within 47.05 ps at TT and FF, 6 over at SS (53.6 ps); worst setup input cell_valid[1]"
mutants_3,both,2cea50e,mutant proofs,,,,,,,"make -f tests/equivalence/equivalence.mk: 14 22 91 102 (partition) and 21 (top) proved equivalent; 93 proved in its seed-list half only; a mutant one bit beside 22 caught (equivalence-bad); 1 min 47 s on one thread; partition mutants alone 3 min 53 s at -j 2"
top_eco_1,clu_top,1109c9b,post-route ECO (route not finished),-30.5,,-46.1,,,,"on top_route_4b's database; estimates before routing, new nets from placement; 921 cells, 1,776 nets; the detailed route of the touched nets walked the whole die (10,635 markers at 90% of the first round of its third attempt) and was stopped at 10:32 to free memory for top_route_5"
wedge_grid_1a,clu_wedge,c0692a5,sign-off (ir alone),,,,,,,"trial grid on a copy of wedge_eco_2's routed database: M5 0.504 um over the SRAMs; M6 kept out of x<39 um y<21.6 um; 0.42% VDD 0.41% VSS, worst a clock leaf in the band (2.91 mV)"
wedge_grid_1b,clu_wedge,c0692a5,sign-off (ir alone),,,,,,,"as 1a with row M5 straps 0.216 um: 0.35% VDD 0.24% VSS, worst the record macros (2.47 mV)"
wedge_grid_1c,clu_wedge,c0692a5,sign-off (ir alone),,,,,,,"as 1b with the record macros' straps either side of the bar midpoints: 0.33% VDD 0.28% VSS; grid taken into the rebuild"
wedge_grid_2,clu_wedge,c0692a5,GDS,+13.1,0,+4.7,0 (26.3% usage M2-M6),5809,44229,"21.6 um M6-free spine band (keep-out until detailed route); record macros at 23.76 um; 0 DRT markers; hold ECO 12 buffers; clock ECO not needed (port spread 39.4 ps at SS); slew ECO: one BUFx10 LVT to SLVT; sign-off of this build in its first folder (h_wedge_3): SIGNOFF PASS"
signoff_wedge_6,clu_wedge,99db71c,sign-off,+13.1,0,+4.7,,5809,44229,"build/signoff/wedge_6 on build/flow/clu_wedge_eco3 (the rebuild of wedge_grid_2 moved into the flow folders), --record: SIGNOFF PASS, 28 checks pass, the rest not applicable; IR 0.33% VDD 0.28% VSS; the clu_wedge:ir row removed"
scan_shift_5,clu_wedge,de3e6f4,scan shift simulation,,,,,,,"partition final netlist of wedge_grid_2 (clu_wedge_eco3): 4 chains of 1479 to 1480 stages; SCAN PASS"
top_place_10,clu_top,5fba2e7,place,-30.8,,,169 (30 rounds on the placed database),,,"per-partition clamp enables, clamps held at their pins, channels open to 150 um, grid with M9 bump bands; partition views of wedge_eco_2; 15 min 26 s"
top_cts_6,clu_top,440d9dd,cts,-6.4,,+9.8,,,,"first attempt stopped on DPL-0036 (55 clock buffers at the die's north edge); channel and margin blockages made soft before the tree (t1) kept over the tree without obstruction avoidance (t2: FF port registers to +62 ps); port registers -38 to +35 ps at SS, -17 to +47 ps at FF; 2097 hold buffers"
top_route_5,clu_top,440d9dd,detailed route and GDS,-158.9 (GR parasitics); -104.7 (flow final report),-7825 (flow final report),-17.2 (GR parasitics),749 then 734 (10 rounds each) then 26 DRT markers after 30 rounds,,,"repair on the first route's parasitics (107 hold buffers); clock slew at the registers 31.0 ps (GR); detailed route 1 h 57 min on 8 threads (17.1 GB); 26 M6 shorts on partition supply straps 9 um inside partitions 2 to 5 from their channel edges"
mutants_4,clu_top,1c92000,lock design bench mutants coverage,,,,,,,"signoff --only lock,design,bench,mutants,coverage at the top on the RTL with per-partition clamp enables (14 min 18 s at -j 2): all pass; mutants 29 of 30 and 19 of 20, survivors 21 and 93 as before; coverage 100% lines (1,100) and branches (401)"
views_5,both,236180d,views,,,,,,,"make -f flow/views.mk on top_route_5 with the partition of wedge_eco_2 (1 thread): every view written, GDS merge check and UPF check pass (8 partitions in PD_CL, 16 isolation strategies, 576 outputs each on one clamp)"
top_final_4,clu_top,440d9dd,sign-off (one run),-104.7,-7797,-35.6,26 router markers,,44828,"18 checks pass; ir passes on every rail (0.72/1.28/0.72%); clocks: slew passes, port skew 57.2 ps at SS; electrical 70 slew pins and 2 port buffers; routing 26 M6 shorts; lvs 5 shorts; gatesim fails with seed1 on the final netlist; drc still running when recorded"
power_cycle_gl_2,clu_top,440d9dd,power-cycle simulation,,,,,,,"final netlist of top_route_5 with the partition of wedge_eco_2: cuts fill, readout, restore and alert pass; ready fails as in power_cycle_gl_1 (1 unknown output cycle, 3700 unknown always-on cycles)"
flat_timing_5,both,440d9dd,flat timing,-104.7,,-38.1,,,,"make -f flow/checks.mk flat-timing on top_final_4 with signoff_wedge_5 (the partition that top_route_5 used): func SS setup -104.7 ps (u_router.occupancy_q[23]), FF hold -38.1 ps (u_input_stage.cell_data[63]); into partitions setup +11.2 ps, hold +4.5 ps at FF; out of partitions setup -16.8 ps at SS (scan_out[1]); the cell_valid[1] input path of top_final_3 is no longer the worst"
top_final_4g,clu_top,11f2092,sign-off (gatesim alone),,,,,,,"the bench with power-on-reset words not scored, on top_route_5's final netlist: gatesim 24 of 24 (every initial-state draw, RTL, synthesized and final netlists)"
ir_top_4,clu_top,d941aa9,own IR check,,,,,,,"make -f flow/checks.mk ir-top on top_route_5 with top_final_4's power and each partition at 16.5 mW: VDD_CL 0.85% VDD_AON 1.19% VSS 0.75%; IR PASS"
scan_shift_6,clu_top,d941aa9,scan shift simulation (not finished),,,,,,,"top final netlist of top_route_5 with the partition of wedge_eco_2: 37 chains traced (10,991 scan flops); 2,000 of 5,474 shifts with 0 errors when the session ended its work; not finished"
signoff_run_1,clu_wedge,c1b24ae,make signoff (partition stages),,,,,,,"make -f flow/signoff.mk wedge-views signoff-wedge scan-wedge spine-band floorplan-wedge ir-partition reset-x in a clean clone with an empty build folder, eight threads: synthesis to views in 2 h 0 min (route 51 min, hold ECO 49 min); final database byte-identical to wedge_grid_2's ECO database and identical views; sign-off SIGNOFF PASS (29 checks, setup +13.1 ps, hold +4.7 ps, 23 min at five threads); own IR check 0.228%; spine-band, floorplan-wedge, scan-wedge and reset-x pass"
top_place_11,clu_top,c1b24ae,place,-17.1,-39.1,,,,,"banded partition views, router free: router registers at x 190-280 um y 310-360 um; input registers to router +104.6 ps at ideal clocks; worst u_core_regs.dropped_q"
top_cts_7,clu_top,c1b24ae,cts (failed),,,,,,,"top_place_11's tree: the tree builder cloned clock_ports_1 and left the clone's input unconnected (FLW-0078 in top_post_cts.tcl); fixed by joining such inputs to the original's net (FLW-0161), not run further"
top_place_12,clu_top,3afc1b1,place,-44.7,-151.6,,,,,"router state and drop flags held in the west strip: input to router +208.2 ps, drop flags to the drop counters +25.9 ps, worst the core reset to a FIFO clock gate"
top_place_13,clu_top,3afc1b1,place,,,,,141979,,"router state held in the west strip, drop flags free: input to router +210.7 ps, router to FIFOs +493.6 ps, drop flags to counters -11.9 ps, core reset to router -78.4 ps at ideal clocks"
top_cts_8,clu_top,3afc1b1,cts,,,,,,,"no clone; groups -17 to +60 ps from a 738 ps target at SS, -30 to +9 ps from 515 ps at FF; port registers -9 to +37 ps from their mean at SS after a trim of 12"
top_route_6a,clu_top,3afc1b1,global route (failed),,,,,,,"port register trim between the first route's estimate and the repairs: EST-0104 inconsistent parasitics state at repair_design"
top_route_6b,clu_top,3afc1b1,global route (failed),,,,,,,"as 6a with the trimmed nets routed incrementally and the parasitics estimated again: EST-0104 again; the trim moved to the ECO stage"
top_route_6,clu_top,3afc1b1,global route,-54.7,-405.5,-12.3,214,,,"first route -105.2 ps (71 endpoints), hold -19.2 ps (28), overflow 207; after repair 18 setup and 11 hold endpoints, 19 slew violations; port registers -31.0 to +66.2 ps from the mean at SS (72 late beyond 47.05 ps)"
h_s8_ci,clu_top,3afc1b1,sign-off (lock design bench mutants coverage),,,,,,,"pwr_cl_iso from its own register: bench 16 of 16, coverage passes, mutants 29/30 and 19/20 (survivors 21 and 93); partition bench 15 of 15; reset-x pass; the new timing check fails on the earlier RTL (pwr_cl_iso fell 215 cycles after the restore could start)"
ci_local_2,both,3afc1b1,CI,,,,,,,"sh .ci/run on a clean clone with an empty HOME: passes in 1,144 s on a loaded machine"
top_route_6,clu_top,3afc1b1,GDS,-30.9,-289.2,-2.8,0,,38103,"detailed route 66 min at seven threads: 20,338 violations after the first round, 0 after the thirtieth; extracted: setup -30.9 ps (29), hold -2.8 ps (3), 38 slew pins; port registers within 30 ps of the mean at both corners; no M6 short"
top_eco_2,clu_top,3afc1b1,post-route ECO,-7.3,-15.3,+9.6,469 markers,,,"make -f flow/flow.mk top-eco on top_route_6: 14 slew buffers, 12 resizes (11 VT), 59 hold buffers, 156 nets routed again; two attempts stopped on DRT-1231 at untouched scan-enable pins, the third ended after 30 rounds with 469 markers; 12 slew pins left"
top_eco_3a,clu_top,3afc1b1,post-route ECO (failed),,,,,,,"threshold-voltage swaps alone (repair_timing -setup -match_cell_footprint, buffering, cloning, pin swaps and downsizing skipped): segmentation fault in repair_timing"
top_eco_3b,clu_top,3afc1b1,post-route ECO (failed),,,,,,,"as 3a without -match_cell_footprint: segmentation fault in repair_timing again; script not kept"
wedge_7,clu_wedge,3afc1b1,sign-off,+13.1,,+4.7,,,,"signoff run signoff/clu_wedge.toml -j 5 on wedge_grid_2's ECO database at 3afc1b1 (the partition's sign-off reads the top's RTL): SIGNOFF PASS, 29 checks"
top_final_5a,clu_top,3afc1b1,sign-off,-30.9,-289.2,-2.8,,,,"full signoff run on top_route_6 without the ECO (-j 8): routing, lvs and clocks pass (they fail only on their stale pending rows), ir 0.72% VDD_CL 0.92% VDD_AON 0.71% VSS, gatesim 24 of 24, bench 16 of 16, mutants pass; open: slack (29 setup, 4 hold endpoints), electrical (38 slew pins at SS); drc fails on 2,786 markers of M4.W.3 and M4.S.2, all inside the partitions at the M4-M5 via arrays of their SRAM grid (396 of 1,978 windows); levels passes; record open (no --record); SIGNOFF FAIL, 22 passed, 46 min"
top_final_5b,clu_top,3afc1b1,sign-off (slack electrical clocks routing),-7.3,-15.3,,,,,"signoff --only on top_eco_2's final database: setup -7.3 ps at SS (5 endpoints, cell_ready to a ready clamp enable), hold passes, clocks pass, 12 slew pins at SS, routing passes"
clamps_6,clu_top,3afc1b1,clamp check,,,,,,,"make -f flow/checks.mk clamps on top_route_6's final database: CHECK PASS, 576 partition outputs, each into exactly one clamp"
power_cycle_gl_3,clu_top,3afc1b1,power-cycle simulation,,,,,,,"make -f tb/sim.mk power-cycle-gl on top_route_6's final netlist with the partition's (wedge_grid_2 after its ECOs): cuts fill, readout, restore, alert, ready (latch-up in the wait for ready) and unwarned (a cut without an alert there, which the regulator refuses) pass: 6,813 cycles checked in each run, no unknown output or always-on flop, 6 events exact and 3 flagged after each pair of restores; 13 to 14 min a run; power-cycle-gl-bad caught (clamp of u_wedge5 cell_buffer_free held open)"
wedge_drc_seed2,clu_wedge,3afc1b1,sign-off (drc alone),,,,,,,"signoff run signoff/clu_wedge.toml --only drc --seed 2 on the partition's final GDS: passes, 36 other windows of 176, no M4.W.3 or M4.S.2 marker (the SRAMs taken as their LEF pins)"
views_6,clu_top,3afc1b1,hand-off views,,,,,,,"make -f flow/views.mk views from top_route_6 and the banded partition: GDS (VIEWS GDS PASS, 8 instances as in the partition's own GDS), LEF, Liberty SS/TT/FF of both levels, netlists, SPEF, SDC of every mode; the UPF check failed on a clamp swapped to AND2x2 SL, and passes with the three flavors listed (d5207ae)"
flat_timing_6,both,3afc1b1,flat timing,-30.9,,-3.4,,,,"make -f flow/checks.mk flat-timing on top_final_5a with wedge_7: func SS setup -30.9 ps, FF hold -3.4 ps (shift -2.8 ps, cl_off -3.9 ps), all at the top; into the partitions setup +14.0 ps at SS and hold +23.5 ps at FF; FLAT FAIL on the top's own misses"
ir_maps_6,both,3afc1b1,IR maps,,,,,,,"make -f flow/checks.mk ir-maps on top_final_5a and wedge_7: VDD_CL 5.02 mV (0.72%) at u_wedge3, VDD_AON 6.46 mV (0.92%) at (275.9, 157.4), VSS 4.95 mV (0.71%) at (25.9, 223.6); partition 2.34 and 1.94 mV; maps in runs/ir_*.png"
s2_ci,clu_top,45574ee,sign-off (lock design bench mutants coverage),,,,,,,"pwr_cl_iso 8 cycles ahead of the ready clamps: bench 16 of 16, coverage 8 of 8 items, mutants 29/30 and 19/20 (survivors 21 and 93); the new power_cycle case fails on the RTL of 3afc1b1 (a window opened 7 cycles before the run state may begin was admitted); reset-x 4 of 4, model and case checks, equivalence proofs pass"
s2_wedge,clu_wedge,45574ee,sign-off (lock design bench),,,,,,,"partition bench 15 of 15 with the top RTL of 45574ee"
ci_local_3,both,45574ee,CI,,,,,,,"sh .ci/run on a clean clone with an empty HOME: passes in 1,027 s"
ir_top_6,clu_top,3afc1b1,own IR check,,,,,,,"make -f flow/checks.mk ir-top on top_route_6 with top_final_5a's power: VDD_AON 0.87%, VDD_CL 0.71% (u_wedge6); VSS did not run: PSM-0069, eight 8.5 um M6 VSS pin shapes of the banded partition's abstract (x 84-93 um in each column, 43 um from the spine edge) reach no top strap in the check's model (they join the partition's own grid inside); IR FAIL"
top_final_5c,clu_top,3afc1b1,sign-off,-7.3,-15.3,+2.1,,7521,38095,"full signoff run on top_eco_2's final database (-j 8): routing, lvs, clocks and levels pass (they fail only on stale pending rows) although the router counted 469 markers at the end of the ECO route; ir 0.72% VDD_CL 0.92% VDD_AON 0.71% VSS; gatesim 24 of 24; bench, mutants, equivalence pass; open: setup -7.3 ps (5 endpoints, cell_ready to a ready clamp enable), electrical (12 slew pins at SS); drc fails on the same partition-internal markers as top_final_5a; record open; SIGNOFF FAIL, 22 passed, 44 min"
ci_local_4,both,40c8ba8,CI,,,,,,,"sh .ci/run on a clean clone with an empty HOME: passes in 725 s"
ir_top_7,clu_top,652883b,own IR check,,,,,,,"make -f flow/checks.mk ir-top on top_route_6 after its ECO (top_eco_2) with top_final_5c's power, THREADS=2: VDD_CL 0.71% (u_wedge6), VDD_AON 0.87%, VSS 0.65% at the spine's west end; the eight short M6 VSS pin shapes of the partition abstract that reach no top contact are now left out of the model with a log line each (PSM-0069 before); ir-top-cases: no_aon, no_straps and east_bumps (6.02%) fail as intended, intact passes at 3%; IR PASS"
lead9_bench,clu_top,951c0a5,sign-off (lock design bench),,,,,,,"top bench 16 of 16 with pwr_cl_iso leading the ready clamps by 9 cycles, before the bench dated the lead"
s3_bench,clu_top,951c0a5+,sign-off (lock design bench),,,,,,,"top bench 16 of 16 with the bench that dates the lead from the run state's start (first admitted window 141 cycles after pwr_cl_iso falls, a lead of 9) and regulator reactions up to 7 cycles"
s3_wedge,clu_wedge,951c0a5+,sign-off (lock design bench),,,,,,,partition bench 15 of 15 with the same top RTL and bench
bench_lead_bad_1,clu_top,951c0a5+,faulty input,,,,,,,"make -f tb/sim.mk bench-lead-bad: RTL copies with leads of 8 and 6 fail run power_cycle (lead 8: first window at 140, not 141, and a cut reached the controller after the ready clamps opened; lead 6: window at 138, three such cuts); 13 min"
wedge_grid_3,clu_wedge,652883b,probe,,,,,,,"wedge_sram_vias.tcl on a copy of signoff_run_1's routed partition, finished and streamed, and the kit's deck on two SRAM windows cut from each GDS: M4.W.3 2 and 2 before, 0 after; M4.S.2 28 and 0 before, 0 after; 6,223 vias replaced by 3 shapes, 1,022 end cuts dropped"
ci_local_5,both,0b24de3,CI,,,,,,,"sh .ci/run on a clean clone with an empty HOME: passes in 1,033 s (beside the release run); top bench 16 of 16, mutants pass at both levels with the bench that dates the lead"
top_cts_8,clu_top,652883b,CTS (dev),,,,,,,top tree stage from top_route_6's placement with scan_mode freed for the post-tree slew repair: 18 slew violations and 38 buffers (17 and 35 before); the scan_mode port now drives a BUFx16f 96 um in (wire6133); not routed
top_eco_4,clu_top,652883b,ECO (dev),+23.4,,+10.0,,,,"ECO on top_route_6's routed database with a 20% slew margin and a 20 ps setup margin (flow estimates after repair: setup +23.4 ps, hold +10.0 ps, 3 slew pins); the router stopped on DRT-1231 at scan-enable pins in each of three attempts (settings[8], entry_q[36], entry_q[41] SE), 10 to 40 min each; stopped by hand in its fourth"
top_eco_4b,clu_top,652883b,ECO (dev),,,,,,,as top_eco_4 with new and resized cells padded by one site: the router stopped on the same SE pin (settings[8]) in its first attempt; stopped by hand
top_eco_4c,clu_top,1317a33,ECO (dev),-100.4,-122.2,+9.2,,,,"as top_eco_4b with the scan-enable pins' nets routed again (604 nets, 285 of them SE): one attempt, 0 markers; but on the extracted wires setup -100.4 ps (3 endpoints) and 21 slew pins (worst 617.6 ps at place5730/A): repair_design's repeaters on partition-crossing nets were legalized up to 85 um into the channels; slew margin and padding then dropped"
signoff_run_2,clu_wedge,311f1a8..5c656a4,make signoff (partition),+14.9,,+7.1,,,,"release run, 8 threads a flow stage: partition from its floorplan (new SRAM vias) to views in 1 h 51 min, route 0 violations; SIGNOFF PASS, 28 checks (IR 0.335%/0.277%, clock slew 59.9 ps, port spread 33.0 ps); spine band, floorplan, scan-wedge and own IR (0.222%) pass; figures recorded"
top_route_7,clu_top,951c0a5,route (release),-59.7,-953.8,-15.7,191,,38114,release run's top on the rebuilt partition: synthesis to routed in 1 h 30 min; detailed route 0 violations in 57 min; figures from the flow's extracted report before the ECO (55 slew pins)
top_eco_5,clu_top,5c656a4,ECO (release),-137.3,-3602.6,+6.4,,,,"20 ps setup margin, 89 drivers upsized, 761 nets routed again (265 scan-enable): one attempt, 0 markers; estimate +15.3 ps, extracted -137.3 ps (92 endpoints), 34 slew pins; no existing cell moved over 7.7 um"
top_final_6,clu_top,5c656a4,sign-off (release),-137.3,,pass,,7567.5,,"signoff run in make signoff with --record: 27 passed; slack fails (core reset synchronizer to FIFO clock gates), electrical open (34 slew pins, worst 0.744 ns); drc passes (0 markers in 396 windows), routing, lvs, clocks, ir 0.72/0.97/0.62%, gatesim 24 of 24, levels pass; 15 figures recorded; SIGNOFF FAIL"
power_cycle_gl_4,clu_top,951c0a5,power-cycle simulation,,,,,,,"release run's final netlists: fill,readout, ready,unwarned and late pass in the run's stage; restore,alert failed there (its cut fell inside the 9-cycle lead) and passes on the same netlists with the bench that cuts halfway to the lead (574 s); power-cycle-gl-bad not run"
clamps_7,clu_top,5c656a4,own check,,,,,,,"release run's top: 576 partition outputs, each into exactly one clamp"
ci_local_6,both,60eb9b3,CI,,,,,,,sh .ci/run on a clean clone with an empty HOME: passes in 714 s (beside the release run's scan-top)
mutants_4,clu_top,ccfdc83,mutant proofs,,,,,,,"make -f tests/equivalence/equivalence.mk: the assignment half of 93 proved (top_93_assign, pdr 166 s), so 93 is proved in both halves; a list entry also stale at nine seeds caught in frame 7 (equivalence-bad); all eight proofs 4 min 37 s on one thread"
eco_calibration_1,clu_top,ccfdc83,ECO estimate,,,,,,,"placement estimate against the extracted wires of the 1,339 nets that top_eco_4 routed again: on 725 nets above 10 fF routed/estimated capacitance median 1.27, upper quartile 1.40, 90th percentile 1.53; resistance 0.95, 1.18, 1.44 (runs/top_eco_7.rst)"
top_eco_5,clu_top,ccfdc83,ECO (dev),-142.2,-1333.6,,,,,"scaled wire estimate (1.2 R, 1.4 C), repeaters on: estimate -38.8 ps; 868 nets routed again (241 scan enable); 13 slew pins up to 739 ps on repair_design repeaters of a 60 fF net"
top_eco_5c,clu_top,ccfdc83,ECO (dev),,,,,,,"and reset feed and clock gate skew: estimate -23.1 ps (2 endpoints); 793 nets routed with 0 markers; database lost, the script stopped while writing it"
top_eco_6,clu_top,ccfdc83,ECO (dev),-55.0,,5.5,,,,and no repeaters: estimate -23.1 ps; 765 nets routed again; 9 endpoints on a spine register net whose upsized driver was routed again (347 to 683 ps of slew); 30 slew pins; scan_out[4] -43.5 ps
top_eco_7,clu_top,ccfdc83,ECO round 2 (dev),,,,,,,"second round on top_eco_6 with long nets kept: estimate -23.1 ps (1 endpoint), 120 nets; stopped in detailed route to free the cores"
signoff_run_3,both,6702462,make signoff (release clone),,,,,,,"partition SIGNOFF PASS 29 checks (963 s) and with --release; top ECO 5739 s: round 1 read +5.9 ps setup, +7.0 ps hold, 27 slew pins on its extracted wires, 494 nets routed with 0 markers; round 2 +20.0 ps on its wires but 922 markers after a DRT-1231 retry (stage passed it on); top-final 348 s; top sign-off and later stages not run"
top_final_7,clu_top,6702462,sign-off of round 1,5.9,0,7.0,,,,"signoff run --record on the finished first ECO round of signoff_run_3, outside the run stages: slack 45 of 45, routing, LVS, IR (0.72/0.97/0.62%), clocks, gatesim 24 of 24, mutants pass; electrical open: 27 slew pins, worst _41742_/B2 0.385 ns"
power_cycle_gl_5,clu_top,6702462,power cycle on netlists,,,,,,,"top_final_7 and the partition netlists: fill,readout, ready,unwarned, restore,alert and late all POWER-CYCLE PASS (381 to 719 s each); power-cycle-gl-bad caught the clamp of u_wedge5 held open"
ci_local_7,both,6702462,CI,,,,,,,.ci/run on a clean clone with an empty HOME passes in 15 min 45 s (equivalence now proves mutant 93 in both halves)
views_7,both,6702462,make views,,,,,,,"make -f flow/views.mk views on top_final_7 and the partition of signoff_run_3: VIEWS PASS, UPF check PASS (8 partitions in PD_CL, 16 isolation strategies, 576 outputs each on one clamp, 2 legal supply states), 380 MB under build/views"
clamps_8,clu_top,6702462,own check,,,,,,,"top_final_7: CHECK PASS, 576 partition outputs each into exactly one clamp"
flat_timing_7,both,6702462,own check,5.9,,6.8,,,,"top_final_7 with the partition of signoff_run_3: FLAT PASS in func, shift and cl_off at SS and FF; func setup +5.9 ps SS, hold +6.8 ps FF at the top, into the partitions +49.1 ps and +20.6 ps"
ir_top_8,clu_top,6702462,own check,,,,,,,"top_final_7: IR FAIL before analysis, IR_TOP_MACRO_MW not set when make -f flow/checks.mk ir-top was called outside make signoff; not investigated"
ci_local_8,both,202a68b,CI,,,,,,,.ci/run on a clean clone with an empty HOME passes (exit 0) in about 17 min
top_grt_1,clu_top,2f98350,global route,-28.3,-151.7,-16.1,172,,,"top global route on signoff_run_3's tree, by a working-tree variant of the stage that was not committed, with a 20% slew margin and a third route from scratch: 18 slew violations on the global route (41 in signoff_run_3); detailed route 53 min, 0 violations; extracted: setup -71.6 ps (44 endpoints), 30 slew pins, worst _41742_/B2 426 ps on net5319 (106 ps on the global route, routed 231 um with 137 um on M2 and M3); routed over global-route slew for pins above 200 ps: median 1.10, 90th percentile 1.40"
top_grt_2,clu_top,d3435fa,global route,-32.2,,-18.8,165,,,"two slew passes at 25% on the second route's own parasitics with incremental routes: 0 slew violations on the global route, setup -32.2 ps (11 endpoints), hold -18.8 ps (10); net5319 not touched; not routed (its release run was stopped in detailed routing for top_grt_3)"
top_grt_3,clu_top,876949b,global route,-167.1,-7736.8,-14.8,,,,"maximum wire length 100 um on every repair_design call and 30% margin: second route 1 slew violation, setup -37.0 ps (38 endpoints); the passes on the global route's wires added 425 and 170 buffers and setup fell to -167.1 ps (131 endpoints); stopped in detailed routing"
top_grt_4,clu_top,97f7751,global route,-37.1,-633.9,-14.8,212,,,"release run signoff_run_4's global route, 847 s: maximum wire length on the first repair only (610 buffers on 542 nets), two passes at 30% on the route's parasitics (92 and 14 buffers): 0 slew violations, setup -37.1 ps (34 endpoints), hold -14.8 ps (8)"
ci_local_9,both,2655509,CI,,,,,,,".ci/run on a clean clone with an empty HOME passes (exit 0) in about 15 min, beside the release run's detailed route"
wedge_release_10,clu_wedge,97f7751,signoff --release,14.9,,7.1,,,,"signoff run signoff/clu_wedge.toml --release in the release clone on the partition of signoff_run_4 (its stages unchanged since signoff_run_3): SIGNOFF PASS, 29 passed"
eco_vt_1,clu_top,99f7be2,eco,-17.6,-50.0,-17.8,,,,"make -f flow/flow.mk top-eco-vt ECO_LAST=5_4_eco_in on top_grt_1's routed database (no ECO before it), four threads: 76 endpoints below 20 ps, 134 cells swapped to SLVT, 14 undone for hold, 120 kept; setup -71.6 to -17.6 ps (44 to 7 endpoints), hold -17.8 ps before and after; a fresh extraction of the result reads the same figures, so no wire changed"
top_route_7,clu_top,97f7751,detailed route,-59.6,-781.2,-10.9,,,,"release run signoff_run_4's detailed route of top_grt_4: 3482 s at eight threads, 0 violations; extracted (ECO input report): setup -59.6 ps (47 endpoints), hold -10.9 ps (7), 3 slew pins, worst _44872_/Y 406.2 ps (55 pins in signoff_run_3)"
top_eco_8,clu_top,97f7751,eco,-49.4,,10.0,,,,"signoff_run_4's ECO, one round: on its estimate 0 slew pins, setup -49.4 ps (u_wedge7/scan_in[1], long nets kept), hold +10.0 ps; 103 cells changed, 455 nets routed again (268 scan-enable); route attempt 1 stopped on DRT-1231 after 25 min, attempt 2 ended with 325 markers, stuck for its last 23 iterations, along the spine on scan-enable nets against the rails; stage FAIL after 4501 s"
ci_local_10,both,c515148,CI,,,,,,,.ci/run on a clean clone with an empty HOME passes (exit 0) in about 15 min
ir_top_9,clu_top,fb64346,own check,,,,,,,"make -f flow/checks.mk ir-top on top_final_7 with IR_TOP_SIGNOFF set to its sign-off folder, each partition at 16.5 mW: IR PASS, VDD_CL 0.7124% at a contact of u_wedge6, VDD_AON 0.9224% at clkbuf_leaf_6_clock_leaf2_net (276.0, 238.4) um, VSS 0.6076% at wire6024; limit 1.75%"
top_eco_9,clu_top,7230593,eco,-49.4,,10.0,,,,"signoff_run_4's second ECO with a 2-um scan-enable halo: same repairs (103 cells), 353 nets routed again (166 scan-enable); route attempts 1 and 2 stopped on DRT-1231 (an SE pin of net5754, then entry_q[3]/D), attempt 3 stuck at 1318 markers; stage FAIL after 4918 s"
eco_vt_2,clu_top,0bf251e,eco,7.5,0.0,-10.9,,,,"make -f flow/flow.mk top-eco-vt ECO_LAST=5_4_eco_in on signoff_run_4's routed database (no post-route ECO), eight threads, in a separate build folder: 97 endpoints below 20 ps, 221 cells swapped to SLVT, 10 undone for hold, 211 kept; setup -59.6 ps (47 endpoints) to +7.5 ps (0), nothing routed again; hold -10.9 ps (7 to 8 endpoints) and 3 slew pins (worst _44872_/Y 406.2 ps) as before"
top_final_8,clu_top,0bf251e,signoff,7.5,,-10.9,,,,"signoff_run_4's routed top with only top-eco-vt (eco_vt_2), finished and signed off by hand (signoff run -j 11): SIGNOFF FAIL, 27 passed; failed slack (hold -10.9 ps at FF, 8 endpoints) and clocks (port skew 49.6 ps, u_power_ctrl.all_clamped); open electrical (3 pins, worst _44872_/Y 0.406 ns); setup passes; DRC PASS on 396 windows (2101 s), LVS, routing, IR, gatesim 24/24, bench 16/16, mutants pass; the checkout had no pending rows for slack and clocks yet"
scan_shift_7,clu_top,fb64346,scan shift simulation,,,,,,,"make -f tb/sim.mk scan-top on top_final_7's netlist with the partition of signoff_run_3: 37 chains, 10,992 scan flops, 5,474 shift cycles with 0 errors; SCAN PASS; pwr_cl_iso low in 5,475 of 5,475 strobes with scan_mode high; about 75 min on one thread"
top_eco_10,clu_top,b22c50e,eco,0.8,,10.0,,,,"trial ECO round with ECO_SETUP=0 on eco_vt_2's database (third build folder, four threads): 7 drivers upsized, 0 slew pins and hold +10.0 ps, setup +0.8 ps on its estimate; 63 cells changed, 242 nets routed again (116 scan-enable); route attempt 1 stopped on DRT-1231 at the SE pin of g_merge[0]...g_entry[0].entry_q[45] (net5754), as in top_eco_9; attempt 2 not finished when the session ended its work"
ci_local_11,both,2ea0207,CI,,,,,,,.ci/run on a clean clone with an empty HOME passes (exit 0) in about 16 min

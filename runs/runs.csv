run,date,rtl,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cells,cell_area_um2,note
first_layout,2026-12-20,b19c1f0fa515,synthesis,2,,,,,41169,5517,synthesis estimate; 6475 registers; area without the macros' 13704 um2
first_layout,2026-12-20,b19c1f0fa515,global placement,94.4,0,7.8,,,46183,6694,slow corner with ideal clocks and placement parasitics; 16 chains of 404 to 405 flops
first_layout,2026-12-20,b19c1f0fa515,clock tree,68.6,0,10.2,,,47463,6860,slow and fast corners after repair; latency 372 to 382 ps and skew 9.9 ps
first_layout,2026-12-20,b19c1f0fa515,final,73.9,0,10.3,544,0,49575,7088,flow's extraction at both corners; flow's drop estimate 1.53% VDD and 4.10% VSS at SS
sram_grid,2026-12-20,b19c1f0fa515,global placement,95.6,0,7.8,,,46176,6694,SRAM grid without a halo
sram_grid,2026-12-20,b19c1f0fa515,clock tree,56.3,0,10.2,,,46815,6853,latency 372.8 to 384.0 ps and skew 11.2 ps
sram_grid,2026-12-20,b19c1f0fa515,final,79.2,0,10.5,411,0,48462,6996,flow's drop estimate 1.23% VDD and 2.95% VSS at SS; sign-off timing failed port_buffers
port_buffers,2026-12-20,b19c1f0fa515,global placement,96.1,0,32.7,,,,,a buffer on every signal port
port_buffers,2026-12-20,b19c1f0fa515,sign-off timing,54.6,,10.3,,,,,sign-off extraction; slack clocks electrical sdc constrained exceptions all pass
m8_m9_8um,2026-12-20,b19c1f0fa515,final,59.6,0,9.2,1293,0,49536,7048,M8 and M9 at 8 um; flow's drop estimate 3.18% VDD and 1.81% VSS at SS; not kept
feed_points,2026-12-20,b19c1f0fa515,global placement,96.1,0,32.7,,,46209,6697,M8 at 10 um and M9 at 8 um
feed_points,2026-12-20,b19c1f0fa515,clock tree,68.2,0,10.1,,,47514,6861,latency 361.8 to 375.4 ps and skew 13.5 ps
feed_points,2026-12-20,b19c1f0fa515,final,46.1,0,10.4,523,0,48909,7008,flow's drop estimate 1.54% VDD and 3.94% VSS at SS
feed_points,2026-12-20,b19c1f0fa515,sign-off timing,54.6,,10.3,,,,,sign-off extraction; slack clocks electrical sdc constrained exceptions all pass
pdn_drc,2026-12-20,b19c1f0fa515,clock tree,61.0,0,10.0,,,47779,6882,eight rows of cuts from M5 to M8; latency 407.4 to 418.1 ps and skew 10.6 ps
pdn_drc,2026-12-20,b19c1f0fa515,final,55.6,0,10.2,233,0,49316,7018,flow's drop estimate 1.65% VDD and 4.10% VSS at SS
pdn_drc,2026-12-20,b19c1f0fa515,sign-off timing,74.0,,10.2,,,,,sign-off extraction; slack grid routing ir drc all pass; drop 2.59% VSS and 1.38% VDD
wb_shift_copy,2026-12-20,90acc61d1664,eco room,,,,,,,,write-back into 71.2% of the period; densest bank channel 34.6%
wb_bound,2026-12-20,90acc61d1664,eco room,,,,,,,,write-back into 56.9% of the period; densest bank channel 33.6%
second_signoff,2026-12-20,90acc61d1664,sign-off,20.6,,9.4,,0,48274,7012,whole sign-off; every design check passes; setup binds on the 750 ps write-back bound; drop 2.48%
release_signoff,2026-12-20,90acc61d1664,sign-off,20.6,,9.4,,0,48274,7012,make signoff from a clean checkout of be7849f; SIGNOFF PASS and every own check passes
closure_ss,2026-12-20,90acc61d1664,sign-off power,,,,,,,,signed-off layout of be7849f at SS: 113.0 mW (96.3 macros); drop 1.69% VDD and 2.88% VSS; idle 6.64%
closure_exp1,2026-12-20,90acc61d1664,global route,,,,141,,,,via stacks of four cut rows and SRAM straps every 3.84 um; 127 overflows on M6
closure_exp2,2026-12-20,90acc61d1664,global route,,,,188,,,,exp1 with the macro-pin drivers moved to their pins; dropped
closure_exp4,2026-12-20,90acc61d1664,global route,,,,93,,,,exp1 with the pattern macro abutting the bank row
closure_exp5,2026-12-20,90acc61d1664,global route,,,,120,,,,exp4 with scan chains ordered by clock leaf and an LVT tree; 152 + 479 hold buffers
closure_exp6,2026-12-20,90acc61d1664,global route,,,,113,,,,exp5 with the channel heads kept clear and no stacks over the macros' upper halves
closure_exp7,2026-12-20,90acc61d1664,global route,4.5,,,32,,,,exp6 with the pattern macro on the south edge; tree latency 271-284 ps
closure_exp7,2026-12-20,90acc61d1664,sign-off timing,32.5,,4.0,,,,,sign-off slack; drop 2.63% VDD and 3.92% VSS (fails)
closure_exp11,2026-12-20,90acc61d1664,global route,,,,3,,,,10% reserve on M6 and M7 and a route after repair; the overflow check stopped the run
closure_exp15,2026-12-20,90acc61d1664,final,,,,0,0,,,two-row stacks and alternate bus rows; sign-off setup +18.0 ps hold +15.2 ps; drop 2.02% VDD 3.35% VSS (fails)
closure_exp17,2026-12-20,90acc61d1664,final,,,,0,0,,,stacks kept over the macros' top 10 um; sign-off setup +47.0 ps hold +15.7 ps
closure_exp18,2026-12-20,90acc61d1664,sign-off timing,44.9,,14.2,0,0,,,core M5 straps 0.312 um; drop 2.13% VDD 2.57% VSS with VSS fed from 10 um up
release_1_0,2026-12-20,90acc61d1664,sign-off,44.9,,14.2,0,0,47001,6856,make signoff --record from a clean clone of e4442d7; SIGNOFF PASS; drop 2.13% VDD 2.57% VSS; 113.0 mW; idle 6.53%
release_1_0_eco,2026-12-20,90acc61d1664,sign-off,60.6,,15.3,,0,50752,7208,ECO of the same run; SIGNOFF PASS; 3760 cells added 9 removed 0 moved 6432 nets rerouted; idle 6.46%
release_1_0,2026-12-20,90acc61d1664,release,44.9,,14.2,0,0,47001,6856,make release at ca02f70; SIGNOFF PASS on both configurations with the record compared
placement_option_check,2026-12-20,90acc61d1664,final,,,,0,,,,placement without the -routability_use_grt option (the placer's default); placed and final DEF byte-identical to closure_exp18
placement_keep_resize_0,2026-12-20,90acc61d1664,global route,-17.9,,16.0,1,,,,placement told to keep none of its timing-driven repair; 2380 buffers at resizing and 1490 at the tree instead of 3767 in placement; setup missed after the tree and the overflow check stopped the run
eco_overflow_check,2026-12-20,90acc61d1664,eco route,,,,0,0,,,ECO rerun on the released layout with overflow counted after each incremental route (0 and 0 edges); DEF byte-identical to release_1_0_eco
placement_keep_resize_02,2026-12-20,90acc61d1664,global route,,,16.0,0,,,,placer told to keep its repair only at overflow 0.2 and below; it kept both passes (+6.4% area); the final route had no overflow but the check read a stale marker of an earlier route and stopped the run
placement_rc_target_09,2026-12-20,90acc61d1664,sign-off timing,56.5,,11.7,0,0,46351,6871,placer keeps none of its repair and swells crowded cells to 90% of the tracks; 5389 cells added; drop 2.12% VDD 2.59% VSS; 113.1 mW
release_1_1,2026-12-20,90acc61d1664,sign-off,56.5,,11.7,0,0,46351,6871,make signoff --record from a clean clone of 22865f6; SIGNOFF PASS; drop 2.12% VDD 2.59% VSS; 113.1 mW; idle 6.69%; 5389 cells added by the layout
release_1_1_eco,2026-12-20,90acc61d1664,sign-off,45.0,,15.6,0,0,49716,7191,ECO of the same run; SIGNOFF PASS; 3366 cells added 1 removed 0 moved 5676 nets rerouted; no overflow in either incremental route; idle 6.58%
release_1_1,2026-12-20,90acc61d1664,release,56.5,,11.7,0,0,46351,6871,make release at 08980f3; SIGNOFF PASS on both configurations with the record compared
release_1_1_tt,2026-12-21,90acc61d1664,power at TT,,,,,,46351,6871,make power-tt at 53c18a9 on the release clone's block; 117.2 mW; drop 1.73% VDD 2.13% VSS; idle 5.50%
release_1_1_eco_tt,2026-12-21,90acc61d1664,power at TT,,,,,,49716,7191,make eco-power-tt at 53c18a9 on the release clone's ECO database; 117.7 mW; drop 1.74% VDD 2.14% VSS; idle 5.39%
grade_t1,2026-12-21,ffb4746ad1e0,sign-off timing and power,23.0,,12.4,0,,,,1 GHz grade on the late change's RTL; placement judged +49.2 ps; ACC loop worst at sign-off; drop 2.65% VDD 3.23% VSS (fails); 141.2 mW; idle 6.37%
grade_t2,2026-12-21,3a0b7a4bac59,sign-off timing,42.2,,15.7,0,,53622,,parallel-prefix ACC adder; placement judged +54.7 ps
grade_m8_width,2026-12-21,3a0b7a4bac59,floorplan,,,,,,,,M8 straps of 3.6 um stopped the grid: PDN-0107 maximum width 2 um
grade_t3,2026-12-21,3a0b7a4bac59,global route,,,,2,,,,M8 and M9 straps of 2 um (centres moved 0.2 um); 2 overflowing gcell edges and the flow stopped; placement judged +46.9 ps afterwards
grade_t4,2026-12-21,3a0b7a4bac59,sign-off timing and power,47.9,,14.4,0,,,,stacks on every other M8 row over the bank macros' upper halves; placement judged +73.5 ps; drop 2.32% VDD 2.53% VSS; 141.6 mW; strap centres 0.2 um off
grade_t5,2026-12-21,3a0b7a4bac59,sign-off,40.2,,15.2,0,0,53640,7537,commit ac2e16b; every check passed but record; placement judged +51.1 ps; drop 2.32% VDD 2.58% VSS; 141.6 mW; idle 6.07%; 5978 cells added
grade_t5_tt,2026-12-21,3a0b7a4bac59,power at TT,,,,,,53640,7537,make grade-power-tt on t5; 147.1 mW; drop 1.89% VDD 2.14% VSS; idle 5.05%
grade_record,2026-12-21,3a0b7a4bac59,sign-off,40.2,,15.2,0,0,53640,7537,make signoff --record from a clean clone of ac2e16b; SIGNOFF PASS on the three configurations; grade DEF byte-identical to grade_t5; block and ECO DEFs byte-identical to release 1.1
release_2_0,2026-12-21,5ae74b24f46c,release,40.2,,15.2,0,0,53640,7537,make release at 7571b6c; SIGNOFF PASS under the release bars on the block; the ECO and the 1 GHz grade with the record compared; figures as grade_record
grade_spares_t6,2026-12-21,5ae74b24f46c,placement and global route,52.3,,,3,,,,spares on a 27 x 13.5 um grid; placement judged +52.3 ps; final global route 3 M7 edges over; stopped
grade_spares_t7,2026-12-21,5ae74b24f46c,placement and global route,48.2,,,3,,,,saturate select kept as a net; placement judged +48.2 ps (vm1_csa lane 4); final global route 3 M7 edges over; stopped
grade_spares_t8,2026-12-21,5ae74b24f46c,sign-off timing,41.2,,14.8,0,,,,routes at 85% of the tracks in placement; final global route in a session of its own; placement judged +56.6 ps
grade_spares,2026-12-21,5ae74b24f46c,sign-off,41.2,,14.8,0,0,54806,7674,commit 29b2e51; every check passed (rebuilt after the views update); drop 2.31% VDD 2.58% VSS; 141.6 mW; idle 5.92%; 5718 cells added; 1220 spares
meco_t8m,2026-12-21,5ae74b24f46c,sign-off timing,24.2,,15.6,0,0,,,metal-only change on trial t8 after five runs; frozen and equivalence pass; 0 cells added; 94 spares used
release_2_1_record,2026-12-21,5ae74b24f46c,sign-off,24.2,,15.6,0,0,,,make signoff --record in a clean clone of c98f4ec (block; ECO; grade) and of e58a521 (metal-only); SIGNOFF PASS on the four; every own check passed; grade 41.2 / 14.8 ps; DEFs byte-identical to the local builds and to release 2.0 for the 800 MHz databases
release_2_1,2026-12-21,5ae74b24f46c,release,24.2,,15.6,0,0,,,signoff run --release on the four configurations in that clone; SIGNOFF PASS with the record compared (31 checks each)
lane8_synth,2026-12-21,eed075b0316b,synthesis,5,,,,,27731,3599,first synthesis of the derivative at 1.25 ns; 4342 registers; area without the 11 macros' 8086 um2; estimate 32000 cells
lane8_l1,2026-12-21,eed075b0316b,global placement,89.5,0,,,,,,judged after a repair in its own session; outline derived 187.92 x 142.56 um; 673 nets across the band's middle
lane8_l1,2026-12-21,eed075b0316b,detailed route,,,,0,2,,,M4 spacing at the abutting stacked instruction macros
lane8_l2,2026-12-21,eed075b0316b,global route,,,,,,,,upper instruction macros mirrored; stopped: 150 macro pins off the M4 tracks (DRT-0073)
lane8_l3,2026-12-21,eed075b0316b,detailed route,,,,0,2,,,lower instruction macros one M4 track down; M4 spacing between the macros
lane8_l4,2026-12-21,eed075b0316b,global placement,105.9,0,,,,,,frozen outline; lower instruction macros two M4 tracks down; 760 nets across the band's middle; 68 spare clusters, 890 spares
lane8_l4,2026-12-21,eed075b0316b,sign-off,34.6,,15.4,0,0,31057,4493,make lane8-signoff --record at f19dbb6 inputs; SIGNOFF PASS 29; drop 2.51% VDD 2.85% VSS; 72.7 mW; idle 9.41%; 2583 cells added
compact_synth,2026-12-21,5db816cb5f9e,synthesis,7,,,,,46752,6081,first synthesis of the compact PE at 1.25 ns; 6589 registers; area without the 15 macros' 13704 um2; estimate 48000 cells
compact_t1,2026-12-21,5db816cb5f9e,global placement,61.8,0,,,,,,judged after a repair in its own session; fixed outline 214.704 x 162.0 um; 8 of 21 cuts over 50% of the tracks (worst 63.7%); 77 spare clusters, 960 spares
compact_t1,2026-12-21,5db816cb5f9e,detailed route,,,,0,0,,,no overflow in the fresh final global route; flow setup +47.1 ps and hold +16.0 ps after the tree
compact_t2,2026-12-21,,global placement,63.7,0,,,,,,RTL with patch 0004 and not 0005 (no commit has it); core, inbound and outbound FIFO fenced into the corner strips; 12 of 21 cuts over 50% (worst 80.4%); dropped
compact_synth,2026-12-21,083895dde4ca,synthesis,-1,,,,,42580,5631,after patches 0004 and 0005; 6269 registers; area without the macros
compact_t3,2026-12-21,083895dde4ca,global placement,71.5,0,,,,,,placement free; 11 of 21 cuts over 50% (worst 68.6%); 77 spare clusters, 960 spares
compact_t3,2026-12-21,083895dde4ca,detailed route,,,,0,0,,,no overflow in the fresh final global route; flow setup +29.4 ps and hold +16.0 ps
compact_t3,2026-12-21,083895dde4ca,sign-off,42.4,,15.9,0,0,46963,6945,make compact-signoff --record at 6450db0 inputs; SIGNOFF PASS 29; drop 2.53% VDD 1.96% VSS; 112.2 mW; idle 6.84%; 3490 cells added; 960 spares
pattern_block,2026-12-22,e4db0334307f,sign-off,61.6,,11.9,0,0,46020,6813,make signoff --record at 6ec2ec3; operand-clock request; SIGNOFF PASS 30; drop 2.60% VSS 2.13% VDD; 112.8 mW; idle 6.53%; 5515 cells added
pattern_eco,2026-12-22,e4db0334307f,sign-off,62.5,,15.8,0,0,50114,,ECO on pattern_block with new cells spread by incremental placement; make eco-signoff --record at 2a93dff; SIGNOFF PASS 30; 4094 cells added; 7140 nets rerouted; idle 6.46%
pattern_grade,2026-12-22,5ae74b24f46c,sign-off,42.6,,13.8,0,0,55293,,make signoff --record at 6ec2ec3; SIGNOFF PASS 30; drop 2.59% VSS 2.31% VDD; 141.7 mW; idle 6.42%; 6947 cells added and 1220 spares
pattern_meco,2026-12-22,5ae74b24f46c,sign-off,38.4,,13.8,0,0,55293,,WB_STATUS on pattern_grade's spares (98 spares; 207 nets); SIGNOFF PASS 30; idle 6.57%
pattern_lane8,2026-12-22,dea7275a4501,sign-off,62.5,,13.8,0,0,31381,,make signoff --record at 6ec2ec3; SIGNOFF PASS 29; drop 2.86% VSS 2.50% VDD; 72.8 mW; idle 9.48%; 2751 cells added and 890 spares
pattern_compact,2026-12-22,,sign-off,71.9,,13.7,0,0,47966,,make signoff --record at 6ec2ec3; SIGNOFF PASS 29; drop 2.53% VDD 1.96% VSS; 112.4 mW; idle 6.60%; 4458 cells added and 960 spares; chain ends up to 64.9 um from their pins
pattern_quad,2026-12-22,,sign-off,94.7,,17.1,0,0,785,84,make quad-signoff --record at 2a93dff; SIGNOFF OPEN on the three tool rows, 27 passed; mutants 28/30

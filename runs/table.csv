run,level,rtl,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,synth_cell_area_um2,design_area_um2,utilization_pct,b_stepping_instances,record
r1,tangiero_fa,first full RTL before b313fba,global placement (stopped at its supply check),,,,,not routed,8015,,,,r1_supply_check.rst
r2,tangiero_fa,first full RTL before b313fba,global placement,30.8,0.0,-3.7,,not routed,8015,14504,52,,r1_supply_check.rst
r3,tangiero_fa,between b313fba and 28ce18d,global placement,-2664.3,-9378286.5,-3.7,0.099,not routed,7725,14704,52,,r3_scan_enable_chain.rst
r4,tangiero_fa,28ce18d,detailed placement,4.4,0.0,15.3,0.099,not routed,7747,14802,52,,r3_scan_enable_chain.rst
r5,tangiero_fa,5249862,detailed placement,2.5,0.0,15.4,0.099,not routed,7824,14883,52,,r5_placed.rst
r6,tangiero_fa,5249862,global placement (diverged with a fence on the lock unit),,,,,not routed,7824,,,,r5_placed.rst
r7,tangiero_fa,5249862,detailed placement (scan chains stitched),2.0,0.0,15.4,,not routed,7824,14889,53,,r7_scan_chains.rst
r8,tangiero_fa,5249862,global route (detailed route stopped at DRT-0255),-81.1,-861.0,1.5,0,not routed,7824,15758,56,247 at SS (0.32%),r8_clock_tree.rst
r9,tangiero_fa,5249862,global route (not routed: r8 floorplan),80.2,0.0,2.6,0,not routed,7824,16276,57,,r9_fast_corner_hold.rst
r10,tangiero_fa,5249862,GDS (12 router markers; hold misses after routing),92.6,0.0,-9.0,0,12,7824,15728,55,359 (0.47%),r10_routed.rst
r11,tangiero_fa,5249862,GDS (hold and slew misses after routing),116.8,0.0,-10.5,0,0,7824,15685,55,,r11_grid_and_trunk.rst
r12,tangiero_fa,5249862,GDS (hold and slew misses after routing),117.2,0.0,-1.5,0,0,7824,15745,55,,r12_clock_gates.rst
r13,tangiero_fa,5249862,GDS (SIGNOFF PASS),117.7,0.0,3.9,0,0,7824,15764,56,274 (0.36%),r13_post_route_repair.rst
r14,tangiero_fa,5249862,GDS (SIGNOFF PASS; same DEF as r13),117.7,0.0,3.9,0,0,7824,15764,56,,r14_merged_flow.rst
r15,tangiero_fa,5249862,GDS (clean make signoff; SIGNOFF PASS; same DEF as r13),117.7,0.0,3.9,0,0,7824,15764,56,,r15_clean_closure.rst
r16,tangiero_fa_b,5249862,B-stepping ECO on the r15 layout (hold -0.6 ps at FF; not signed off),111.6,0.0,-0.6,0,0,7824,,,1332 changed (1.74%),r16_b_stepping_eco.rst
r17,tangiero_fa,5249862,GDS as the base of the B-stepping ECO (SIGNOFF PASS; same DEF as r13),117.7,0.0,3.9,0,0,7824,15764,56,,r17_b_stepping_signoff.rst
r17,tangiero_fa_b,5249862,B-stepping ECO to GDS on a rebuilt base (SIGNOFF PASS),111.6,0.0,2.9,0,0,7824,15881,56,1336 changed (1.75%),r17_b_stepping_signoff.rst
r18,tangiero_fa,5249862,clean make signoff to GDS (own scripts pass; sign-off refused --record with --release; same DEF as r13),117.7,0.0,3.9,0,0,7824,15764,56,,r18_release_attempt.rst
r18,tangiero_fa_b,5249862,ECO to GDS in the same clean make signoff (own scripts pass; sign-off refused --record with --release),111.6,0.0,2.9,0,0,7824,15881,56,1336 changed (1.75%; same DEF as r17),r18_release_attempt.rst
r19,tangiero_fa,5249862,clean make signoff --release to GDS from a88b073 (SIGNOFF PASS; release 1.0; same DEF as r17),117.7,0.0,3.9,0,0,7824,15764,56,,r19_release.rst
r19,tangiero_fa_b,5249862,ECO to GDS in the same clean make signoff --release (SIGNOFF PASS; release 1.0; same DEF as r17),111.6,0.0,2.9,0,0,7824,15881,56,1336 changed (1.75%; same DEF as r17),r19_release.rst
r17_drc,tangiero_fa,5249862,DRC seeds 2 and 3 on the r17 GDS (both pass; 141 of 325 windows over three draws),,,,,0,,,,,r17_drc_draws.rst
r17_drc,tangiero_fa_b,5249862,DRC seeds 2 and 3 on the r17 GDS (both pass; 142 of 325 windows over three draws),,,,,0,,,,,r17_drc_draws.rst
r20,tangiero_fa_fast,5249862,GDS; sign-off timing group only (clocks fail: port-register window 46.7 ps against 35.7; insertion 352.6 ps and skew 84.0 ps by the target check),19.4,0.0,4.4,0,0,7824,15802,56,,r20_fast_first.rst
r21,tangiero_fa_fast,5249862,clock tree only on the r20 placement (two trials: -balance_levels gave the same tree; a buffer ahead of early clock gates took skew from 79.8 to 42.9 ps at the stage's estimate),-0.3,,1.1,,not routed,7824,,,,r20_fast_first.rst
r22,tangiero_fa,5249862,GDS with the level-aware flow (same DEF as r19; no sign-off run),,,,0,,7824,15764,56,,r22_released_levels_rebuilt.rst
r22,tangiero_fa_b,5249862,B-stepping ECO to GDS on the r22 base (same DEF as r19; no sign-off run),,,,0,,7824,15881,56,,r22_released_levels_rebuilt.rst
r23,tangiero_fa_fast,5249862,GDS; sign-off timing group passes (clocks included); target check misses insertion by 1.7 ps (351.7 ps),10.0,0.0,3.1,0,0,7824,,,,r23_fast_clock_fix.rst
r24,tangiero_fa,5249862,clock tree rebuilt with the flow of afedea9 (same 7_cts.odb as r22; later stages and the B stepping kept),,,,,,7824,15764,56,,r22_released_levels_rebuilt.rst
r25,tangiero_fa_fast,5249862,clock tree only on the r23 placement rebuilt (trials on the latest leaf: fed one level nearer the root gave 354.4 ps latest and 28.9 ps skew at the estimate; taking it out 379.9 ps),,,,,not routed,7824,,,,r25_late_leaf_trials.rst
r26,tangiero_fa_fast,5249862,GDS; SIGNOFF PASS with --record; own scripts pass; insertion 349.0 ps (target check),10.1,0.0,2.3,0,0,7824,15674,55,,r26_fast_signed_off.rst
r26_drc,tangiero_fa_fast,5249862,DRC seeds 2 and 3 on the r26 GDS (both pass; 142 of 325 windows over three draws),,,,,0,,,,,r26_fast_signed_off.rst
r27,tangiero_fa,5249862,clean make signoff --release to GDS from de8650a on three levels (SIGNOFF PASS; release 1.1; same DEF as r19),117.7,0.0,3.9,0,0,7824,15764,56,,r27_release_1_1.rst
r27,tangiero_fa_b,5249862,ECO to GDS in the same clean make signoff --release (SIGNOFF PASS; release 1.1; same DEF as r19),111.6,0.0,2.9,0,0,7824,15881,56,1336 changed (1.75%; same DEF as r19),r27_release_1_1.rst
r27,tangiero_fa_fast,5249862,GDS in the same clean make signoff --release (SIGNOFF PASS; release 1.1; same DEF as r26),10.1,0.0,2.3,0,0,7824,15674,55,,r27_release_1_1.rst
r28,tangiero_fa,5249862,GDS on this machine (same DEF as release 1.1; no sign-off run),,,,0,,7824,15764,56,,r28_c_stepping_first.rst
r28,tangiero_fa_b,5249862,B-stepping ECO to GDS (same DEF as release 1.1; no sign-off run),,,,0,,7824,15881,56,,r28_c_stepping_first.rst
r28,tangiero_fa_fast,5249862,GDS (same DEF as release 1.1; no sign-off run),,,,0,,7824,15674,55,,r28_c_stepping_first.rst
r28,tangiero_fa_c,C patch on 5249862,functional ECO routed (0 router markers); setup -792.3 ps at SS from scattered patch gates; hold -1.2 ps at FF; no sign-off run,-792.3,-29842.0,-1.2,,0,,,,483 added and 288 removed (0.62%),r28_c_stepping_first.rst
r29,tangiero_fa_c,C patch on 5249862,functional ECO routed (0 router markers); own ECO checks and spare check pass; sign-off stopped at equiv (tie net named as its cell),2.2,0.0,4.1,,0,,,,483 added and 288 removed (0.62%),r29_c_stepping_routed.rst
r30,tangiero_fa_c,C patch on 5249862,SIGNOFF PASS on the development build (30 checks; --record); slew repaired before the route; own scripts pass; 142 of 325 DRC windows over three draws,32.3,0.0,4.0,,0,,,,513 added and 288 removed (0.705% by the sign-off goal),r30_c_stepping_signoff.rst
r31,tangiero_fa,5249862,release 1.2: SIGNOFF PASS with --release (same DEF as release 1.1),117.7,0.0,3.9,0,0,7824,15764,56,,r31_release_1_2.rst
r31,tangiero_fa_b,5249862,release 1.2: SIGNOFF PASS with --release (same DEF as release 1.1),111.6,0.0,2.9,0,0,7824,15881,56,1336 changed (1.75%; same DEF as release 1.1),r31_release_1_2.rst
r31,tangiero_fa_fast,5249862,release 1.2: SIGNOFF PASS with --release (same DEF as release 1.1),10.1,0.0,2.3,0,0,7824,15674,55,,r31_release_1_2.rst
r31,tangiero_fa_c,C patch on 5249862,release 1.2: SIGNOFF PASS with --release (same DEF as r30),32.3,0.0,4.0,,0,,,,513 added and 288 removed (0.705% by the sign-off goal),r31_release_1_2.rst
r32,tangiero_fa_b,5249862,ECO rebuilt with the route pinned to 8 threads (same DEF as release 1.2),111.6,0.0,2.9,,0,,,,1336 changed (1.75%; same DEF as release 1.1),r32_pinned_route_threads.rst
r32,tangiero_fa_c,C patch on 5249862,ECO rebuilt with the route pinned to 8 threads (same DEF as release 1.2),32.3,0.0,4.0,,0,,,,513 added and 288 removed (same DEF as r30),r32_pinned_route_threads.rst
r33,tangiero_fa_d,D patch on the C patch on 5249862,SIGNOFF PASS on the development build (--record); metal-only ECO routed clean; M1 unchanged; own scripts pass,32.3,0.0,4.0,,0,,,,0 cells changed; 7 spares used; 2 pins moved; 17 nets on V1 to M4,r33_d_stepping_signoff.rst
r34,tangiero_fa,5249862,release 1.3 attempt: SIGNOFF PASS with --release (same DEF as release 1.2),117.7,0.0,3.9,0,0,,,,,r34_release_1_3_attempt.rst
r34,tangiero_fa_fast,5249862,release 1.3 attempt: SIGNOFF PASS with --release (same DEF as release 1.2),10.1,0.0,2.3,0,0,,,,,r34_release_1_3_attempt.rst
r34,tangiero_fa_b,5249862,release 1.3 attempt: layout rebuilt (same DEF as release 1.2); sign-off killed out of memory,,,,,,,,,,r34_release_1_3_attempt.rst
r34,tangiero_fa_c,C patch on 5249862,release 1.3 attempt: layout rebuilt (same DEF as release 1.2); sign-off stopped by a signal,,,,,,,,,,r34_release_1_3_attempt.rst
r34,tangiero_fa_d,D patch on the C patch on 5249862,release 1.3 attempt: layout rebuilt (same DEF as r33); sign-off FAIL (no D copies or netlist built by make signoff),,,,,,,,,,r34_release_1_3_attempt.rst
r35,tangiero_fa,5249862 with the status acknowledge patch,SIGNOFF PASS on the development build (--record); metal-only patch routed clean; M1 unchanged; own scripts pass,117.7,0.0,3.9,,0,,,,0 cells changed; 1 pin moved; 2 nets on V1 to M3,r35_status_ack_patch.rst
r35,tangiero_fa_b,5249862 with the status acknowledge patch,SIGNOFF PASS on the development build (--record); metal-only patch routed clean; M1 unchanged; own scripts pass,111.6,0.0,2.9,,0,,,,0 cells changed; 1 pin moved; 2 nets on V1 to M3,r35_status_ack_patch.rst
r35,tangiero_fa_fast,5249862 with the status acknowledge patch,SIGNOFF PASS on the development build (--record); metal-only patch routed clean; M1 unchanged; own scripts pass,10.1,0.0,2.3,,0,,,,0 cells changed; 1 pin moved; 2 nets on V1 to M3,r35_status_ack_patch.rst
r35,tangiero_fa_c,C patch on 5249862 with the status acknowledge patch,SIGNOFF PASS on the development build (--record); metal-only patch routed clean; M1 unchanged; own scripts pass,32.3,0.0,4.0,,0,,,,0 cells changed; 1 pin moved; 2 nets on V1 to M3,r35_status_ack_patch.rst
r35,tangiero_fa_d,D patch on the C patch on 5249862 with the status acknowledge patch,SIGNOFF PASS on the development build (--record); metal-only patch routed clean; M1 unchanged; own scripts pass,32.3,0.0,4.0,,0,,,,0 cells changed; 1 pin moved; 2 nets on V1 to M3,r35_status_ack_patch.rst
r36,tangiero_fa_b_eco,5249862,SIGNOFF PASS on the development build (--record); frozen against the A layout; own scripts pass,111.6,0.0,2.9,,0,,,,1123 added; 213 resized; 1.87% by the sign-off's count,r36_eco_configurations.rst
r36,tangiero_fa_c_eco,C patch on 5249862,SIGNOFF PASS on the development build (--record); frozen against the B layout; own scripts pass,32.3,0.0,4.0,,0,,,,513 added and 288 removed spares aside; 0.71%,r36_eco_configurations.rst
r36,tangiero_fa_d_eco,D patch on the C patch on 5249862,SIGNOFF PASS on the development build (--record); frozen against the C layout; own scripts pass,32.3,0.0,4.0,,0,,,,0 cells changed; 17 nets on V1 to M4,r36_eco_configurations.rst
r37,tangiero_fa,5249862 with the status acknowledge patch,release 1.3: SIGNOFF PASS with --release (same DEF as the development build); own scripts pass,117.7,0.0,3.9,,0,,,,,r37_release_1_3.rst
r37,tangiero_fa_b,5249862 with the status acknowledge patch,release 1.3: SIGNOFF PASS with --release (same DEF as the development build); own scripts pass,111.6,0.0,2.9,,0,,,,,r37_release_1_3.rst
r37,tangiero_fa_fast,5249862 with the status acknowledge patch,release 1.3: SIGNOFF PASS with --release (same DEF as the development build); own scripts pass,10.1,0.0,2.3,,0,,,,,r37_release_1_3.rst
r37,tangiero_fa_c,C patch on 5249862 with the status acknowledge patch,release 1.3: SIGNOFF PASS with --release (same DEF as the development build); own scripts pass,32.3,0.0,4.0,,0,,,,,r37_release_1_3.rst
r37,tangiero_fa_d,D patch on the C patch on 5249862 with the status acknowledge patch,release 1.3: SIGNOFF PASS with --release (same DEF as the development build); own scripts pass,32.3,0.0,4.0,,0,,,,,r37_release_1_3.rst
r37,tangiero_fa_b_eco,5249862,release 1.3: SIGNOFF PASS with --release (same DEF as the development build); own scripts pass,111.6,0.0,2.9,,0,,,,,r37_release_1_3.rst
r37,tangiero_fa_c_eco,C patch on 5249862,release 1.3: SIGNOFF PASS with --release (same DEF as the development build); own scripts pass,32.3,0.0,4.0,,0,,,,,r37_release_1_3.rst
r37,tangiero_fa_d_eco,D patch on the C patch on 5249862,release 1.3: SIGNOFF PASS with --release (same DEF as the development build); own scripts pass,32.3,0.0,4.0,,0,,,,,r37_release_1_3.rst

run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,timed_by,record
floorplan_row,detail_place,54,0,2.9,,,,flow (ideal clocks),floorplan.rst
cts_branch,cts,45.8,0,10.0,,,,flow,cts.rst
route_first,detail_route,,,,0,532,3588.9,flow,route.rst
route_track_phase,detail_route,95.6,0,7.0,0,0,3602.9,flow,route.rst
signoff_1,fill,98.4,0,-165.2,0,0,3602.9,sign-off (shift hold),route.rst
signoff_2,fill,92.0,0,-39.8,0,0,3625.6,sign-off (shift hold),route.rst
signoff_3,fill,91.2,0,-1.7,0,0,3606.9,sign-off (shift hold),route.rst
signoff_4,fill,90.0,0,8.5,0,0,3614.4,sign-off (all modes pass),route.rst
signoff_5,fill,85.3,0,4.4,6,0,3574.3,sign-off (chain ends and trst_n buffer),route.rst
record_f8244e2,fill,85.3,0,4.4,,0,3574.3,sign-off (whole run: SIGNOFF PASS),signoff.rst
rebuilt_0acde82,fill,85.3,0,4.4,6,,3574.3,sign-off slack (rebuilt run of record layout),closure.rst
mesh,fill,91.3,0,13.6,2,0,3642.6,sign-off slack (M8 and M9 widened; scan_en by place; ECO hold margin),closure.rst
density_0.60_gate,global_route,,,,2,,,flow (global route stops on overflow),closure.rst
final,fill,43.2,0,14.1,0,0,3667.0,sign-off slack (placement density 0.45),closure.rst
record_61503f7,fill,43.2,0,14.1,0,0,3667.0,sign-off (whole run: SIGNOFF PASS),signoff.rst
record_bdb8b6c,fill,43.2,0,14.1,0,0,3667.0,sign-off (whole run: SIGNOFF PASS),signoff.rst
record_f6cfb5a,fill,104.0,0,14.1,0,0,3663.1,sign-off (whole run with --record: SIGNOFF PASS; BIST register fix),signoff.rst
release_9761671,fill,104.0,0,14.1,0,0,3663.1,sign-off (release bars from a clean checkout: SIGNOFF PASS; context check then in the layout tool),release.rst
release_1.0,fill,104.0,0,14.1,0,0,3663.1,sign-off (release run of 1.0 from a clean checkout of 411fff8: SIGNOFF PASS),release.rst
spares_bufx2,fill,117.2,0,12.3,0,0,3726.0,sign-off (whole run on the first layout with spare cells and x2 spare buffers: SIGNOFF PASS),spares.rst
record_efba92a,fill,109.8,0,13.8,0,0,3741.3,sign-off (whole run with --record: SIGNOFF PASS; spare cells with x4 buffers and scan_en timed),signoff.rst
release_1.1,fill,109.8,0,13.8,0,0,3741.3,sign-off (release run of 1.1 from a clean checkout of c88ed2a: SIGNOFF PASS),release_1.1.rst
eco_pin_xor,metal_change,110.0,0,2.8,0,0,3741.3,sign-off (trial of the 1.2 change: hold 2.8 ps into spare_p1_flop at FF; rp_wdata[3] on an XOR2 failed port_buffers before it),eco_1.2.rst
eco_hold_xor,metal_change,110.2,0,13.8,0,0,3741.3,sign-off (whole run of the 1.2 change with an XOR2 as hold delay: all passed but record; hand-off context check 3.3 ps looser at rp_wdata[3]),eco_1.2.rst
eco_layers_m6,metal_change,106.0,0,14.2,0,0,3741.3,flow (change nets held to M2-M6: 16 still above; 21 neighbours moved),eco_1.2.rst
eco_layers_m5,metal_change,,,,0,0,3741.3,flow (change nets held to M2-M5: 18 still above; 47 neighbours moved),eco_1.2.rst
record_c190595,metal_change,110.0,0,13.8,0,0,3741.3,sign-off (whole run with --record: SIGNOFF PASS for 1.1 and 1.2; 27 spares; 100 nets rerouted),eco_1.2.rst
release_1.2,metal_change,110.0,0,13.8,0,0,3741.3,sign-off (release run of 1.1 and 1.2 from a clean checkout of 1020255: SIGNOFF PASS for both),release_1.2.rst
speed_1g_run1,detail_place,-31.1,-3635.8,3.3,,,3572.1,flow (1000 ps with 1.2's settings on 77b1770; ideal clocks),speed_1g.rst
speed_1g_run2_first,detail_place,28.5,0,2.9,,,3566.4,flow (first layout of run 2; floorplan check failed: setup repair rebuilt the scan_en tree with inverter pairs),speed_1g.rst
speed_1g_run2,detail_place,29.7,0,2.9,,,3566.2,flow (1000 ps on fd55cd8; synthesis aimed at 97% and SLVT setup repair at placement with the scan_en tree held out; ideal clocks),speed_1g.rst
release_rebuild_e593323,fill,,,,,,,release_rebuild (1.1 and 1.2 rebuilt from 1020255 in a clean clone of e593323: 92 of 92 digest items equal),release_rebuild.rst
speed_1g_run2_route,global_route,-0.82,-0.82,10.01,2,,3640.2,flow (run 2 taken on: clock tree nearly met; global route stopped on 2 vertical edges over the history's drop_q selection),speed_1g.rst
closure_base,global_route,-0.82,-0.82,10.01,2,,3640.2,flow (run 2 of the baseline made again on ca04d8a: global route stops on 2 edges over the drop_q selection),speed_1g.rst
closure_pad0,global_route,10.13,0,10.07,0,,3692.7,flow (efae037 with the BIST controller of ca04d8a, to judge the drop_q cone padding alone: no overflow; tightest area 100%),speed_1g.rst
closure_pre,global_route,9.69,0,10.00,0,,3697.3,flow (BIST start change alone on 50b23eb: no overflow unpadded; tightest area 104%),speed_1g.rst
closure_A,fill,25.6,0,13.9,0,0,3785.7,sign-off (slack clocks electrical power ir on efae037: all passed; IR 2.13% workload and 2.07% BIST),speed_1g.rst
closure_B,fill,24.3,0,13.4,0,0,3770.2,sign-off (slack clocks electrical on cc75d1d: electrical failed on scan_en branch slew 0.3209 ns),speed_1g.rst
closure_C,fill,21.8,0,13.9,0,0,3767.5,sign-off (slack clocks electrical power ir on 18498d4: all passed; IR at six moved bump arrays and BIST),speed_1g.rst
record_190d795,fill,21.8,0,13.9,0,0,3767.5,sign-off (whole run with --record on 190d795: SIGNOFF PASS; 28 passed),speed_1g.rst
release_2.0,fill,21.8,0,13.9,0,0,3767.5,sign-off (release run of 2.0 from a clean checkout of 8fd70f1: SIGNOFF PASS; record 23 of 23 equal),release_2.0.rst
attempt_1_gates,fill,63.4,0,14.2,0,,3839.8,flow (power check alone: 41.341 mW),power_2.1.rst
attempt_2_redirect_count,fill,76.1,0,14.4,0,,3837.7,flow (power check alone: 41.299 mW),power_2.1.rst
attempt_3_leakage,fill,30.3,0,14.1,0,0,3854.4,sign-off (whole run: port_buffers and record failed; 40.960 mW),power_2.1.rst
record_f4ce046,fill,36.3,0,13.4,0,0,3840.0,sign-off (whole run with --record on f4ce046: SIGNOFF PASS; 28 passed; 40.955 mW),power_2.1.rst
candidate_2.1_1deb54a,fill,36.3,0,13.4,0,0,3840.0,sign-off (release run of the first candidate of 2.1 from a clean checkout of 1deb54a: SIGNOFF PASS; record 23 of 23 equal; hand-off context check failed),release_2.1.rst
test_mode_repeater_a3423e4,fill,36.3,0,13.5,0,0,3840.1,sign-off (whole run without --record on the layout of a3423e4: SIGNOFF PASS; 29 passed; 40.956 mW; hand-off context check passed),release_2.1.rst
record_4df4362,fill,36.3,0,13.5,0,0,3840.1,sign-off (whole run with --record on 4df4362: SIGNOFF PASS; 28 passed; 40.956 mW),power_2.1.rst
release_2.1,fill,36.3,0,13.5,0,0,3840.1,sign-off (release run of 2.1 from a clean checkout of e8aa7da: SIGNOFF PASS; 29 passed; record 23 of 23 equal; hand-off checks all passed),release_2.1.rst
t8_lone_east,detail_place,88.7,0,6.3,,,3289.7,flow (2.1's macro lead),derivative_t8.rst
t8_even_share,detail_place,96.1,0,4.7,,,3294.1,flow (2.1's macro lead),derivative_t8.rst
t8_proportional_share,detail_place,87.9,0,4.8,,,3292.7,flow (2.1's macro lead),derivative_t8.rst
t8_east_share,detail_place,85.9,0,4.7,,,3300.5,flow (2.1's macro lead),derivative_t8.rst
t8_first_layout,fill,30.0,0,14.0,,,3518.6,flow (2.1's macro lead),derivative_t8.rst
t8_own_lead,fill,30.0,0,14.3,0,0,3513.5,flow,derivative_t8.rst
record_t8_c4cc91c,fill,39.3,0,14.1,0,0,3513.5,sign-off (whole run with --record on c4cc91c: SIGNOFF PASS; 28 passed; 35.631 mW),derivative_t8.rst
clean_clone_59be293,fill,39.3,0,14.1,0,0,3513.5,sign-off (make signoff from a clean clone of 59be293: SIGNOFF PASS for unst_bpu_t8 and unst_bpu_1g; 28 passed each; t8 final DEF equal to the run of record; 1g equal to 2.1's digest),derivative_t8.rst
mends_1g_2a3da93,fill,29.4,0,13.7,0,0,3842.0,sign-off (whole run with --record started on 2a3da93: SIGNOFF PASS; 28 passed; 40.915 mW),mends_3.0.rst
mends_t8_18e7c0d,fill,34.4,0,13.9,0,0,3502.7,sign-off (whole run with --record on 18e7c0d: SIGNOFF PASS; 28 passed; 35.594 mW),mends_3.0.rst
clean_clone_182298d,fill,34.4,0,13.9,0,0,3502.7,sign-off (make signoff from a clean clone of 182298d: SIGNOFF PASS for unst_bpu_1g and unst_bpu_t8; 28 passed each; both layouts equal to their runs of record; rebuilds of 1.1 to 2.1 equal),mends_3.0.rst

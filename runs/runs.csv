run,date,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct
synth_hb11_first,2026-12-21,uncommitted,synth,,,,,,783242,
synth_hb11,2026-12-21,uncommitted,synth,,,,,,782977,
synth_hb11_booth,2026-12-21,uncommitted,synth,,,,,,748421,
synth_hb7,2026-12-21,uncommitted,synth,,,,,,709952,
synth_hb7_booth,2026-12-21,uncommitted,synth,,,,,,676620,
place_hb7_booth,2026-12-21,uncommitted,place,-2.072,-114.9,-0.683,,,915432,57
place_hb7,2026-12-21,uncommitted,place,-1.127,-73.0,-0.681,4201,,956497,57
cts_hb7,2026-12-21,uncommitted,cts,-1.184,-91.6,0.023,,,1086615,61
place_hb7_gaps,2026-12-21,uncommitted,place,0.057,0.000,-0.682,0,,984840,56
cts_hb7_gaps,2026-12-21,uncommitted,cts,-0.241,-0.241,0.019,,,1120519,60
cts_hb7_buffers200,2026-12-21,uncommitted,cts,0.056,0.000,0.019,,,1105857,60
route_hb7_gaps,2026-12-21,uncommitted,global_route,-0.450,-5.81,-0.005,0,,,
cts_flow_018eb2a,2026-12-21,018eb2a,cts,0.051,0.000,0.020,,,1105866,60
cts_taps,2026-12-21,uncommitted,cts,0.057,0.000,0.031,,,1101502,60
route_flow_018eb2a,2026-12-21,018eb2a,detailed_route (34 iterations; not finished; timing at global route),-0.370,-3.772,0.031,0,47,,
rtl_freeze,2026-12-21,c48c20a,freeze,,,,,,877914,53.04
route_taps_grt,2026-12-21,bffd5a8,global_route,-0.445,-11.86,-0.035,0,,,
route_taps,2026-12-21,bffd5a8,detailed_route (extracted with OpenRCX before the ECO),-1.523,-54.891,-0.118,0,0,,
signoff_first,2026-12-21,5cf93ae,signoff (whole run; hold is the shift mode's),-1.050,-14.57,-1.710,,0,1110050,
signoff_second,2026-12-22,0559632,signoff (whole run),-0.591,-2.257,0.015,0,0,1117400,
rtl_change_grt,2026-12-22,40c9d2a,global_route (changed RTL withdrawn in 1463dfe),-0.879,-61.135,0.030,0,,,60
floorplan_gap_grt,2026-12-22,uncommitted,global_route (macro gaps at two halos; not kept),-0.591,-13.728,0.030,0,,,
signoff_third,2026-12-22,980e667,signoff (whole run; flow of a14268e),-0.674,-7.885,0.016,0,0,1114900,
eco_round2,2026-12-22,uncommitted,eco (second round on its own extraction; own STA; not signed off),0.053,0.000,-0.005,0,0,,
release_1_0,2026-12-22,05528ed,signoff --release (flow of a14268e; not signed off),-0.674,-7.885,0.016,0,0,1114900,
eco_round2_rework,2026-12-22,187cf11,eco (second round reworked; version D of four; own extraction; not sign-off),0.006,0.000,0.025,0,0,,
signoff_fourth,2026-12-22,187cf11,signoff --record (whole run; SIGNOFF OPEN on 3 capacitance misses),0.006,0.000,0.025,0,0,1120480,
eco_last,2026-12-23,773b672,eco (last ECO on the second round's extraction; own extraction),0.045,0.000,0.051,0,0,,
release_1_0_signed,2026-12-23,773b672,signoff --release (SIGNOFF PASS),0.045,0.000,0.047,0,0,1120735,
release_1_1_trial,2026-12-23,uncommitted,eco + signoff --record (SIGNOFF FAIL: one open net; A_REN slew; nets_rerouted),0.045,0.000,0.047,0,0,1121300,
release_1_1_eco,2026-12-23,4b4f072,eco + signoff --record (SIGNOFF FAIL on goals:nets_rerouted alone; OPEN with it listed),0.045,0.000,0.009,0,0,1121300,
release_1_1_attempt2,2026-12-23,uncommitted,eco route held copy (stopped: 45 detailed-route markers at new cells' pins),,,,0,45,,
release_1_1_attempt3,2026-12-23,uncommitted,eco route held copy + pin-access placement (eco-check; frozen+goals: nets_rerouted 67 of 66),0.045,0.000,0.051,0,0,,
releases_clean_1_0,2026-12-23,6c5f837,clean checkout make signoff --release: release 1.0 (SIGNOFF PASS; own checks pass),0.045,0.000,0.047,0,0,1120700,
releases_clean_1_1,2026-12-23,a0b57e6,clean checkout: release 1.1 stages and signoff --release (SIGNOFF FAIL on goals:nets_rerouted 67 of 66),0.045,0.000,0.047,0,0,1121300,
releases_clean_6a7ab45,2026-12-23,6a7ab45,clean checkout make signoff --release: release 1.0 (SIGNOFF PASS; own checks pass; stopped in release 1.1's views),0.045,0.000,0.047,0,0,1120700,
release_1_1_census_attempt3,2026-12-23,6a7ab45,eco stages at 7 threads on that release 1.0; frozen+goals -v: nets_rerouted 67 of 66; census: 66 nets and fill laid anew (330 out 202 in),,,,,,,
release_1_1_attempt4,2026-12-23,88a6ed0,eco with release 1.0's fill kept (171 shapes out none in); census 77 of 77; frozen+goals: nets_rerouted 67 of 66; signoff --record: SIGNOFF OPEN on the tool: row alone,0.045,0.000,0.047,0,0,1121300,
releases_one_commit_1_0,2026-12-24,a507799,clean checkout make signoff --release from one commit: release 1.0 (SIGNOFF PASS; own checks pass),0.045,0.000,0.047,0,0,1120700,
releases_one_commit_1_1,2026-12-24,a507799,clean checkout make signoff --release from one commit: release 1.1 (SIGNOFF FAIL on goals:nets_rerouted 67 of 66 alone; tool: row; census 77 of 77; own checks pass),0.045,0.000,0.047,0,0,1121300,
release_1_2_first,2026-12-24,2de73b4,make signoff whole run of the mended RTL (SIGNOFF FAIL: electrical 64.4 fF of 64; sdc rst_fabric_n budget; rebuilt; record; own clock skew 0.756 and SRAM lead 0.251),0.044,0.000,0.051,0,0,1136300,
release_1_2_second,2026-12-24,2f505c1,eco-last to GDS then views and signoff --record (SIGNOFF FAIL on lock alone; own checks pass: skew 0.526 lead 0.132),0.044,0.000,0.052,0,0,1136310,
release_1_2_clean,2026-12-24,d0f4d79,clean checkout make signoff --release (SIGNOFF PASS 31 passed; own checks pass; DEF and views identical to release_1_2_second; 1 h 47 min),0.044,0.000,0.052,0,0,1136310,
release_1_3_first,2026-12-25,25d5b4f,make signoff --record with the 8 um ring 5 um apart (SIGNOFF FAIL: clocks 165.9 ps at y_state[506]; electrical A_REN 0.6017 ns of 0.5952; rebuilt; own checks pass; own/tm2_wide_space clean),0.059,0.000,0.017,0,0,1136190,
release_1_3_eco_a,2026-12-25,3d53e44,eco-last to its check (far buffers fed one level up; flow check: A_REN 0.60 ns and y_state[170] Q 0.3027 pF over),0.059,0.000,0.016,,,,
release_1_3_eco_b,2026-12-25,uncommitted,eco-last to its check (buffer at the driver of near-limit nets; flow check: u_ctx3 A_BIST_ADDR[6] 0.5998 ns over),0.059,0.000,0.024,,,,
release_1_3,2026-12-25,79f570f,eco-last to GDS then views-commit and make signoff --record (SIGNOFF PASS 30 passed; own checks pass),0.059,0.000,0.024,0,0,1136535,

run,netlist_cells,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
placement-1,18434,floorplan (stopped),not timed,not timed,not timed,not placed,not routed,9089.0,placement.rst
placement-2,18434,repair,85.4,0.0,-37.5,0.0993,not routed,9648,placement.rst
placement-3,18369,repair,45.4,0.0,-37.5,0.0995,not routed,9655,placement.rst
placement-4,18480,repair,53.7,0.0,-37.5,0.0990,not routed,9669,placement.rst
route-1 cts,18602,cts_repair (SS and FF),14.0,0.0,10.2,not routed,not routed,9929,route.rst
route-1 global route,18602,global_route,59.9,0.0,11.4,1 track,not routed,9995,route.rst
route-1 routed SS,18602,final (extracted SS),79.9,0.0,25.7,1 track,315,9995,route.rst
route-1 routed FF,18602,final (extracted FF),315.3,0.0,8.4,1 track,315,9995,route.rst
route-2 cts,18602,cts_repair (SS and FF; shift hold),29.5,0.0,10.0,not routed,not routed,not kept,route.rst
route-2 global route,18602,global_route (func; shift hold),33.1,0.0,9.5,not kept,not routed,not kept,route.rst
route-2 routed SS,18602,final (extracted SS),60.8,0.0,27.1,not kept,0,9992,route.rst
route-2 routed FF,18602,final (extracted FF),300.3,0.0,9.6,not kept,0,9992,route.rst
route-3 routed SS,18602,final (extracted SS),34.2,0.0,23.8,not kept,2,not kept,route.rst
route-3 routed FF,18602,final (extracted FF),284.4,0.0,9.1,not kept,2,not kept,route.rst
route-4 routed SS,18602,final (extracted SS),100.1,0.0,21.8,not kept,0,10007,route.rst
route-4 routed FF,18602,final (extracted FF),310.6,0.0,12.6,not kept,0,10007,route.rst
route-5 trial routed SS,18602,final (extracted SS; reroute stage skipped),39.4,0.0,15.7,not kept,1,not kept,route.rst
route-5 trial routed FF,18602,final (extracted FF; reroute stage skipped),298.4,0.0,12.2,not kept,1,not kept,route.rst
final-1,18602,sign-off FAIL (func and shift at SS TT FF),107.9,not measured,11.7,not kept,0 (routing check passed),10007,signoff_final.rst
final-2,18654,sign-off FAIL (func and shift at SS TT FF; pending rows only),59.7,not measured,10.6,not kept,0 (routing check passed),9993,signoff_final.rst
final,18654,sign-off PASS (func and shift at SS TT FF),59.7,not measured,10.6,not kept,0 (routing check),9993,signoff_final.rst
pins-1 placed,18654,repair (ideal clocks SS),37.6,0.0,-7.7,not routed,not routed,not measured,pins_and_tree.rst
pins-1 first route,18654,route_eco (stopped on 2 markers; pins over the response queue's pin edge),not timed,not timed,not timed,not kept,2,not measured,pins_and_tree.rst
pins-1 routed SS,18654,final (extracted SS),36.3,0.0,14.6,0,0,9997,pins_and_tree.rst
pins-1 routed FF,18654,final (extracted FF),290.7,0.0,5.8,0,0,9997,pins_and_tree.rst
pins-1,18654,sign-off FAIL on record only (func and shift at SS TT FF),34.9,not measured,6.3,0,0 (routing check),9997,pins_and_tree.rst
ring change routed SS,18603,final (extracted SS; no sign-off),32.3,0.0,not kept,0,0,not measured,pins_and_tree.rst
wider SRAM feeds trial,18603,route_eco (stopped on 4 markers at the response queue's pin edge),not timed,not timed,not timed,not kept,4,not measured,pins_and_tree.rst
pins-2,18594,sign-off PASS (func and shift at SS TT FF),64.3,not measured,10.8,0,0 (routing check),9988,pins_and_tree.rst
release-1,18594,sign-off PASS in a clean clone (func and shift at SS TT FF),64.3,not measured,10.8,0,0 (routing check),9988,pins_and_tree.rst
release-1.0,18594,sign-off PASS in a clean clone and with --release (func and shift at SS TT FF),64.3,0.0,10.8,0,0 (routing check),9988,release.rst
top-trial-1,547 (trial top without taps),trial top routed and timed from the models and flat (SS FF),390.85 (flat SS),0.0,12.20 (flat FF),not reported,0,not measured,top_trial.rst
top-trial-2,18594,sign-off PASS in a clean clone with the trial top (func and shift at SS TT FF),64.3,0.0,10.8,0,0 (routing check),9988,top_trial.rst
recheck-1,18594,sign-off PASS in a clean clone and with --release (func and shift at SS TT FF),64.3,0.0,10.8,0,0 (routing check),9988,release.rst
shift-model-1,18594,sign-off PASS in a clean clone with the shift timing models (func and shift at SS TT FF),64.3,0.0,10.8,0,0 (routing check),9988,release.rst
recovery-1,18594,sign-off PASS (func and shift at SS TT FF) with every own check,133.2,0.0,12.7,0 at the end (107 tracks after the first extra iteration),0 (routing check),9800,hold_recovery.rst
release-1.1,18594,sign-off PASS in a clean clone and with --release (func and shift at SS TT FF),133.2,0.0,12.7,0 at the end (107 tracks after the first extra iteration),0 (routing check),9800,release_1_1.rst
release-1.2 (1.1),18594,sign-off PASS of 1.1 rebuilt in a clean clone by the make signoff of release 1.2 (func and shift at SS TT FF),133.2,0.0,12.7,0 at the end (107 tracks after the first extra iteration),0 (routing check),9800,eco_1_2.rst
release-1.2,18720,ECO sign-off OPEN in a clean clone (equiv pending) and FAIL with --release (func and shift at SS TT FF),96.2,0.0,12.7,51 tracks by the 1.1 measure after the first extra iteration (limit 107),0 (routing check),9817,eco_1_2.rst
layout-2.0-a,18946,detailed route at 0.800 ns; the reroute stage stopped on 206 markers,+37.8 placed,0.0,not timed after routing,11 tracks after the first extra iteration and 0 at the end of global routing,206 markers,not routed,release_2_0.rst
layout-2.0-b,18946,routed at 0.800 ns with the receive-input delay cells; sign-off timing groups only,77.1,0.0,9.7,not measured,0 (routing check),9782.2,release_2_0.rst
region-1,18946,global route (frame-assembly registers in a region),not timed,not timed,not timed,557 tracks after the first extra iteration,not routed,not routed,release_2_0.rst
region-2,18946,global route (regions for the frame assembly and the receive check),not timed,not timed,not timed,936 tracks after the first extra iteration,not routed,not routed,release_2_0.rst
seed-1,18946,global route (frame-assembly registers seeded and held in the centre channel),not timed,not timed,not timed,438 tracks after the first extra iteration,not routed,not routed,release_2_0.rst
layout-2.0-c,18946,sign-off FAIL at the 1250 MHz grade on the setup goal (func and shift at SS TT FF),20.3,0.0,9.6,34 tracks after the first extra iteration and 2 at the end of global routing,0 (routing check),9873.3,release_2_0.rst
candidate-2.0,18946,sign-off PASS at both grades in the working build (func and shift at SS TT FF) with every own check but the overflow target,63.3 (1250 MHz) and 119.5 (standard),0.0,10.0,32 after the first extra iteration; 1 at the end of global routing; 54 in the final table,0 (routing check),9872.2,release_2_0.rst
rebuild-1.2,18720,make signoff of 6a5df38 in a clone with no locked files beside it: 1.1 PASS and the ECO OPEN (equiv) with every own check passing,96.2,0.0,12.7,51 tracks by the 1.1 measure,0 (routing check),9817,eco_1_2.rst
release-2.0,18946,make signoff of 59e86e4 in a fresh clone then signoff run --release with both configurations: SIGNOFF PASS in all four runs; the layout of candidate-2.0 byte for byte,63.3 (1250 MHz) and 119.5 (standard),0.0,10.0,32 after the first extra iteration; 1 at the end of global routing; 54 in the final table,0 (routing check),9872.2,release_2_0.rst
rebuild-1.1,18594,make signoff of e8eea50 in a clone with no locked files beside it (layout stages built first): SIGNOFF PASS with every own check passing,133.2,0.0,12.7,not measured,0 (routing check),not kept,release_2_0.rst
rebuild-1.0,18594,make signoff of 76f05cb in a clone with no locked files beside it (layout stages built first): SIGNOFF PASS with every own check passing,64.3,0.0,10.8,not measured,0 (routing check),not kept,release_2_0.rst
candidate-2.1,18946,ECO of release 2.1 on the routed 2.0 layout in its spare cells: sign-off PASS at both grades in the working build (func and shift at SS TT FF; frozen kept with no cell added removed moved or resized; 51 nets rerouted),63.5 (1250 MHz) and 119.5 (standard),0.0,10.0,not measured on this layout (51 on the layout before the read-term change),0 (routing check),9872.2,eco_2_1.rst
release-2.1,18946,make signoff of 6fa8405 in a fresh clone (2.0 rebuilt byte for byte then the 2.1 ECO byte for byte as candidate-2.1: all four configurations SIGNOFF PASS; every own check passing but the 2.0 overflow target) then signoff run --release with smr-1250-eco and smr-eco: SIGNOFF PASS,63.5 (1250 MHz) and 119.5 (standard),0.0,10.0,40 in the final table (ECO); 2.0 as release-2.0,0 (routing check),9872.2,eco_2_1.rst
layout-3.0-a,18971,sign-off FAIL at the 1250 MHz grade: latches unlisted; scan_out without port buffers; base feed points; clock slew 61.3 ps at TT; power 13.704 mW,69.5,0.0,10.3,1 tracks after the first extra iteration and 0 at the end of global routing,0 (routing check),3630.7,release_3_0.rst
layout-3.0-b,18971,sign-off FAIL at the 1250 MHz grade: VSS drop 3.26%; one DRC marker in a spare XOR; power 13.639 mW,64.2,0.0,10.1,1 tracks after the first extra iteration,0 (routing check),3619.0,release_3_0.rst
layout-3.0-c,18971,sign-off FAIL at the 1250 MHz grade on power (13.503 mW); ring and M6 and M7 over the macros; drop 1.98% with fresh feed points,68.3,0.0,9.9,1 tracks after the first extra iteration,0 (routing check),3577.3,release_3_0.rst
layout-3.0-d,18971,sign-off FAIL at the 1250 MHz grade on power (13.675 mW); spare groups after the tree,52.8,0.0,10.4,1 tracks after the first extra iteration,0 (routing check),3627.7,release_3_0.rst
layout-3.0-e,18971,sign-off FAIL at the 1250 MHz grade on power (13.733 mW); tree skew bound 20 ps (not kept),41.0,0.0,8.5,7 tracks before the first extra iteration and none reported after it,0 (routing check),3612.2,release_3_0.rst
layout-3.0-f,18971,sign-off FAIL at the 1250 MHz grade: two DRC markers in spare XORs; power 13.657 mW,41.5,0.0,9.5,not read,0 (routing check),3629.9,release_3_0.rst
spares-hold-a,18946,global route with and without spare groups on commit 73ceab4: spares before the tree -306 hold buffers and after it +36,not timed,not timed,not timed,not read,not routed,not kept,spares_hold.rst
spares-hold-b,18971,global route with and without spare groups on the working scripts during the study: spares before the tree -389 hold buffers and after it -26,not timed,not timed,not timed,not read,not routed,not kept,spares_hold.rst
top-trial-3,18971,column of four abutted tall blocks from the views of layout-3.0-c: ring hold +28.3 ps and scan hold +4983.9 ps at FF with 80 ps between blocks,not timed,not timed,28.3,not read,0 router markers,not kept,top_trial.rst
release-3.0,18971,make signoff --record of 1f1b72a in a fresh clone: smr-tall-1250 SIGNOFF OPEN (power pending) and smr-tall SIGNOFF PASS; then --release: smr-tall-1250 FAIL on the pending power goal and smr-tall PASS; own checks pass but the reference-offset bound,64.5 (1250 MHz) and 151.6 (standard),0.0,10.2,1 after the first extra iteration; 0 at the end of global routing; 0 in the final table,0 (routing check),3631.2,release_3_0.rst
layout-3.0.1-a,19175,sign-off FAIL at both grades on the hold goal (+7.989 ps against 8 at a register-file read address) and the record; power 13.896 mW,68.3,0.0,8.0,0 after the first extra iteration,0 (routing check),3680.3,release_3_0_1.rst
layout-3.0.1-b,19175,sign-off slack only: global-route hold margin 14 ps,71.1,0.0,7.8,not read,not read,not kept,release_3_0_1.rst
layout-3.0.1-c,19175,sign-off slack only: global-route hold margin 17 ps,59.3,0.0,7.6,not read,not read,not kept,release_3_0_1.rst
layout-3.0.1-d,19175,sign-off slack DRC and routing: hold repaired again on the routed wires (3 buffers),58.2,0.0,10.2,0 after the first extra iteration,0 (routing check),not read,release_3_0_1.rst
release-3.0.1,19175,make signoff --record of 807bbb5 in a fresh clone: smr-tall-1250 SIGNOFF OPEN (power pending) and smr-tall SIGNOFF PASS; then --release: smr-tall-1250 FAIL on the pending power goal and smr-tall PASS; own checks pass but the reference-offset bound and one stale bad input,58.2 (1250 MHz) and 144.2 (standard),0.0,10.2,0 after the first extra iteration; 0 at the end of global routing; 0 in the final table,0 (routing check),3691.3,release_3_0_1.rst
layout-3.0.2-a,19096,route_eco (stopped): 3.0.1's hold repair on routed wires left 2448 markers and the reroute 26,not timed,not timed,not timed,not read,26 (router),not kept,release_3_0_2.rst
layout-3.0.2-b,19096,sign-off slack and power only: hold on routed wires by the router's routed repair; release run at 68d7e88 then failed DRC on one V0.M1.AUX.3 marker,57.5,0.0,12.1,1 after the first extra iteration,1 (sign-off DRC),3666.5,release_3_0_2.rst
layout-3.0.2-c,19096,sign-off DRC LVS routing and slack (standard grade): two nets with a stub across a V0 routed anew,144.6 (standard),0.0,12.2,1 after the first extra iteration,0 (routing check),3666.5,release_3_0_2.rst
release-3.0.2,19096,make signoff --record of 8f410a9 in a fresh clone: smr-tall-1250 SIGNOFF OPEN (power pending) and smr-tall SIGNOFF PASS; then --release: smr-tall-1250 FAIL on the pending power goal and smr-tall PASS; own checks pass but the reference-offset bound,58.0 (1250 MHz) and 144.6 (standard),0.0,12.2,1 after the first extra iteration; 0 at the end of global routing; 0 in the final table,0 (routing check),3666.5,release_3_0_2.rst

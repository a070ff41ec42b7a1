run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
synth-mu,tr_lane,af46ded,synthesis,-61,-2933,,,,26886,4204,MU_BITS 8 chosen; ideal clocks before repair
place-1,tr_lane,af46ded,global placement,0,0,-11.2,0,,28078,4695,SS with 5% OCV; hold with ideal clocks before repair
place-1,cottontail_tr,af46ded,global placement,62.5,0,40,0,,50496,,SS with 5% OCV; before repair the mu broadcast missed by 144 ps
route-1,tr_lane,c0fd6ed,clock trees,22.3,0,10.0,,,29799,4869,hold is the FF corner
route-1,tr_lane,c0fd6ed,global route,7.6,0,12.1,0,,30251,4900,after global-route repair
route-1,tr_lane,c0fd6ed,final,12.5,0,14.2,0,0,30653,4930,filled; extracted parasitics
signoff-1,tr_lane,14d65e0,sign-off,18.0,0,12.5,0,0,,4899,23 checks passed; sdc on lane_rst_n open
signoff-1,cottontail_tr,fc44fb2,sign-off (unfinished),pass,0,pass,0,,,,slack 42/42 items; structure electrical clocks constrained failed
route-2,cottontail_tr,291dab6,clock trees,0.5,0,15.8,,,45493,81355,hold over both modes; ADC ports buffered in the strip under the lanes
route-2,cottontail_tr,291dab6,global route,-58.6,-1225.9,13.3,0,,45493,81355,before the global-route repair
route-2,cottontail_tr,291dab6,global repair,10.2,0,16.4,0,,66980,83375,repair buffered 6508 long wires (24398 buffers) and removed 10342 again
route-2,cottontail_tr,291dab6,final,42.6,0,15.6,0,0,66980,83375,filled; extracted parasitics; M5 straps end 1 um short of the lanes
signoff-2,tr_lane,698673e,sign-off,18.0,0,12.5,0,0,,4899,release run 2; 25 checks passed; sdc on lane_rst_n open (limit misstated the window)
signoff-2,cottontail_tr,698673e,sign-off,58.7,0,18.3,0,223,,7668,release run 2; 28 checks passed; DRC V7.M7.EN.1 failed; levels open
signoff-3,tr_lane,fa267b5,sign-off,18.0,0,12.5,0,0,,4899,SIGNOFF PASS with the limits of cfb23e4; figures recorded
route-3,cottontail_tr,299729d,clock trees,22.1,0,15.9,,,34177,79508,hold over both modes; scan clock buffered at the muxes; SRAMs clocked 50 ps early
route-3,cottontail_tr,299729d,global route,-102.3,-7244.0,-50.6,0,,34177,79508,before the global-route repair
route-3,cottontail_tr,299729d,global repair,5.7,0,6.9,0,,34415,79708,crosstalk cures off (8 buffers); hold padded only where missed (7 buffers); scan_en and scan_mode trees at x4
route-3,cottontail_tr,299729d,final,56.8,0,14.8,0,0,34415,79708,filled; extracted parasitics; ECO found nothing to repair
record-1,cottontail_tr,299729d,sign-off,51.7,0,10.9,0,0,,4028,SIGNOFF PASS (30 checks); figures recorded in runs/signoff.csv
release-1.0,tr_lane,35f1036,sign-off,18.0,0,12.5,0,0,,4899,release bars; SIGNOFF PASS (28 checks)
release-1.0,cottontail_tr,35f1036,sign-off,51.7,0,10.9,0,0,,4028,release bars; top run restarted at ten workers in the same checkout and build
release-1.0.1,tr_lane,cfb75e9,sign-off,18.0,0,12.5,0,0,,4899,release bars; SIGNOFF PASS (28 checks); one uninterrupted make signoff; lane run first
release-1.0.1,cottontail_tr,cfb75e9,sign-off,51.7,0,10.9,0,0,,4028,release bars; SIGNOFF PASS (31 checks); started after the lane's run passed
buffers-A,tr_lane,trial,final,18.5,0,10.1,0,0,,,flow report; chains by clock branch; missed hold ends only after global route; 673 hold 1233 repair
buffers-B,tr_lane,trial,final,18.6,0,10.3,0,0,29127,,flow report; A and RVT delay cells for hold; sign-off slack +27.6/+9.8 ps; 426 hold
buffers-C,tr_lane,trial,final,27.9,0,10.1,0,0,28818,,flow report; B and no timed-placement repairs kept; 457 hold 654 repair
buffers-D,tr_lane,d5a7577,final,7.4,0,10.4,0,0,28142,,flow report; C and estimates from the extraction rules; sign-off slack +13.4/+9.3 ps; 415 hold 0 rebuffer
buffers-T1b,cottontail_tr,trial,final,46.8,0,3.6,0,0,34062,,flow report; lanes C; delay cells; chains by branch; missed ends only on the routed top; 3266 hold
buffers-T2,cottontail_tr,trial,final,33.9,0,2.9,0,0,33074,,flow report; T1b and hold margin 0 after the tree; 2279 hold
buffers-T3,cottontail_tr,6f7e1c7,final,24.1,0,6.2,0,0,28291,,flow report; lanes D; estimates from the extraction rules; routed repair to 6 ps; 993 hold; whole design 253427
buffers-T4,cottontail_tr,trial,final,-160.4,-509.0,6.3,0,0,24296,,flow report; T3 and estimates from the rules in placement too; setup lost in detailed routing; dropped
transmit-1,cottontail_tr,trial,clock trees,17.0,0,15.1,,,26709,79551,hold over both modes; 5615 planned repeaters on the transmit bus; SRAM clock taps
transmit-1,cottontail_tr,trial,global route,-102.5,-1612.5,-38.2,0,,26709,79551,before the global-route repair
transmit-1,cottontail_tr,trial,global repair,14.6,0,5.2,0,,27440,79629,hold padded only where missed
transmit-1,cottontail_tr,trial,final,33.4,0,13.7,0,0,27440,79629,filled; extracted parasitics; ECO found nothing to repair
transmit-1,cottontail_tr,trial,sign-off,38.8,0,10.7,,,,,slack; electrical and clock checks alone; all three pass
buffers-I1,cottontail_tr,trial,final,24.7,0,6.3,0,0,26896,,flow report; T5 flow; free sites beside the transmit stages; timed placement keeps no repairs; IR 1.79% VDD; dropped
buffers-I2,cottontail_tr,trial,final,4.9,0,6.3,0,0,25361,,flow report; T5 flow; timed placement keeps no repairs; whole design 250497
buffers-I3,cottontail_tr,trial,final,17.7,0,9.8,0,0,27535,,flow report; I2 and M5 straps every 5.4 um; IR 1.42% VDD; 2296 hold
buffers-C1,cottontail_tr,trial,final,27.4,0,6.3,0,0,23763,,flow report; I2 and placement estimates from the extraction rules; whole design 248899; sign-off setup 16.8 hold 1.5
buffers-C2,cottontail_tr,trial,final,2.7,0,6.1,0,0,23779,,flow report; C1 and M5 straps every 5.4 um; IR 1.27% VDD 1.11% VSS; sign-off setup 1.6 hold 4.9
buffers-C3,cottontail_tr,trial,global repair,-121.5,,5.5,0,,,,C1 and free sites beside the transmit stages; stopped before detailed routing; dropped
buffers-C4,cottontail_tr,f5cb0f5,final,38.6,0,6.0,0,0,23853,,flow report; C2 and a kept buffer at every input port; whole design 248989; sign-off setup 32.6 hold 4.8
paths-C2r,cottontail_tr,trial,final,2.7,0,,0,,23770,,flow report; release placement with f5cb0f5 taken back from the tree stage; sign-off setup 1.6 hold 4.9; repeats C2
paths-A1,cottontail_tr,trial,final,41.8,0,,0,,23845,,flow report; release flow without the last pass of the global-route setup repair; sign-off setup 28.9 hold 4.5; dropped
paths-A2,cottontail_tr,trial,final,10.9,0,,0,,23771,,flow report; C2r with A1's change; dropped
paths-B1,cottontail_tr,1da2b3f,final,45.5,0,,0,,23849,,flow report; global-route setup repair sizes up only at own Vt; sign-off setup 35.9 hold 2.4; kept
paths-B2,cottontail_tr,trial,final,43.1,0,,0,,23863,,flow report; C2r with B1's change; sign-off setup 33.2 hold 4.3
capture-1,both,cb0f91b,signoff,,,,,,,,release 1.1 layouts in capture; lane hold 9.3 top hold 4.8 flat hold 4.8 at FF; branch spread 414.0 ps SS; no buffer added
release-1.2,tr_lane,90378f6,signoff,13.4,0,9.3,0,0,28142,4725,release run; SIGNOFF PASS with release bars; capture hold 9.3 FF; power 19.67 mW on the lane bench's workload
release-1.2,cottontail_tr,90378f6,signoff,35.9,0,2.4,0,0,23858,3302,release run; SIGNOFF PASS with release bars; capture hold 2.4 FF; flat setup 13.4 hold 2.4; whole design 248994; power 231.2 mW
power-window,both,1b22cc9,signoff,,,,,,,,power check alone over the windows; release 1.2 lane 20.59 top alone 75.94 mW; release 1.0 (35f1036 rebuilt) lane 20.91 top alone 78.53 mW
eco-dev,cottontail_tr_eco,uncommitted,final,,,,,0,,,ECO stages at 4 threads in development with every slave register listed; 894 cells added 1157 removed; sign-off setup 36.4 hold 2.5
eco-1,cottontail_tr_eco,3063f14,final,45.8,0,7.4,0,0,,,ECO stages at 8 threads; flow report; 933 cells added 1130 removed 0 moved; sign-off setup 37.6 hold 2.8; power 240.80 mW against 240.68
release-1.3,tr_lane,3063f14,signoff,13.4,0,9.3,0,0,28142,4725,release run; SIGNOFF PASS with release bars; power 20.59 mW over 50 to 340 ns
release-1.3,cottontail_tr,3063f14,signoff,35.9,0,2.4,0,0,23858,3302,release run; base top; SIGNOFF PASS with release bars; power 240.68 mW over 170 to 460 ns
release-1.3,cottontail_tr_eco,3063f14,signoff,37.6,0,2.8,0,0,23661,3302,release run (second run after the first was killed for memory); SIGNOFF FAIL on record alone (two bench figures not recorded); 31 checks passed; power 240.80 mW; whole design 248797
eco-2,cottontail_tr_eco,33425d9,final,24.6,0,7.4,0,0,,,ECO stages with both patches at 8 threads; flow report; 911 cells added 1167 removed 0 moved; 17 new flops in chain 36 (592); sign-off setup 27.5 hold 2.9; power 240.81 mW
release-1.4,tr_lane,615830e,signoff,13.4,0,9.3,0,0,28142,4725,release run; SIGNOFF PASS with release bars; lane sign-off first
release-1.4,cottontail_tr_eco,615830e,signoff,27.5,0,2.9,0,0,23602,3294,release run; SIGNOFF PASS with release bars; 32 checks; power 240.81 mW; whole design 248738
release-1.4,cottontail_tr,615830e,signoff,35.9,0,2.4,0,0,23858,3302,release run; base top after the ECO top; SIGNOFF PASS with release bars; 31 checks

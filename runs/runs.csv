run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
synth-mu,tr_lane,af46ded,synthesis,-61,-2933,,,,26886,4204,MU_BITS 8 chosen; ideal clocks before repair
place-1,tr_lane,af46ded,global placement,0,0,-11.2,0,,28078,4695,SS with 5% OCV; hold with ideal clocks before repair
place-1,cottontail_tr,af46ded,global placement,62.5,0,40,0,,50496,,SS with 5% OCV; before repair the mu broadcast missed by 144 ps
route-1,tr_lane,c0fd6ed,clock trees,22.3,0,10.0,,,29799,4869,hold is the FF corner
route-1,tr_lane,c0fd6ed,global route,7.6,0,12.1,0,,30251,4900,after global-route repair
route-1,tr_lane,c0fd6ed,final,12.5,0,14.2,0,0,30653,4930,filled; extracted parasitics
signoff-1,tr_lane,14d65e0,sign-off,18.0,0,12.5,0,0,,4899,23 checks passed; sdc on lane_rst_n open
signoff-1,cottontail_tr,fc44fb2,sign-off (unfinished),pass,0,pass,0,,,,slack 42/42 items; structure electrical clocks constrained failed

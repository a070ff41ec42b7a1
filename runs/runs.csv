run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
synth-mu,tr_lane,af46ded,synthesis,-61,-2933,,,,26886,4204,MU_BITS 8 chosen; ideal clocks before repair
place-1,tr_lane,af46ded,global placement,0,0,-11.2,0,,28078,4695,SS with 5% OCV; hold with ideal clocks before repair
place-1,cottontail_tr,af46ded,global placement,62.5,0,40,0,,50496,,SS with 5% OCV; before repair the mu broadcast missed by 144 ps

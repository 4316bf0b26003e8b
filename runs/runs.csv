run,stage,wns_ps,tns_ps,worst_hold_ps,overflow,drc_count,area_um2
synth_first,synthesis,-221.4,-217272.6,,,,20931.4
place_first,global placement,-156.8,-122858.1,,0.095,,22791
place_5990521,global placement,-200.1,-148717.7,,,,22736
place_rtl_0,global placement,-181.6,-88318.5,,0.095,,22459
place_rtl_1,global placement,-59.5,-1515.5,,0.098,,22361
place_rtl_2,global placement,-105.4,-15259.7,,0.095,,22416
place_rtl_3,global placement,-138.1,-15768.9,,0.099,,22534
place_rtl_4,global placement,-66.1,-14317.7,,0.095,,22501
place_rtl_5,global placement,-26.8,-3366.0,,0.098,,22458
place_rtl_6_claim,global placement,-151.5,-9054.8,,0.096,,
place_rtl_6_tails,global placement,-110.3,-59049.9,,,,
place_rtl_6,global placement,-13.6,-16.6,,0.098,,22614
signoff_first,signoff (ff6de5e),34.2,0.0,6.6,,1,23059.6
cts_first,clock tree and repair,12.8,0.0,8.0,,,23188
route_first,detailed route,15.6,0.0,7.8,0,9,23416
eco_first,routed ECO and fill,15.2,0.0,9.5,,9,23555
signoff_layout_1,signoff,37.7,0.0,6.6,,1,
signoff_layout_2,signoff,26.9,0.0,2.5,,1,
signoff_layout_3,signoff,38.0,0.0,5.9,,1,23572
signoff_layout_4,signoff,37.3,0.0,-0.9,,1,23405
signoff_final,signoff (b9fdf41),27.2,0.0,9.2,,1,23036.0
signoff_layout_5,signoff,18.3,0.0,8.6,,1,23555
route_739dac5,signoff (partial),16.8,0.0,8.0,,0,23190
final_3662014,final (router extraction),19.4,0.0,10.6,,0,23233
signoff_babc331,signoff (clean checkout),44.5,0.0,4.0,,0,23267
signoff_63db886,signoff (clean checkout),44.5,0.0,4.0,,0,23267
release_480b5b1,signoff --release (clean checkout),44.5,0.0,4.0,,0,23267
eco1_layout_439217c,functional ECO (flow extraction),15.1,0.0,10.5,,0,23276
signoff_ers_439217c,signoff release 1.0 rebuilt (clean checkout),44.5,0.0,4.0,,0,23267
signoff_eco1_439217c,signoff release 1.1 (clean checkout),26.8,0.0,3.4,,0,23276
release_ers_1149196,signoff --release release 1.0 rebuilt (clean checkout),44.5,0.0,4.0,,0,23267
release_eco1_1149196,signoff --release release 1.1 (clean checkout),26.8,0.0,3.4,,0,23276

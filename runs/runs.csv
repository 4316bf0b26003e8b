run,stage,wns_ps,tns_ps,worst_hold_ps,overflow,drc_count,area_um2
synth_first,synthesis,-221.4,-217272.6,,,,20931.4
place_first,global placement,-156.8,-122858.1,,0.095,,22791
place_5990521,global placement,-200.1,-148717.7,,,,22736

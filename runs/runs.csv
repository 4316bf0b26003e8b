run,stage,wns_ps,tns_ps,worst_hold_ps,overflow,drc_count,area_um2,placed_cells,hold_buffers,clock_tree_cells,port_buffers,qn_inverters,remaining_logic,die_area_um2,power_mw,setup_func_ps,hold_func_ps,hold_shift_ps,hold_by_cause
synth_first,synthesis,-221.4,-217272.6,,,,20931.4,,,,,,,,,,,,
place_first,global placement,-156.8,-122858.1,,0.095,,22791,,,,,,,,,,,,
place_5990521,global placement,-200.1,-148717.7,,,,22736,,,,,,,,,,,,
place_rtl_0,global placement,-181.6,-88318.5,,0.095,,22459,,,,,,,,,,,,
place_rtl_1,global placement,-59.5,-1515.5,,0.098,,22361,,,,,,,,,,,,
place_rtl_2,global placement,-105.4,-15259.7,,0.095,,22416,,,,,,,,,,,,
place_rtl_3,global placement,-138.1,-15768.9,,0.099,,22534,,,,,,,,,,,,
place_rtl_4,global placement,-66.1,-14317.7,,0.095,,22501,,,,,,,,,,,,
place_rtl_5,global placement,-26.8,-3366.0,,0.098,,22458,,,,,,,,,,,,
place_rtl_6_claim,global placement,-151.5,-9054.8,,0.096,,,,,,,,,,,,,,
place_rtl_6_tails,global placement,-110.3,-59049.9,,,,,,,,,,,,,,,,
place_rtl_6,global placement,-13.6,-16.6,,0.098,,22614,,,,,,,,,,,,
signoff_first,signoff (ff6de5e),34.2,0.0,6.6,,1,23059.6,,,,,,,,,,,,
cts_first,clock tree and repair,12.8,0.0,8.0,,,23188,,,,,,,,,,,,
route_first,detailed route,15.6,0.0,7.8,0,9,23416,,,,,,,,,,,,
eco_first,routed ECO and fill,15.2,0.0,9.5,,9,23555,,,,,,,,,,,,
signoff_layout_1,signoff,37.7,0.0,6.6,,1,,,,,,,,,,,,,
signoff_layout_2,signoff,26.9,0.0,2.5,,1,,,,,,,,,,,,,
signoff_layout_3,signoff,38.0,0.0,5.9,,1,23572,,,,,,,,,,,,
signoff_layout_4,signoff,37.3,0.0,-0.9,,1,23405,,,,,,,,,,,,
signoff_final,signoff (b9fdf41),27.2,0.0,9.2,,1,23036.0,,,,,,,,,,,,
signoff_layout_5,signoff,18.3,0.0,8.6,,1,23555,,,,,,,,,,,,
route_739dac5,signoff (partial),16.8,0.0,8.0,,0,23190,,,,,,,,,,,,
final_3662014,final (router extraction),19.4,0.0,10.6,,0,23233,,,,,,,,,,,,
signoff_babc331,signoff (clean checkout),44.5,0.0,4.0,,0,23267,,,,,,,,,,,,
signoff_63db886,signoff (clean checkout),44.5,0.0,4.0,,0,23267,,,,,,,,,,,,
release_480b5b1,signoff --release (clean checkout),44.5,0.0,4.0,,0,23267,,,,,,,,,,,,
eco1_layout_439217c,functional ECO (flow extraction),15.1,0.0,10.5,,0,23276,,,,,,,,,,,,
signoff_ers_439217c,signoff release 1.0 rebuilt (clean checkout),44.5,0.0,4.0,,0,23267,,,,,,,,,,,,
signoff_eco1_439217c,signoff release 1.1 (clean checkout),26.8,0.0,3.4,,0,23276,,,,,,,,,,,,
release_ers_1149196,signoff --release release 1.0 rebuilt (clean checkout),44.5,0.0,4.0,,0,23267,,,,,,,,,,,,
release_eco1_1149196,signoff --release release 1.1 (clean checkout),26.8,0.0,3.4,,0,23276,,,,,,,,,,,,
area_release11,release 1.1 figures for comparison (closing run of 439217c),26.8,0.0,3.4,,0,23276,60688,4180,340,1560,6679,47929,43713.9,100.1,26.8/167.7/210.1,24.1/12.5/3.4,19.6/13.4/4.4,"pass-through 807; other ports 408; scan 2198; macro pins 213; core-to-cfg 13; other 541 (report on release 1.0 layout, whose hold buffers the ECO kept)"
area_first,final of ers_area first layout (flow timing) and signoff --only timing,34.9,0.0,-2.1,,,,54652,2285,448,638,4850,46431,43566.4,,34.9/169.1/222.0 (flow),-2.1 at FF (signoff),-2.1 at FF (signoff),
area_ddcd784,"signoff ers_area (layout of ddcd784, clock gates, polarity step)",12.7,0.0,0.6,,0,,52663,2149,388,550,4263,45313,43566.4,95.5,12.7 at SS,0.6 worst,,41 needed in no scene
area_d4162aa,signoff ers_area --record (layout of d4162aa),14.9,0.0,1.7,,0,22688,52763,1655,340,596,4908,45264,43566.4,95.1,14.9/186.3/234.3,12.9/10.0/2.3,10.8/3.6/1.7,pass-through 891; other ports 524; scan 207; macro pins 22; other 11; 85 needed in no scene
release_ers_4b9f9c8,"signoff --release release 1.0 rebuilt (clean checkout, three levels side by side)",44.5,0.0,4.0,,0,23267,,,,,,,,,,,,
release_eco1_4b9f9c8,signoff --release release 1.1 rebuilt (clean checkout),26.8,0.0,3.4,,0,23276,,,,,,,,,,,,
release_area_4b9f9c8,signoff --release release 1.2 (clean checkout),14.9,0.0,1.7,,0,22688,52763,1655,340,596,4908,45264,43566.4,95.1,14.9/186.3/234.3,12.9/10.0/2.3,10.8/3.6/1.7,pass-through 891; other ports 524; scan 207; macro pins 22; other 11; 85 needed in no scene
library_ers_82c455b,"make THREADS=8 final, release 1.0 rebuilt on the flow library (flow report of the final stage)",43.0,0.0,10.5,,0,23267,60599,4180,,,,,43713.9,,43.0/163.0/207.2,26.0/16.4/10.5,26.0/16.4/10.5,
library_eco1_82c455b,"make THREADS=8 eco1-final, release 1.1 rebuilt on the flow library (flow report of the final stage)",13.9,0.0,10.5,,0,23276,60688,4180,,,,,43713.9,,13.9/163.0/207.2,26.0/16.4/10.5,26.0/16.4/10.5,
library_area_82c455b,"make THREADS=8 area-final, release 1.2 rebuilt on the flow library (flow report of the final stage)",16.5,0.0,1.8,,0,22688,52763,1655,,,,,43566.4,,16.5/184.2/232.9,12.9/10.0/2.8,11.7/2.5/1.8,
eco2_function_8302f48,"signoff ers_eco2 --only lock,design,bench,coverage,mutants (working tree of 8302f48): 11 of 12 runs pass, test=workload fails, coverage and mutants stop",,,,,,,,,,,,,,,,,,
eco2_measure_8302f48,"the same checks without test=workload: lines 99.3 % (1364/1373), branches 97.8 % (633/647), mutants 27/30 and 19/20 in control",,,,,,,,,,,,,,,,,,
eco2_transfers_8302f48,"make eco2-transfers on the sign-off build: 12 of 12 transfer logs alike, test=workload fails in both simulators",,,,,,,,,,,,,,,,,,
eco2_layout_v5,"make THREADS=8 eco2-final, released form of eco/rtl2.patch (ECO stage after repair round 1)",10.7,,1.8,,0,,52779,,,,,,43566.4,,,,,
eco2_drain_first,"ECO stage, drain takes the next eligible class at once (stage stopped after 3 rounds)",-79.1,,1.7,,,,,,,,,,,,,,,
eco2_drain_early,"ECO stage, drain choice from the early eligible set (stage stopped after 3 rounds)",-41.2,,1.8,,,,,,,,,,,,,,,
eco2_room_sums,"ECO stage, room with expiries in flight as sums (stopped by hand in round 1; before repair)",-518.3,,-0.8,,,,,,,,,,,,,,,
eco2_room_compares,"ECO stage, room with expiries in flight as compares (stage stopped after 3 rounds)",-404.9,,1.7,,,,,,,,,,,,,,,
eco2_function_open_ad10b7a,"signoff ers_eco2 --only lock,design,bench,coverage,mutants,gatesim (working tree of 169ef7f): bench, coverage and mutants OPEN on test=workload, gatesim 22 of 24 (test=workload on both netlists)",,,,,,,,,,,,,,,,,,
ci_cc29174,".ci/run on a fresh clone of cc29174, empty HOME: PASS in 13 min 41 s, transfer comparison PASS with test=workload a listed miss",,,,,,,,,,,,,,,,,,
closing_ers_66e0b9a,"make THREADS=8 SIGNOFF_FLAGS=--record signoff, clean checkout of 66e0b9a: ers SIGNOFF PASS (29 passed)",44.5,0.0,4.0,,0,23267,60599,,,,,,43713.9,100.4,44.5/167.5/209.9,24.3/13.4/4.0,18.9/12.0/4.4,
closing_eco1_66e0b9a,"the same run: ers_eco1 SIGNOFF PASS (30 passed)",26.8,0.0,3.4,,0,23276,60688,,,,,,43713.9,100.1,26.8/167.7/210.1,24.1/12.5/3.4,19.6/13.4/4.4,
closing_area_66e0b9a,"the same run: ers_area SIGNOFF PASS (30 passed)",14.9,0.0,1.7,,0,22688,52763,1655,340,596,4908,45264,43566.4,95.1,14.9/186.3/234.3,12.9/10.0/2.3,10.8/3.6/1.7,
closing_eco2_66e0b9a,"the same run: ers_eco2 SIGNOFF FAIL (23 passed; power, ir and goals failed and bench, coverage, mutants, gatesim open, all on test=workload)",10.2,0.0,2.3,,0,,52779,1655,340,596,4911,45277,43566.4,,10.2/167.5/234.3,12.9/10.0/2.3,12.9/3.5/2.6,
signoff_eco2_1d01339,"signoff ers_eco2 on the closing build at 1d01339: SIGNOFF OPEN (24 passed); with --release SIGNOFF FAIL on the seven open checks",10.2,0.0,2.3,,0,,52779,,,,,,43566.4,,,,,
revb_credit_before_f714ff2,"signoff ers_revb --only lock,design,bench (f714ff2): 12 of 12 runs pass; test=credits seeds 1 to 300: 294 pass, 96, 109, 142 and 273 stop on drop queue overflow, 70 and 236 fail on the testbench fault of row D14",,,,,,,,,,,,,,,,,,
model_credit_cycle_79ef00e,"make model (working tree of 79ef00e): credit, credit_cycle and reseq pass in 2083352, 3338022 and 1205592 states; the cycle model fails drop queue overflow on the rule of releases 1.0 to 1.3",,,,,,,,,,,,,,,,,,
revb_credit_function_4ddc8eb,"signoff ers_revb --only lock,design,bench,coverage,mutants (working tree of 4ddc8eb, drop-only write): 12 of 12 runs pass, lines 99.35%, branches 97.86%, mutants 26 of 30 and 19 of 20; test=credits seeds 1 to 300: 298 pass, 70 and 236 fail on row D14",,,,,,,,,,,,,,,,,,
revb_bench_f714ff2,"signoff ers_revb --only lock,design,bench (f714ff2, first form of the drain): 18 of 18 items, 1,000 beats in and out per 1,000 cycles",,,,,,,,,,,,,,,,,,
revb_bench_7098620,"signoff ers_revb --only lock,design,bench (7098620, spare class, room with expiries in flight, expiry hold, rx_ready from registers): 18 of 18 items, 1,000 beats in and out",,,,,,,,,,,,,,,,,,
revb_function_f714ff2,"signoff ers_revb --only lock,design,bench,coverage,mutants (clean worktree of f714ff2): 99.351% lines, 97.856% branches, 26 of 30 and 19 of 20 mutants",,,,,,,,,,,,,,,,,,
revb_function_123475c,"signoff ers_revb --only lock,design,bench,coverage,mutants (123475c): 18 of 18 items, 99.379% lines, 97.920% branches, 26 of 30 and 19 of 20 mutants (survivors 9, 20, 26, 28 and 92)",,,,,,,,,,,,,,,,,,
revb_room_model_e5829c5,"make room-model (e5829c5): 13 of 13 configurations, revision B no SOP waiting for room and at most 3 cycles from start to take, release 1.3's rule finds the wait",,,,,,,,,,,,,,,,,,
revb_synth_7098620,"synthesis of revision B's sources (7098620), scratch timing at SS with ideal clocks: rx_valid to rx_ready 143.8 ps, seven cells, 44,249 cells",-156.0,-88512.0,,,,20482.6,,,,,,,,,,,,
revb_synth_123475c,"synthesis of revision B's sources (123475c), scratch timing at SS with ideal clocks: rx_valid to rx_ready 297.4 ps, four cells, 44,135 cells; release 1.3's RTL 119.8 ps",-202.2,-56766.9,,,,20474.7,,,,,,,,,,,,
revb_place_f714ff2,"make THREADS=8 revb-place, revision B with the drain fix alone (RTL of f714ff2), global placement at SS",5.7,0.0,,0.0976,,22216,,,,,,,43566.4,,,,,
revb_layout_run1,"make THREADS=8 revb-final on that placement with soft channel keepouts (flow report of the final stage); latest register 355.8 ps at SS, scan_clk 376.2 ps",45.9,0.0,2.1,0,0,22635,51506,1799,,,,,43566.4,,45.9/156.2/209.0,6.8/5.5/2.1,6.8/5.5/2.9,
revb_layout_run2,"make revb-signoff on the layout of bd7a656 (drain fix alone, channel keepouts removed): SIGNOFF FAIL on record alone (30 passed), own checks PASS, view check 84 of 84",86.0,0.0,1.6,0,0,22651,51416,1745,456,475,4752,43988,43566.4,95.8,86.0/178.0/222.4,9.7/7.0/3.2,9.5/5.5/1.6,"pass-through bus 989, other ports 489, scan 234, macro pins 27, other 6"
revb_place_ca06e87,"make THREADS=8 revb-place, revision B's final RTL (main at 91e06b8), global placement at SS; 61 endpoints from u_buffer.read_pointer to u_link",-34.8,-720.7,,0.0941,,22289,,,,,,,43566.4,,,,,
revb_layout_run3,"make THREADS=8 revb-final on that placement, LVT trees: signoff --only slack,electrical PASS; scan_clk's latest register 359.9 ps at SS against 350",29.1,0.0,1.0,0,0,22742,52708,1855,395,742,4746,44970,43566.4,,29.1/164.3/215.0,5.4/7.0/1.0,5.4/6.7/1.0,
revb_layout_run4,"make THREADS=8 revb-final with SLVT trees (ffa8e4f): signoff --only slack,electrical PASS; latest register 286.1 ps at SS, scan_clk 303.3 ps",48.6,0.0,3.2,0,0,22679,52300,1790,394,616,4780,44720,43566.4,,48.6/172.1/223.3,10.7/7.9/3.2,10.7/7.9/3.2,
revb_signoff_ffa8e4f,"make THREADS=8 SIGNOFF_FLAGS=--record revb-signoff on the layout of ffa8e4f: SIGNOFF PASS ers_revb (30 passed), view check 84 of 84, own checks PASS, hold correlation FAIL by 0.004 ps at FF (listed)",48.6,0.0,3.2,0,0,22679,52300,1790,394,616,4780,44720,43566.4,95.7,48.6/172.1/223.3,10.7/7.9/3.2,10.7/7.9/3.2,"pass-through bus 969, other ports 484, scan 268, macro pins 64, other 5"
ci_d30d763,".ci/run on a fresh clone of d30d763, empty HOME, three chains with ci-revb: PASS in 12 min 15 s (735 s), beside the last six minutes of revision B's sign-off",,,,,,,,,,,,,,,,,,
revb_layout_run5,"make THREADS=8 revb-final on the merge d257b1f (drain's spare from the ready classes): placement -16.9 ps at SS; signoff hold/func/FF -0.4 ps at pt_in_data[0], run stopped",26.1,0.0,-0.4,0,0,22625,51862,1458,516,467,4825,44596,43566.4,,,,,
revb_signoff_f293baa,"make THREADS=8 SIGNOFF_FLAGS=--record revb-signoff on the layout of f293baa (ECO stage after the trim): SIGNOFF PASS ers_revb (30 passed), view check 84 of 84, hold correlation PASS, own checks FAIL on hold buffers needed in no scene (670 of 2312, listed)",25.9,0.0,0.8,0,0,22674,52709,2312,516,460,4825,44596,43566.4,95.8,25.9/161.6/215.3,18.7/8.8/0.8,18.7/13.7/5.2,"pass-through bus 929, scan 709, other ports 507, macro pins 132, core-to-cfg 9, other 26"
revb_signoff_b859163,"make THREADS=8 SIGNOFF_FLAGS=--record revb-signoff on the layout of b859163 (second ECO pass on functional misses only, 2 ps): SIGNOFF PASS ers_revb (30 passed), own checks PASS (51 of 1540 hold buffers needed in no scene), hold correlation FAIL at TT by 0.07 ps (listed)",25.0,0.0,1.4,0,0,22625,51936,1540,516,459,4825,44596,43566.4,95.7,25.0/162.4/215.2,18.4/8.3/1.4,13.4/8.2/3.3,
revb_sweep_92b3de3,"bench binary of signoff run --only lock,design,bench,coverage,mutants on 92b3de3 (locked release 1.3 testbench), test=credits seeds 1 to 300 and test=workload seeds 1 to 100: credits 298 of 300 (70 and 236 on the bench fault of row D14), workload 98 of 100 (seed 31 980.8 and seed 33 999.8 beats out per 1,000 cycles)",,,,,,,,,,,,,,,,,,
revb_bench_133293f,"signoff run signoff/ers_revb.toml --only lock,design,bench -j 8 on 133293f (eco/tb3.patch, revision B's RTL of 05ba6db): bench PASS 18 of 18, the twelve runs with +test=admission,room +seed=1,1 and +test=credits,credits +seed=18,96",,,,,,,,,,,,,,,,,,
revb_bench_133293f_rtl13,"the same with make revb-sources REVB_RTL_PATCH= (release 1.3's RTL): bench FAIL 15 of 18, test=workload 999.7 beats out, room trial 1 on SOP waits for release queue room, credits seed 96 on drop queue overflow",,,,,,,,,,,,,,,,,,
revb_function_133293f,"signoff run signoff/ers_revb.toml --only lock,design,bench,coverage,mutants -j 8 on 133293f: PASS, lines 99.382%, branches 97.932%, mutants 26 of 30 (survivors 9, 20, 26, 28) and 19 of 20 (survivor 92)",,,,,,,,,,,,,,,,,,
revb_transfers_133293f,"make revb-transfers on 133293f: PASS, twelve runs alike in both simulators with BENCH PASS in both",,,,,,,,,,,,,,,,,,
revb_sweep_133293f,"make revb-sweep on 133293f (eco/tb3.patch): credits 300 of 300, workload 98 of 100 (seed 31 980.8 and seed 33 999.8 beats out per 1,000 cycles), target FAIL",,,,,,,,,,,,,,,,,,
revb21_bench_8f99630,"make revb-bench on 8f99630 (eco/rtl4.patch, eco/tb4.patch): bench PASS 18 of 18; with make revb-sources REVB_RTL_PATCH=eco/rtl3.patch (release 2.0's RTL): FAIL 15 of 18, test=reorder,gap (expiry 406 cycles after the EOP), test=shaping,quanta (3,799 idle cycles), test=axi,passthrough,shift (ingress assertion)",,,,,,,,,,,,,,,,,,
revb21_epoch_reset_8f99630,"make test-epoch-reset on 8f99630: PASS, 0 of 2,000 gate trials failed; on release 2.0's RTL FAIL, 63 of 2,000 at leads 134 to 175 ps",,,,,,,,,,,,,,,,,,
revb21_sweep_8f99630,"make revb-sweep on 8f99630: credits 300 of 300, workload 99 of 100 (seed 31 on the testbench's traffic), target FAIL; make revb-transfers PASS, twelve runs alike in both simulators",,,,,,,,,,,,,,,,,,
revb21_layout_8f99630,make THREADS=8 revb-final on 8f99630 (RTL of dc64fc7),48.6,,2.1,,0,8970.9,53248,1825,426,493,5001,45503,43566.4,,,,,
revb21_closing_dc64fc7,"make THREADS=8 SIGNOFF_FLAGS=--record revb-signoff on a clean checkout of dc64fc7: SIGNOFF PASS 30 passed (record written), own checks PASS, hold correlation PASS, DEF da23a61e...e3c6",48.8,,1.5,,0,8970.9,53248,1825,426,493,5001,45503,43566.4,95.7,"+48.8/+169.5/+217.0","+7.8/+8.0/+1.5","+7.8/+8.0/+3.4",
ci_de17e4d,".ci/run on a fresh clone of de17e4d with an empty HOME and a Debian Python first on PATH: PASS in 12 min 0.7 s (make ci, three chains, with make test-epoch-reset)",,,,,,,,,,,,,,,,,,
revb21_release_0bc8702,"make THREADS=8 SIGNOFF_FLAGS=--release revb-signoff in the closing checkout of dc64fc7 brought to 0bc8702 (nothing rebuilt): SIGNOFF PASS 31 passed, record 18 of 18 compared, own checks PASS, hold correlation PASS",,,,,,,,,,,,,,,,,,
revb22_shift_exit_32d638b,"+test=shift_exit seeds 1 to 24 in Verilator (sign-off's options, -O0): release 2.1's RTL FAIL 24 of 24 on the ingress assertion at the exit edge, mend PASS 24 of 24; seed 1 in the simulator FAIL (exit 1) / PASS; the twelve sign-off runs PASS on the mend",,,,,,,,,,,,,,,,,,
revb22_synth_2fb8986,"make revb-synth on the mended RTL: netlist byte for byte release 2.1's (d2b55c97...92a1); make revb-equiv PASS (exit 0, 11 s); the same job on release 2.1's routed netlist exit 2 after 223 s, no proof",,,,,,,,,,,,,,,,,,
revb22_closing_32d638b,"make THREADS=8 SIGNOFF_FLAGS=--record revb-signoff on a clean checkout of 32d638b: SIGNOFF PASS 30 passed (record written, equal to release 2.1's), own checks PASS, hold correlation PASS, DEF da23a61e...e3c6 as release 2.1",48.8,,1.5,,0,8970.9,53248,1825,426,493,5001,45503,43566.4,95.7,"+48.8/+169.5/+217.0","+7.8/+8.0/+1.5","+7.8/+8.0/+3.4",
revb22_transfers_32d638b,"make THREADS=4 revb-transfers on 32d638b with the closing run's bench: PASS, twelve runs alike in both simulators",,,,,,,,,,,,,,,,,,
ci_927b6c2,".ci/run on a fresh clone of 927b6c2 with an empty HOME and a Debian Python first on PATH: PASS in 10 min 41 s (make ci, three chains)",,,,,,,,,,,,,,,,,,
revb22_release_927b6c2,"make THREADS=8 SIGNOFF_FLAGS=--release revb-signoff in the closing checkout of 32d638b brought to 927b6c2 (nothing rebuilt): SIGNOFF PASS 31 passed, record 18 of 18 compared, own checks PASS, hold correlation PASS",,,,,,,,,,,,,,,,,,

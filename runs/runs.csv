run,commit,stage,WNS,TNS,hold,overflow,DRC count,area,cells,note
flow_first_placement,cde453a+,placed,0.222,0.000,-0.498,0.0994,not run,1346296,60015,"first full RTL; 1.9 mm core at 58.2% utilization; working-tree RTL on cde453a"
flow_core_resize,cde453a+,placed,-4.052,-20.324,-0.511,not recorded,not run,1359167,61405,"core 2.0 mm, die 2.755 mm, 52.5%; spi_cs_n into core_clk had no bound of its own"
flow_synthesis_effort_medium,cde453a+,placed,-0.019,-0.019,-0.506,not recorded,not run,1346201,59805,"synthesis at medium effort, same RTL as the high-effort row"
flow_synthesis_effort_high,cde453a+,placed,0.546,0.000,-0.526,not recorded,not run,1344503,59365,"synthesis at high effort, kept"
flow_ci_7402003,7402003,placed,0.071,0.000,-0.501,0.0990,not run,1325225,58462,"make ci-flow passed in 3 min 51 s; equivalence and early sign-off passed"
first_full_pass_3ae7e4c,3ae7e4c,signoff (stopped before drc and lvs),-0.040,-0.040,0.323 (func); -3.073 shift at slow,0,not reached,,,"clean clone; 13 copies of lane test clock muxes without their test input"
route_first_pass,7402003+,routed (quick sign-off),1.250,0.000,-2.071 shift at slow,not recorded,0 router markers,,59365,"own core_clk trunk; shift hold missed at 965 endpoints; see 01_route_first_pass.rst"
route_clock_tree,7402003+,routed (quick sign-off),0.142,0.000,-2.760 shift at slow,not recorded,0 router markers,,,"trees from the pads, both modes repaired; see 02_route_clock_tree.rst"
signoff_6130ff0,6130ff0,signoff (whole run),0.129,0.000,-2.942 shift at slow (func met),not recorded,drc: 7 density rules; lvs pass,1391400,62567,"SIGNOFF FAIL: slack (shift hold at 20 lane capture registers), electrical (5 slews), drc (density), record"
route_clock_skew,9179950+,routed (quick sign-off; layout and decks),0.206,0.000,-1.467 shift at slow; +0.086 func at fast,0,60 (density rules only),1400300,62918,"SRAM lead 0.1 ns, tree buffers by their driver; clock and lane reports pass; LVS passes; see 03_route_clock_skew.rst"
route_fill,6130ff0+,routed (quick sign-off; layout and decks),0.610,0.000,-2.940 shift at slow; +0.124 func at fast,0,0 (DRC clean on this trial layout),1392000,62514,"own Activ, GatPoly and metal fill; setup margin 0.1 ns on global routes; IR drop 0.21%; see 04_route_fill.rst; its fill and margin were not committed"
shift_hold_delay_branch,881f5a2,routed (quick sign-off),0.387,0.000,+0.057 shift at fast; lane capture +0.594 slow,not recorded,not run,,,"test-mode delay branch at the lane capture registers; electrical passes; delay cells named like their nets (STA-1652); see 05_shift_hold_delay_branch.rst"
timing_correlation,02b0edb,routed (quick sign-off),0.216,0.000,+0.075 shift at fast; lane capture +0.601 slow,26 tracks on 25 gcell edges,not run,1410496,63663,"flow final timing within 4 ps of sign-off on hold; slew margin 10% and post-route antenna diodes; see 05, 06 and 07"
signoff_551e2cc,551e2cc,signoff (whole run with --record),0.216,0.000,+0.075 shift at fast,26 tracks on 25 gcell edges,0,1410496,63663,"work tree of cadacd8 with the make flag, the layout of 551e2cc; every check passed but drc and record, which failed only on pending rows with nothing under them; own scripts pass; runs/signoff.csv written"
fill_clearance_1um,551e2cc+,GDS merge (trial),,,,,"M2Fil.h and M3Fil.h would fail: 9 windows each under 25% (lowest 20.29%, 22.19%)",,,"metal fill 1.0 um from the wires instead of 0.45 um; not adopted; see 08_fill_density.rst"
release_1_0,20e0cd8,signoff (clean clone; make signoff; make handoff; signoff --release),0.216,0.000,+0.075 shift at fast,26 tracks on 25 gcell edges,0,1410496,63663,"SIGNOFF PASS (30 passed, 4 not applicable), CHECKS PASS, handoff PASS, release bars PASS; 37 min + 20 s + 25 min; see release_1_0.rst"
route_antenna_stop,0508d56+,routed (final stage stopped),-0.702,-0.702,+0.367,not recorded,1 antenna violation,,,"first layout with the delay branch; the final check stopped on one Metal5 antenna net from the spi_mosi pad; the flow's -0.702 ns was the bond-pad net extraction; see 06_slew_and_antenna.rst and 07_timing_correlation.rst"
correlation_trial_6130ff0,6130ff0+,final stage only (trial on a copy of the 6130ff0 routed database),0.098,0.000,-2.937 shift at slow,,,,,"final-stage extraction and timing variants against the 6130ff0 sign-off reports; engine of e6c046fa within 31 ps; see 07_timing_correlation.rst"
fill_trial_6130ff0,6130ff0+,GDS merge and the kit's density and main decks (trial),,,,,"density passes; main deck: Pad.fR at the bond pads and metal1_pin_Offgrid only","",,"own Activ, GatPoly and Metal2 to Metal5 fill on the 6130ff0 layout; lowest windows Metal2 26.97%, Metal3 26.83%; see 08_fill_density.rst"
mutant_tests,92f970a,sign-off lock design bench coverage mutants,,,,,,,,"sharper stop and stale runs kill control survivors 92 and 101: mutants 27 of 30 and 19 of 20; see 09_mutant_survivors.rst"
ci_b95edd7,b95edd7,make ci (fresh clone; empty HOME),,,,,,,,"7 passed, 0 failed, 343 s"
ci_48886bd,48886bd,make ci (fresh clone; empty HOME; 4 threads),,,,,,,,"7 passed, 0 failed, 415 s"
ci_a1ff071,a1ff071,make ci (fresh clone; empty HOME),,,,,,,,"7 passed, 0 failed, 332 s"
old_word_on_1_0,d2de67b+,bench on 1.0 RTL,,,,,,,,"new old_word run fails on the 1.0 RTL (two old hits stored and paired, LATE1 and LATE3 read 0 where 1 is due) and passes with the lane ingress fix on a copy; the ten 1.0 runs still pass; see the run record Old words on a stale lane"
eco_value_matches,9ec4f61+,ECO to final stage (trial),+0.093,0.000,+0.073,,0,,,"patch with nets matched by random patterns alone, 572 gates; sign-off equiv found lane 1 watermark_time[23] different; see 11_eco_release_1_1.rst"
eco_structure_matches,c1a3b24+,ECO to detailed route (trial),,,,,328,,,"patch with gates matched by structure alone, 1,382 gates; the router left 328 violations over the SRAM rows; not adopted"
eco_held_routing,c1a3b24+,ECO to detailed route (trial),,,,,436,,,"released nets held through detailed routing; the router stopped at 436 violations; holds now cover repair alone"
eco_narrow_repair,c1a3b24+,ECO to final stage (trial),+0.008,0.000,+0.075,,0,,,"repair freed only failing paths, margin 0.02 ns; flow setup slack +0.008 ns; margin and freed paths widened to 0.1 ns"
eco_741316b,741316b,ECO through sign-off (recording run),+0.263,0.000,+0.075,,0,1413804,64060,"make signoff SIGNOFF_FLAGS=--record: SIGNOFF PASS, 30 passed, 4 N/A, frozen passed (added 1034, removed 637, resized 22, moved 6, rerouted 2790); CHECKS PASS; see 11_eco_release_1_1.rst"
ci_741316b,741316b,make ci (fresh clone; empty HOME; 4 threads),,,,,,,,"7 passed, 0 failed, 451 s"
ci_5ff7c4d,5ff7c4d,make ci (fresh clone; empty HOME; 4 threads),,,,,,,,"3 passed, 4 failed: floorplan check read the moved power sources, CI's floorplan steps rebuilt with the 1.0 RTL, hand-off GDS test expected the old message; fixed in 741316b"
ci_ba4e23a,ba4e23a,make ci (fresh clone; empty HOME; 4 threads),,,,,,,,"7 passed, 0 failed, 440 s"
release_1_1,b6c74de,make signoff + make handoff + signoff run --release (fresh clone; empty HOME),+0.263,0.000,+0.075,,0,1413804,64060,"SIGNOFF PASS 31 passed 3 N/A, record 18 of 18, CHECKS PASS, 35.7 min; handoff PASS 20 s; --release SIGNOFF PASS 22.1 min; ECO final DEF identical to the recording run's; see release_1_1.rst"
eco_refactor_83fe040,83fe040,make eco (patch to final stage again),+0.200,0.000,+0.075,,0,,,"shared ECO procedures and one Liberty parser: same patch, final DEF byte-identical to release 1.1 (sha256 ab6c970b...)"
ci_579781b,579781b,make ci (fresh clone; empty HOME; 4 threads),,,,,,,,"7 passed, 0 failed, 437 s"
base_2_0_rtl,5e657e4,routed (1.0 flow on the 2.0 RTL; development),,,,,1 router marker at the finish stage,1403000,,"baseline of the area recovery: 1.403 mm2 of cells, 53.6% utilization; size report read the routing stage's database; see 12_area_recovery.rst"
reset_planned_tree,6277219+,routed (development trial),,,,,,,,"planned reset trees in groups of eight: 22,700 um2 held and 22,000 um2 free against 19,600 um2 for the placer's own trees; dropped; see 12_area_recovery.rst"
spares_grid_76,5b7abde~,placed (development),,,,,,,,"first spare grid from the core's corner: 76 clusters, a cell 382 um from the nearest; grid centred, 86 clusters, reach 286 um"
flow_2_0_5b7abde,5b7abde,sign-off slack and electrical (development),+0.409,0.000,+0.091,,,1390000,,"2.0 flow with spares: 53.3% utilization; make margins +0.481 and +0.278 ns"
margins_fault,22a373e,make margins at a capacitance factor of 3.0 (fault case),-6.919,,,,,,,"the margin gate fails as it must on a bad factor"
release_2_0,c27d828,make signoff --record + make handoff + signoff run --release (fresh clone; empty HOME; 8 threads),+0.409,0.000,+0.091,,0,1389551,61721,"SIGNOFF PASS 29 passed 5 N/A; CHECKS OPEN (size_report: 53.3% utilization, listed); margins +0.481/+0.278; repair pass 1 -0.582 to +0.161 (x1.1); 41.5 min; handoff PASS 25 s; --release SIGNOFF PASS release true 30 passed 4 N/A record 17 of 17 30.8 min; see release_2_0.rst"
rebuild_1_1,b6c74de,make signoff + make margins (fresh clone; empty HOME; 4 threads),+0.263,0.000,+0.075,,0,1413804,64060,"release 1.1 rebuilt for the before-and-after table: final DEF of 1.0 equal to the released one, SIGNOFF PASS 31 passed, record 18 of 18, CHECKS PASS; margins +0.426/+0.139; 49.7 min"
ci_c27d828,c27d828,make ci (fresh clone; empty HOME; 4 threads),,,,,,,,"7 passed, 0 failed, 617 s, beside the release sign-off run"
ci_124e7b9,124e7b9,make ci (fresh clone; empty HOME; 4 threads),,,,,,,,"7 passed, 0 failed, 673 s"
refactor_07955b6,07955b6,size report + scan shift on the release layout; make ci-flow; make checks-test,,,,,,,,"shared code in three scripts: size and scan reports byte-identical to the release run of c27d828, spare-free netlist copy identical, EQUIVALENT, early sign-off PARTIAL 4 passed, fault tests 29 of 29"
eco_2_1_lag_at_join,5e86c03+,eco layout (own timing),-3.388,,+0.370,,0,1389551,61721,"first form of the fix: lag judged in the join cycle from the lag check's comparator; the 24-bit compare ahead of the R candidate's subtractor; dropped"
eco_2_1_live_and,5e86c03+,eco layout (own timing),-1.259,,+0.363,,0,1389551,61721,"new live term as a spare NAND and inverter after the old gate, 200 um out and back; replaced by the early-input form"
eco_2_1_spare_pins,5e86c03+,eco route,,,,,0,1389551,61721,"nearest spare by distance alone: the router moved 2 released nets over used spare pins; then 1 with an output-only test; the pin test over half a pin's height moved none"
release_2_1,f5f4306,make signoff --record + make handoff + signoff run --release (fresh clone; empty HOME; 8 threads),+0.189,0.000,+0.091,,0,1389551,61721,"metal-only ECO on 22 spares; SIGNOFF PASS 30 passed 4 N/A; frozen base_layers, cells added/removed/resized/moved 0, nets rerouted 62; CHECKS OPEN (size_report 53.3%, listed); margins +0.332/+0.154; handoff PASS 23 s; --release SIGNOFF PASS release true 31 passed 3 N/A record 17 of 17 27.3 min; see release_2_1.rst"
ci_f5f4306,f5f4306,make ci (fresh clone; empty HOME; 4 threads),,,,,,,,"7 passed, 0 failed, 623 s"
ci_6ee83ad,6ee83ad,make ci (fresh clone; empty HOME; 4 threads),,,,,,,,"7 passed, 0 failed, 543 s"
bench_2_0_lag_runs,33a5784,bench lag_join far_word lag_start on rtl/ (2.0),,,,,,,,"all three FAIL as intended (LIVE of a stale lane high; far hit stored and paired; R started early); all 14 runs pass on the patched RTL"
ci_12cddb9,12cddb9,make ci (fresh clone; empty HOME; 4 threads),,,,,,,,"6 passed, 1 failed: sign-off design refused 14 bench runs (at most 12) and a bench reaching inside the design (the STATUS watch), and mutants could not build the bench; led to lag_cases"
signoff_quick_da4024e,da4024e,make signoff-quick on the ECO layout,+0.189,,+0.091,,,1389551,61721,"frozen, slack, electrical PASS; cells added/removed/resized/moved 0, nets_rerouted 62; margins on its parasitics +0.332/+0.154"
signoff_trial_da4024e,da4024e,signoff run on the ECO layout (stopped before drc and lvs),,,,,,,,"design FAIL and bench-built checks ERROR on the old bench (as ci_12cddb9); every layout check that ran passed, frozen included; stopped to free the machine"
release_2_1_first,f5f4306,make signoff --record in the release clone (first attempt),,,,,,,,"SIGNOFF ERROR at start: output folder held DRC and LVS files of a sign-off stopped earlier in the same folder; folder emptied and rerun (release_2_1)"
bench_2_0_lag_cases,0425164,bench lag_cases on rtl/ (2.0) and on the patched RTL,,,,,,,,"FAIL on 2.0 in every phase (38 checks with +keep_going); pass on the patched RTL with the other 11 runs, Verilator 32.7 to 34.1 s for all 12"
ci_bd9f793,bd9f793,make ci (fresh clone; empty HOME; 4 threads),,,,,,,,"7 passed, 0 failed, 611 s, after the refactoring of d26a5a9"
bench_2_1_restart,cbcadd8,bench stop and resets with the restart phases on the RTL of release 2.1 (and 2.0),,,,,,,,"stop FAIL in both simulators at cycle 15310: single older than the progress of its plate (restart 490 cycles behind cut by a second stop); restarts 40 ahead 600 and 490 behind and the four rst_n starts pass; 8592 cycles added"
bench_2_2,c6de44f,bench all 12 runs on the RTL with both patches (four-state and Verilator),,,,,,,,"all pass; Verilator 29.7 s for all 12 on a loaded machine"
joined_bound_one_cycle,c6de44f+,bench lag_cases with the JOINED assertion's bound cut to one cycle (bad input),,,,,,,,"FAIL as intended: Verilator at 18409 ns (g_joined_check[3]); four-state 1509 reports; with the bound of two cycles every run passes"
eco_2_2_distance,f045d0a+,eco layout (own timing) with spares by distance,+0.150,0.000,+0.091,,0,,,"12 spares, 41 nets routed, no other wire moved, 0 router markers; EQUIVALENT; replaced by the choice by slack"
eco_2_2_slack,bcaa225,eco layout (own timing) with spares by slack,+0.152,0.000,+0.091,,0,,,"muxes of the prompt search in clusters 42 and 43 instead of 80 and 81; 41 nets, no other wire moved; EQUIVALENT; own timing 2.1 +0.153"
ci_bcaa225,bcaa225,make ci (fresh clone; empty HOME; 4 threads),,,,,,,,"7 passed, 0 failed, 596 s; bench 20 of 20, mutants with the same 4 survivors as release 2.1"
release_2_2,bcaa225,make signoff --record + make handoff + signoff run --release (fresh clone; empty HOME; 8 threads),+0.189,0.000,+0.091,,0,1389551,61721,"metal-only ECO on 12 spares on the 2.1 database; SIGNOFF PASS 30 passed 4 N/A; frozen base_layers against the 2.1 final DEF, cells added/removed/resized/moved 0, nets rerouted 41; CHECKS OPEN (size_report 53.3%, listed); margins +0.332/+0.154; handoff PASS 26 s; --release SIGNOFF PASS release true 31 passed 3 N/A record 17 of 17 27.3 min; see release_2_2.rst"
ci_b6cf92b,b6cf92b,make ci (fresh clone; empty HOME; 4 threads),,,,,,,,"7 passed, 0 failed, 592 s, after document commits on bcaa225"
base_3_0_reference,df03a5c,routed (own timing) of the 2.2 RTL with both patches through the 2.2 flow,,,,,0,,,"utilization 53.6%; reference for release 3.0 (run record Registers clocked on every cycle); other figures not kept"
route_repair_few_cells,6372654,routed (own timing) of the 2.2 RTL with setup repair on global routes kept to failing paths,,,,,0,,,"utilization 53.33% (53.6% before); other figures not kept"
gated_first_layout,3b4002d,routed (own timing) of the gated RTL with chains in placement order,,,,,0,,,"utilization 53.30%; 1156 hold buffers where chains cross between gate branches; other figures not kept"
stitch_by_gate_marker,d4ad3ab+,routed of the gated RTL with chains kept to one gate's registers,,,,,1,,,"one TopMetal1 spacing marker over the SRAM of store 6 left by the router; the route stage then got the marker reroute"
stitch_by_gate,74b57c2,make signoff --record (fresh clone; empty HOME; 8 threads) with chains kept to one gate's registers (10 um serpentine in a run),+0.256,0.000,+0.102,,0,1386704,59777,"SIGNOFF PASS 29 passed 5 N/A; power 42.18 mW; utilization 53.19% (open); 72 hold buffers; wire 5.10 m; chain steps 1.25 m after placement; margins +0.387/+0.222; release check stopped for the next layout"
stitch_nearest,4651272,layout and signoff --only slack electrical (8 threads) with the nearest-register path in a gate's run,+0.415,0.000,+0.096,,0,1374983,59414,"utilization 52.90%; chain steps 0.50 m; wire 4.41 m; clock tree 3456 cells (3764); 233 hold buffers; final DEF 7df296c6"
ci_be3a74e,be3a74e,make ci (fresh clone; empty HOME; 4 threads),,,,,,,,"7 passed, 0 failed, 735 s"
release_3_0,d0fbd49,make signoff --record + make handoff + signoff run --release (fresh clone; empty HOME; 8 threads),+0.415,0.000,+0.096,,0,1374983,59414,"new base layout; SIGNOFF PASS 29 passed 5 N/A; goals 3 of 3 (power 41.50 mW, aim 43.0); CHECKS OPEN (size_report 52.9%, listed; aim 53.0 met); margins +0.332/+0.122; make signoff 47.6 min; handoff PASS; --release SIGNOFF PASS release true 30 passed 4 N/A record 17 of 17 31.9 min; final DEF 7df296c6; see release_3_0.rst"
ci_d0fbd49,d0fbd49,make ci (fresh clone; empty HOME; 4 threads),,,,,,,,"7 passed, 0 failed, 741 s"
ci_2cda8d2,2cda8d2,make ci (fresh clone; empty HOME; 8 threads as in CI),,,,,,,,"7 passed, 0 failed, 555 s, after document commits on d0fbd49"
repair_split_multipass,74b57c2+,repair stage alone on the 3.0 routed database with the setup margin raised to 0.40 ns in a scratch copy (4 threads),+0.247,,,,,,,"check of the one-process-a-step repair: three passes (-0.289 to +0.022, +0.236, +0.247) and the judging step, no STA-3539; a malformed state file stops the step; one pass at the real margin gave a DEF equal to the single-process stage's"
scan_hops_2_2_vs_3_0,bcaa225 and 74b57c2,placement of the 2.2 and 3.0 flows (scan chain steps measured on 9_placed),,,,,,,,"sum of Manhattan steps between chained flops 0.318 m (2.2, placement order) against 1.258 m (3.0, 10 um serpentine inside a gate's run); led to the nearest-register order (0.50 m)"
liberty_revision_probe,74b57c2,timing of the final database on sign-off's slow and fast parasitics with the kit's cell Liberty (0.1.4) and the platform's (0.1.3),+0.094,,+0.083,,,,,"0.1.3 gave +0.256 and +0.110 as sign-off; worst with 0.1.4 a reader slot of the delayed search; led the own reports to read the platform's copy; release layout not timed with 0.1.4"
gate_enables_3_0,d0fbd49,clock gating checks of the 40 new gates on sign-off's slow parasitics (platform Liberty),+0.522,,,,,,,"worst the prompt search's reader 0 slot 0; other kinds at least +1.538; trees below each gate counted; see release_3_0.rst"
ci_30c3547,30c3547,make ci (fresh clone; empty HOME; 8 threads as in CI),,,,,,,,"7 passed, 0 failed, 527 s, after the flow tidy that keeps the final DEF"
area_breakdown_3_0,d0fbd49 layout (scripts of fdc93cf),make area-breakdown and make clock-tree-breakdown on the 3.0 final layout and sign-off's parasitics,,,,,,1374670,59414,"classes by unit; buffers 3,086 over the fanout need (22,200 um2 upper bound; resets 646); read multiplexers at one port an array; tree 3,069 cells against a least tree of 2,766; SRAM inputs 814 hold cells; see area_3_0.rst"
margin_correlation_3_0,d0fbd49 layout (script of fdc93cf),margin gate against sign-off on the 3.0 sign-off folder,+0.414,,+0.327,,,,,"before the fix +0.332 (ideal clocks); sign-off +0.415; +0.181 at 1.1 times the wire capacitance; see margin_correlation.rst"
trial_tree_slew_130,3a36cf9+,full layout of the 3.0 RTL (4 threads): tree builder slew aim 130 ps with its own leaves,+0.331,0.000,+0.096,,0,1371977,59973,"52.83%; tree 47,700 um2 but logic 3,000 um2 more; see area_recovery_3_1.rst"
trial_tree_leaves_2_4,3a36cf9+,full layout: leaves sg13g2_buf_2 and buf_4 only,+0.527,0.000,+0.098,,0,1377730,60911,"52.97%; the leaf list let the builder take 877 inverters above the leaves"
trial_tree_leaves_1_4_slew_120,3a36cf9+,full layout: leaves sg13g2_buf_1 to buf_4 with a slew aim of 120 ps (SRAM hung 0.5 ns ahead by estimate),+0.338,0.000,+0.100,,0,1366652,60213,"52.69%; kept for the tree; the SRAM target was not"
trial_sram_views_and_early_clock,3a36cf9+,full layout: SRAM views with the capacitance limit in pF and the SRAM clock timed 0.45 ns ahead of the latest register,+0.361,0.000,+0.100,,0,1362979,59669,"52.60%; SRAM read data buffers 288 to 28; core_clk skew 0.639 ns at slow (over 0.6), so the earlier SRAM clock was not kept"
trial_sram_hold_uncertainty,3a36cf9+,full layout: as above with the SRAM clock 0.35 ns early and sign-off's hold uncertainty at the SRAMs and a cluster diameter of 150 um,+0.318,0.000,+0.079,,0,1367265,60433,"52.71%; skew 0.472 ns; the diameter cost 1,000 um2 of tree"
trial_noise_cures_off,3a36cf9+,full layout at density 0.70 with the layout tool's noise cures off,+0.350,0.000,+0.075,,0,1359857,59597,"52.52% against 52.58% with them; placement 7,200 um2 smaller; a second pair grew; cures kept"
trial_density_0_60,3a36cf9+,full layout: kept tree and SRAM views at density 0.60,+0.415,0.000,+0.080,,0,1368500,60350,"52.74%; wire 4.41 m; skew 0.440 ns"
trial_density_0_70,3a36cf9+,full layout at density 0.70,+0.470,0.000,+0.080,,0,1361956,59776,"52.58%; wire 3.98 m"
trial_density_0_75,3a36cf9+,full layout at density 0.75,+0.341,0.000,+0.079,,0,1366742,59827,"52.70%; wire 3.84 m"
trial_density_0_80,3a36cf9+,full layout at density 0.80,+0.312,0.000,+0.093,,0,1359196,59386,"52.51%; wire 3.71 m; 9 congested cells in the first global route against 26 at 0.60"
trial_one_repair_0_70,3a36cf9+,full layout at density 0.70 without repair_design at placement,+0.363,0.000,+0.073,,0,1358753,59377,"52.50%"
trial_one_repair_0_80,3a36cf9+,full layout at density 0.80 without repair_design at placement,+0.366,0.000,+0.080,,0,1355153,58963,"52.41%; final DEF 8299a56b, equal at 4 and 8 threads with commit 36719e5; sign-off slack/clocks/electrical alone +0.367/+0.076; power 39.96 mW; margins +0.366/+0.159"
liberty_probe_3_1,36719e5 layout 8299a56b (script of fdc93cf),make liberty-probe with the kit's cell Liberty 0.1.4 on sign-off's parasitics,+0.088,,+0.062,,,,,"0.1.3 (sign-off) +0.367 and +0.076; worst 0.1.4 setup the delayed search's reader 1 fetch_ptr[4] into its slot values; shift +0.722/+0.062"
loop_slack_3_1,36719e5 layout 8299a56b and d0fbd49 layout,make loop-slack on sign-off's parasitics,+0.548,,+0.162,,,,,"worst merge loop plate 1 at slow (+0.531 on 3.0); stores into engine +0.772; engine loop +0.874; fast hold at least +0.162 (3.0 +0.134)"
release_3_1,f21d190,make signoff --record + make handoff + signoff run --release (fresh clone; empty HOME; 8 threads),+0.367,0.000,+0.076,,0,1355154,58963,"3.0 RTL laid out again; SIGNOFF PASS 29 passed 5 N/A; CHECKS PASS (size report 52.41%); margins +0.366/+0.159; power 39.96 mW; 34.8 min; handoff PASS 20 s; --release SIGNOFF PASS release true 30 passed 4 N/A record 17 of 17 19.8 min; final DEF 8299a56b; see release_3_1.rst"
ci_f4132dc,f4132dc,make ci through .ci/run (fresh clone; empty HOME; 8 threads as in CI),,,,,,,,"7 passed, 0 failed, 430 s, on the release 3.1 documents"
tidy_98b5c21,98b5c21,make finish from a fresh clone (8 threads) after the tidy of the tool option reading,+0.366,0.000,+0.080,,0,1355153,58963,"final DEF sha256 8299a56b, equal to the release 3.1 DEF"
ci_a626bac,a626bac,make ci through .ci/run (fresh clone; empty HOME; 8 threads as in CI),,,,,,,,"7 passed, 0 failed, 467 s, after the flow tidy"
views_diff,d606558,make views-diff (platform against kit Liberty at three corners; 3.1 netlist),,,,,,,,"84 cells in both; input capacitance a range on 199 of 200 pin groups (0.20 to 1.74 times); delays at most 4.2 ps, transitions 14.7 ps; pads add sg13g2_IOPadAnalog (unused); SRAM max_capacitance only; see views_kit.rst"
kit_views_3_1,f21d190 layout 8299a56b (configuration of 8607598),signoff --only timing power on the kit's views,+0.090,0.000,+0.061,,,1355154,58963,"platform views +0.367/+0.076; worst the delayed search reader 1 fetch_ptr[4] into slot values; power 40.223 mW (39.963)"
scratch_repair_3_1,f21d190 layout (flow of d28001c),routed repair and final stage on the 3.1 database with the kit's views (4 threads),-0.049,,+0.080,,,,59054,"about 1,300 um2 added; pass 1 -0.271 to -0.049 (own at 1.1 times wire), pass 2 to -0.628; 91 cells added; 52.44%; power 40.228 mW; sign-off slack FAIL"
kit_layout_1,8607598+,full layout of the 3.0 RTL by the 3.1 flow on the kit's views,+0.363,0.000,+0.081,,0,,59220,"52.60% (1.361 mm2 of cells); power 40.797 mW; clocks FAIL (shift port skew 1.365 ns, rx3 test clock on a late leaf)"
kit_layout_sram_far,d28001c+,full layout: test clock feeds within 1500 um; SRAM clocks 0.48 ns ahead of the latest register by estimate,+0.332,0.000,+0.080,,0,,,"52.60%; 40.992 mW; SRAM delay cells 635 as before (the layout tool's hold padding)"
kit_layout_cures_off,d28001c+,full layout: as above with the layout tool's noise cures off (8 and 4 threads alike),+0.422,0.000,+0.080,,0,,,"52.40%; 40.467 mW; own clock report core_clk skew 0.831 ns at slow FAIL (far SRAM feed 0.3 ns faster routed)"
kit_layout_no_tree_hold,d28001c+,full layout (4 threads): cures off and no hold repair at the tree stage,,,,,0,,,"52.39%; own setup +0.340; SRAM delay cells 409 against 431; not kept"
kit_layout_cures_off_3_1_sram,d28001c+,full layout: cures off with the 3.1 SRAM clocks,+0.388,0.000,+0.099,,0,,,"52.49%; 40.411 mW; SRAM delay cells 671"
kit_layout_timed_far,d28001c+,full layout: cures off; SRAM lead with timed feeds within 1500 um,+0.431,0.000,+0.098,,0,,,"52.47%; 40.54 mW; core_clk skew 0.741 ns FAIL"
kit_layout_free_delay,d28001c+,full layout: cures off; 3.1 SRAM clocks; routed repair takes out SRAM-input delay cells with hold to spare,,,,,0,,,"52.49%; own +0.351/+0.096; 13 cells out; not kept"
kit_layout_timed_near,192cdd5,full layout: cures off; SRAM lead with timed feeds within 400 um,+0.376,0.000,+0.078,,0,,,"52.43%; 40.421 mW; core_clk skew 0.544 ns at slow; SRAM delay cells 551; final DEF 7f74b9df"
release_attempt_9de61ec,9de61ec,make signoff --record (fresh clone; empty HOME; 8 threads),+0.376,0.000,+0.078,,0,,,"SIGNOFF FAIL: crossings 13 of 15, the scan chain ran rx2's reset synchronizer stage2 then stage1 then a lockup latch; all other checks passed; 52.43%; margins +0.170; 45.6 min; an earlier start of the same clone stalled in synthesis under TERM=dumb and was stopped"
kit_layout_sync_order,eac0e7e,full layout with the synchronizer order fixed in scan stitching,+0.360,0.000,+0.081,,0,,,"signoff crossings slack electrical clocks power PASS; 52.43%; 40.383 mW; core_clk skew 0.542 ns at slow; final DEF 69be818f"
release_3_2,eac0e7e,make signoff --record + make handoff + signoff run --release (fresh clone; empty HOME; 8 threads),+0.360,0.000,+0.081,,0,1356014,59342,"kit's timing views; SIGNOFF PASS 29 passed 5 N/A; CHECKS PASS (size report 52.43%); margins +0.140; power 40.383 mW; 39.9 min; handoff PASS 30 s; --release SIGNOFF PASS release true 30 passed 4 N/A record 17 of 17 36.0 min; liberty-probe on the platform's views +0.565/+0.095; loop-slack merge +0.810 engine +0.727 fast hold >= +0.125; final DEF 69be818f"
ci_e2558e8,e2558e8,make ci through .ci/run (fresh clone; empty HOME; 8 threads as in CI),,,,,,,,"10 passed, 0 failed, 758 s, beside the release check of eac0e7e"
script_tests_3_2,192cdd5+,make checks-test and make handoff-tests in the working copy (2 threads),,,,,,,,"31 passed and 11 passed, after the hand-off and data sheet moved to the view table"
repeat_without_free_step,192cdd5,make finish after taking the unused SRAM delay-cell removal out of the routed repair (8 threads),,,,,,,,"final DEF 7f74b9df again, equal to the layout with the step (which removed 0 cells)"
picture_3_2,d228449,make routed-picture on the release DEF 69be818f,,,,,,,,"doc/images/routed.png redrawn; the earlier 3.2 picture was drawn from 7f74b9df, before the scan order fix"
tidy_3_2,f7f99e1+,make finish from the clock tree stage (8 threads) after the tidy of the tree stage comment and the views differences script,+0.360,,+0.081,,0,,,"final DEF 69be818f, equal to the release DEF; views-diff output unchanged; its fault test 24 passed"
ci_6e3b906,6e3b906,make ci through .ci/run (fresh clone; empty HOME; 8 threads as in CI),,,,,,,,"10 passed, 0 failed, 690 s, after the tidy"
rebuild_3_2_new_machine,77cc197,make finish on a new machine (8 threads),+0.334,0.000,+0.081,,0,,,"final DEF 69be818f, equal to the release 3.2 DEF; the flow's own slack"
spi_edge_3_2,fd79aff,sta on the 3.2 layout and the flow's slow and fast parasitics with the SPI inputs against the falling edge,,,,,,,,"spi_mosi setup slack 35.09 to 10.09 ns at slow; spi_cs_n recovery 10.57 ns, removal 0.91 ns slow and 0.23 ns fast; the spi_cs_n crossing bound keeps 2.98 ns"
trial_time_base_1,fd79aff+,make finish (8 threads) of the first time base RTL (pipelined raise of T),+0.337,0.000,+0.070,,0,,61053,"routed utilization 52.7% (standard cells 1.368 mm2), over the window; synthesis 46,750 cells"
synth_3_2_spi,77cc197+,synthesis of the 3.2 RTL with the SPI inputs against the falling edge (4 threads),,,,,,,,"46,046 cells and area 2,908,583 against 45,538 and 2,905,777 with the old SPI constraints"
trial_time_base_2,dd09f09,make finish (8 threads) of the committed time base RTL (T raised from the taken word of the lowest lane),+0.344,0.000,+0.071,,0,1362831,60333,"routed utilization 52.60%, over the window by 0.10 point; ingress and release unit 277 um2 smaller than on the 3.2 RTL; the rest is layout variation"
layout_3_2_spi,77cc197+,make finish (8 threads) of the 3.2 RTL with the SPI inputs against the falling edge,+0.359,0.000,+0.069,,0,1359030,59991,"routed utilization 52.50%, 0.004 point over the window (size report fail); the SPI constraint alone moves the 3.2 layout from 52.43%"
layout_time_base_old_spi,dd09f09 rtl+77cc197,make finish (8 threads) of the time base RTL with the SPI constraints of 3.2,+0.306,0.000,+0.084,,0,1359823,60434,"routed utilization 52.52% (size report fail); area breakdown stopped on two antenna diodes without a unit, mended in e91aca0"
synth_area_only,dd09f09,synthesis with a scratch constraint file whose source lines did not resolve (no path timed),,,,,,,,"45,699 cells and area 2,903,471 against 45,709 and 2,904,228 timed: the timed build is close to the area-only one"
signoff_function_dd09f09,dd09f09+cases,make signoff-function (8 threads),,,,,,,,"bench 20 of 20, coverage 3 of 3, mutants 83.3% (25 of 30) FAIL: survivor 1 (the hit-stage check against R) and survivor 18 (bit 7 of the raised time base) new"
signoff_trial_2,18449c3,make signoff (8 threads) in the working copy on the trial_time_base_2 layout,,,,,,,,"stopped after 24 checks had passed (slack, crossings, electrical, clocks, power, ir, gatesim and the rest); mutants failed at 83.3% on the cases before the stop run's new phase; drc and lvs not finished"
trial_time_base_3,a2b92d6,make finish (8 threads) with the watermark's offset sum in the placing stage,+0.422,0.000,+0.079,,0,1352973,59587,"routed utilization 52.35%, placed 50.71%; synthesis 45,529 cells, 14,512 registers"
signoff_function_a2b92d6,a2b92d6,make signoff-function (8 threads),,,,,,,,"bench 20 of 20 (29 s), coverage 3 of 3, mutants 86.7% (26 of 30) and control 95% (19 of 20); survivors 9, 18, 19, 20 and control 99"
bench_new_phases_on_3_2,45d836c cases on 77cc197 rtl,make bench and make bench-verilator with the new cases on the RTL of release 3.2,,,,,,,,"fail in both simulators at the same cycles: stale (STATUS at cycle 10831), lag_cases (STATUS at 14074 and 15523), pairing (assertion single older than the progress of its plate at 73204 ns, 6 of 12 trials), wrap (missing prompt event at cycle 3265; STATUS at 5562)"
bench_time_base,c780f1d,make bench and make bench-verilator on the time base RTL,,,,,,,,"all twelve runs pass in both simulators; 213,688 cycles, 36.1 s in Verilator"
bench_stop_restart_mutant,e25c2d2,the stop run with mutant 1 applied by hand to a scratch copy of the RTL,,,,,,,,"BENCH FAIL at cycle 11442 (prompt event missing) in both simulators; the correct RTL passes"
release_attempt_35b309c,35b309c,make signoff SIGNOFF_FLAGS=--record from a fresh clone (empty HOME; 8 threads),+0.433,,+0.078,,1,1352973,59587,"SIGNOFF FAIL on drc alone (M1Fil.h: Metal1 24.857% in the 800 um window from (1600, 400) um, 917 um2 short of 25%); CHECKS FAIL on the clock report (core_clk skew 0.655 ns at slow from store 7's SRAM clock pin, over 0.6 ns); lock not applicable in a clone away from the locked limits; final DEF fb48218b, equal to trial_time_base_3"
trial_sram_hang_early_bound,e714ff4,make finish (8 threads) with the SRAM clock hang bounded to 0.02 ns ahead of its aim,+0.307,0.000,+0.076,,,,,"routed utilization 52.40%; core_clk skew 0.580 ns at slow on the flow's parasitics (0.645 ns before on the same measure); the own Metal1 fill placed 1,310,526 squares in 275 s of own fill"
trial_sram_lead_0_40,e714ff4+,make finish (8 threads) with the SRAM aim at 0.40 ns instead of 0.45 ns,+0.312,0.000,+0.078,,,,,"not kept: utilization 52.62% (fail), skew 0.585 ns; store 4's feed, 300 um long and buffered, read 0.17 ns earlier routed than timed at the tree stage"
trial_sram_reach_200,e714ff4+,make finish (8 threads) with the SRAM feeds within 200 um instead of 400 um,+0.284,0.000,+0.078,,,,,"not kept: skew 0.451 ns and utilization 52.43%, but setup +0.284 ns at slow in the flow's timing, under the +0.3 ns held since release 3.1, as the SRAMs were hung up to 0.48 ns after their aim"
release_7d1c817,7d1c817,make signoff SIGNOFF_FLAGS=--record from a fresh clone beside the locked limits (empty HOME; 8 threads),+0.341,0.000,+0.074,,0,1354885,59912,"SIGNOFF PASS (29 passed, 5 not applicable), CHECKS PASS, utilization 52.40%, core_clk skew 0.583 ns, margins +0.318 and +0.178 ns, 2568 s; final DEF 2a76163a"
handoff_7d1c817,7d1c817,make handoff on the release clone,,,,,,,,"handoff: PASS"
probe_loops_7d1c817,7d1c817,make liberty-probe and make loop-slack on the release clone,,,,,,,,"platform's views +0.403 ns setup slow, +0.087 ns hold fast; merge loops +0.792 and +0.653 ns, engine loops +0.646 and +0.698 ns, hold at least +0.171 ns at fast"
release_check_7d1c817,7d1c817,signoff run --release on the release clone (8 threads),+0.341,,+0.074,,0,,,"SIGNOFF PASS, release true, 30 passed, record 17 of 17, 1703 s"
picture_3_3,7d1c817,make routed-picture on the release DEF 2a76163a,,,,,,,,"doc/images/routed.png redrawn"
ci_e7c6b0f,e7c6b0f,make ci through .ci/run (fresh clone; empty HOME; 8 threads as in CI),,,,,,,,"10 passed, 0 failed, 557 s"
layout_34_follow_register,7604d49,make finish (8 threads) of the first 3.4 RTL (R following T less LAG_LIMIT and the window through a register),+0.288,0.000,+0.083,,0,,61347,"routed utilization 52.7% (size report fail); synthesis 46,940 cells and 14,537 registers against 45,529 and 14,512 in release 3.3"
layout_34_constant_follow,7604d49+,make finish (8 threads) with R following T less a constant 320 cycles and no register,+0.482,0.000,+0.076,,0,1361798,60429,"routed utilization 52.57% (size report fail); synthesis 46,096 cells"
layout_34_period_step,82fb2fe,make finish (8 threads) with a recent lane's word moved one period on from its window place,+0.433,0.000,+0.078,,0,1363979,60683,"not kept: routed utilization 52.63%, synthesis 45,881 cells; a lane's next word could be placed a period early after two lanes stepped ahead of T in one cycle"
layout_34_early_selects,82fb2fe+,make finish (8 threads) of the period-step form with the join sign and the watermark's upper byte chosen after two ready sums,+0.319,0.000,+0.075,,0,1361054,60646,"not kept: routed utilization 52.55%, synthesis 45,965 cells"
layout_34_candidate_follow,82fb2fe+,make finish (8 threads) of the period-step form with T offered through the first pair's candidate,+0.309,0.000,+0.071,,0,1361448,60994,"not kept: routed utilization 52.56%"
layout_34_chosen,5887858,make finish (8 threads) of the committed 3.4 RTL (the constant-follow form again),+0.482,0.000,+0.076,,0,1361798,60429,"routed utilization 52.57%, equal to layout_34_constant_follow; core_clk skew 0.522 ns slow, 0.191 ns fast; lane report pass"
signoff_function_34,5ac5683,make signoff-function (8 threads) in the working copy,,,,,,,,"mutants 24 of 30 (fail, at least 26) and 17 of 20; survivors 11 and 14 new, caught at d5abaea by an OCCUPANCY read in errors and a PROMPT read in registers"
signoff_function_34b,d5abaea,make signoff-function (6 threads) in the working copy,,,,,,,,"mutants 26 of 30 and 17 of 20; bench 28 s; twelve runs 215,377 core cycles"
signoff_wc_34,d5abaea+,make signoff (8 threads) in the working copy on layout_34_chosen,+0.522,0.000,+0.074,,0,1361798,60429,"29 passed; record failed on the changed setup and excepted endpoints (no --record); drc and lvs pass; CHECKS OPEN: size_report"
release_d5abaea,d5abaea,make signoff SIGNOFF_FLAGS=--record from a fresh clone beside the locked limits (empty HOME; 8 threads),+0.522,0.000,+0.074,,0,1361798,60429,"SIGNOFF PASS (29 passed, 5 not applicable), CHECKS OPEN: size_report at 52.57%, margin gate +0.178 ns, func setup +0.537 ns, 40.03 mW, core_clk skew 0.523 ns, 43 min 34 s"
handoff_d5abaea,d5abaea,make handoff on the release clone,,,,,,,,"handoff: PASS"
probe_loops_d5abaea,d5abaea,make liberty-probe and make loop-slack on the release clone,,,,,,,,"platform's views +0.674 ns setup slow, +0.087 ns hold fast; merge loops +0.581 and +0.821 ns, engine loops +1.016 and +0.822 ns, hold at least +0.135 ns at fast"
picture_3_4,d5abaea,make routed-picture on the release DEF fe9deb9e,,,,,,,,"doc/images/routed.png redrawn"
release_check_d5abaea,d5abaea,signoff run --release on the release clone (8 threads),+0.522,,+0.074,,0,,,"SIGNOFF PASS, release true, 30 passed, record 17 of 17, 1730 s; bench item 40 s"
ci_1f343c9,1f343c9,make ci through .ci/run (fresh clone; empty HOME; 8 threads as in CI),,,,,,,,"10 passed, 0 failed, 575 s"
bench_34_first,7604d49,make bench-verilator (4 threads) of the 3.3 bench on the first 3.4 RTL,,,,,,,,"10 of 12 runs pass; errors fails at cycle 1778 and old_word at 2826 on words older than L, now outside the lanes' order"
synth_34_period_step,82fb2fe,make synth (8 threads) of the period-step placement with R following T through a compare,,,,,,,2902725,"45,881 cells; measured beside 46,096 for the constant-follow form to choose the RTL form"
synth_34_exact_wide_compare,82fb2fe+,make synth (8 threads) of an exact placement after L through a 24-bit compare,,,,,,,2909581,"46,770 cells; not kept, the largest of the forms"
synth_34_no_follow,82fb2fe+,make synth (4 threads) with R's following of T tied off (measure only),,,,,,,2903343,"45,877 cells; R's following costs about 2,200 um2 of synthesized area"
synth_34_candidate_follow,82fb2fe+,make synth (8 threads) with T offered through the first pair's candidate,,,,,,,2903148,"45,859 cells; the same as the compare form within the synthesis's own spread"
module_area_34,82fb2fe+,Yosys with the kit's typical cell Liberty on the lane ingress and release unit alone,,,,,,,,"ingress +216 um2 a lane for the period step and +555 for the early selects against release 3.3; release unit +1,412 um2 with a follow compare and +1,031 through the candidate"
bench_34_lagging,5ac5683,make bench-verilator and make bench (both simulators) on the 3.3 RTL and on 5887858,,,,,,,,"each new phase fails on 3.3 at the same cycle in both simulators; all twelve runs pass on 3.4, 215,568 core cycles"
synth_35_lag_after_select,1d17aef,make synth (8 threads) of the first 3.5 RTL (time base lag floor compared after the lag subtraction and the pair select),,,,,,,2912207,"47,026 cells against 46,096 for release 3.4; the new compare ended at 7.0 ns by the synthesis estimate and its cone was sized for speed"
layout_35_lag_after_select,1d17aef,make finish (8 threads) of the first 3.5 RTL,+0.333,0.000,+0.072,,0,,61513,"not kept: routed utilization 52.7% (size report fail)"
synth_35_pair_compare,a6e018f,make synth (4 threads) with each pair's latest watermark compared with the time base floor plus the lag limit beside the pair order,,,,,,,2906841,"46,253 cells; the compares end at 4.7 ns by the synthesis estimate"
layout_35_pair_compare,a6e018f,make finish (8 threads) of the committed 3.5 RTL,+0.315,0.000,+0.086,,0,1361061,60940,"routed utilization 52.56% (size report fail); worst path the lane 3 ingress placement into its watermark, as in release 3.4"
bench_35_lagging,35a36c8,make bench-verilator and make bench (both simulators) of the sixth lagging phase on the RTL of release 3.4 and of 1d17aef,,,,,,,,"fails on 3.4 at cycle 11270 in both (STATUS with lane 1 joined and live) and then on the progress assertion; passes on 1d17aef; lag_cases fails on 1d17aef on the new assertion on R's step (R starts at lane 3 and moves 899 cycles)"
layout_35_start_wait,02da518,make finish (8 threads) of the RTL with R's start after two cycles without a hold,+0.333,0.000,+0.080,,0,1363692,61098,"routed utilization 52.62% (size report fail); synthesis 47,069 cells, another draw of the synthesis than a6e018f's 46,253 for two more registers"
bench_35_all,9ce76da,make bench-verilator (4 threads) and make bench on 02da518 with the merged cases,,,,,,,,"all twelve runs pass in both simulators, 218,102 core cycles; 45.4 s in Verilator beside a layout at 8 threads"
signoff_function_35,9ce76da,make signoff-function (6 threads),,,,,,,,"bench, coverage (100% lines, 99.56% branches) and mutants pass: 26 of 30 and 17 of 20, the survivors of release 3.4"
synth_35_tries,9ce76da+,make synth (4 threads) with synthesis keeping the best of four further draws by its own estimate (scratch clone),,,,,,,2904993,"46,113 cells; the default draw rated 2.8% worse by the synthesis's estimate; equivalence of the placed netlist proved"
layout_35_tries,9ce76da+,make finish (8 threads) of synth_35_tries (scratch clone),+0.354,0.000,+0.075,,0,1364494,61157,"not kept: routed utilization 52.64%; the smaller synthesized logic came back as larger repaired logic and hold cells"
signoff_35_first,a6933a7,make signoff SIGNOFF_FLAGS=--record (8 threads) from a clean clone of a6933a7,+0.365,0.000,,,0,1363692,61098,"SIGNOFF PASS (29 passed, 5 not applicable) but CHECKS FAIL: the clock report read core_clk skew 0.612 ns at slow from store 5's SRAM clock to a store 1 register (stores 5 and 6 routed 0.13 ns earlier than timed at the tree stage); final DEF 6172c3d5, equal to the working copy; margin gate +0.116 ns; 47 min"
layout_35_sram_aim,a6933a7+,make finish (8 threads) with the SRAM clock pins aimed 0.40 ns ahead of the latest core_clk register in place of 0.45 ns,+0.292,0.000,+0.074,,0,,,"core_clk skew 0.483 ns at slow on the flow's parasitics (0.615 ns before, 0.612 ns by sign-off's); routed utilization 52.64%; worst setup the reset recovery of the tx_clk forwarding register"
release_35,423e0f2,make signoff SIGNOFF_FLAGS=--record then make handoff and signoff run --release (8 threads) from a clean clone of 423e0f2,+0.353,0.000,+0.074,,0,1364411,61050,"SIGNOFF PASS 29 passed, CHECKS OPEN size_report (52.64%), margin gate +0.148 ns, 46 min 22 s; handoff PASS; --release SIGNOFF PASS release true, 30 passed, record 17 of 17, 30 min 57 s; final DEF 46057455, equal to the working copy; core_clk skew 0.479 ns slow"
ci_35,5e0cc4d,.ci/run (make ci) on a fresh clone with an empty HOME (8 threads),,,,,,,,"10 passed, 0 failed, 652 s with the package step"
synth_34_repeat,a365806,make synth (4 threads) of the release 3.4 RTL again in a scratch folder,,,,,,,2905552,"46,096 cells, equal to the release 3.4 synthesis: the synthesis repeats exactly, and the 3.5 differences come from its draw on the changed text"
signoff_wc_35_trial,a6e018f+,make signoff (8 threads) in the working copy on layout_35_pair_compare with the bench cases of release 3.4,,,,,,,,"stopped by hand during drc once the new RTL was changed; bench 18 of 20 (pairing and lag_cases on the new assertion on R's step), coverage error on pairing; every layout check that had ended passed, slack among them"
analyses_35,423e0f2,make liberty-probe and make loop-slack on the release clone (sign-off's parasitics),+0.346,,+0.087,,,,,"platform's views +0.346/+0.087 ns; merge loops +0.839/+0.683 ns, engine loops +0.784/+0.658 ns at slow, hold at least +0.153 ns at fast"
bench_36_rtl,b391cab,make bench-verilator (4 threads) of the repaired RTL with the release 3.5 cases,,,,,,,,"11 of 12 runs pass; lagging fails at cycle 11270 on its STATUS read (lane 1 joined and live), which the release 3.5 model's bound against the time base expected out"
layout_36_wide_times,b391cab,make finish (8 threads) of the repaired RTL,+0.330,0.000,+0.086,,0,1411396,63463,"routed utilization 53.8% (size report fail); synthesis 48,176 cells, 15,025 registers (release 3.5: 47,069 and 14,515)"
layout_36_text,b093c88,make finish (8 threads) of the RTL with the reflowed comment,+0.330,0.000,+0.086,,0,1411396,63463,"the same synthesis and layout as layout_36_wide_times: 53.8%, 63,463 placed cells"
signoff_quick_36,b093c88,make signoff-quick (8 threads) on layout_36_text,+0.332,,+0.085,,,,,"slack 39 of 39 and electrical 19 of 19 passed; GDS merge and the two checks took 10 min"
function_36,05cf8cb,make signoff-function (8 threads) with the cases of the new phases,,,,,,,,"lock, design, bench 20 of 20, coverage 100% and 99.558%, mutants 26 of 30 and 16 of 20; survivors 9 18 19 20 and 96 98 100 106, of which 106 (the delayed search's progress compare inverted) is new"
function_36_trials,aa540aa,make signoff-function (4 threads) with the six delayed trials of pairing,,,,,,,,"mutants 26 of 30 and 16 of 20; survivor 106 stays, since the sign-off command draws it in plate 0's compare and the trials catch it in plate 1's only"
function_36_open_trials,5162447,make signoff-function (4 threads) with the two delayed open trials of pairing,,,,,,,,"mutants 26 of 30 and 17 of 20; 106 caught by pairing at cycle 9,748; survivors 9 18 19 20 and 96 98 100 as in release 3.5"
trial_release_36,cfc1a94,make signoff (8 threads) from a clean clone without --record,+0.332,0.000,+0.085,,0,1411396,63463,"29 passed, record failed (12 of 17, since this run did not renew the record), 4 N/A; CHECKS OPEN size_report (53.81%), margin gate +0.146 ns, 46 min 54 s; final DEF 2e7fcc14 equal to the working copy; liberty-probe +0.533/+0.100 ns; loop-slack merge +0.511/+0.577 ns, engine +0.742/+0.763 ns, hold at least +0.133 ns"
release_36,a0670c6,make signoff SIGNOFF_FLAGS=--record then make handoff and signoff run --release (8 threads) from a clean clone of a0670c6,+0.332,0.000,+0.085,,0,1411396,63463,"SIGNOFF PASS 29 passed, CHECKS OPEN size_report (53.81%), margin gate +0.146 ns, 52 min 1 s; handoff PASS; liberty-probe +0.533/+0.100 ns; loop-slack merge +0.511/+0.577 ns, engine +0.742/+0.763 ns, hold at least +0.133 ns; --release SIGNOFF PASS release true, 30 passed, record 17 of 17, 36 min 16 s; final DEF 2e7fcc14, equal to the working copy; core_clk skew 0.498 ns slow"
ci_36_first,b25181a,.ci/run (make ci) on a fresh clone with an empty HOME (8 threads),,,,,,,,"7 passed, 3 failed, 405 s: the floorplan check read the placed utilization at 52.01% against 50.7% +- 0.5, which failed it, its fault test and the flow through placement"
ci_36,d151b53,.ci/run (make ci) on a fresh clone with an empty HOME (8 threads),,,,,,,,"10 passed, 0 failed, 590 s with the package step; the floorplan check reports the placed utilization open under its pending row"
bench_36_new_phases_on_35,423e0f2 rtl,new phases of lagging (7 and 8) and resets (fifth start) on the release 3.5 RTL in Verilator and the four-state simulator (4 threads),,,,,,,,"fail in both: lagging phase 8 STATUS 0x24000 at cycle 11,593, phase 7 STATUS 0x24022 at cycle 11,823, resets R step assertion at cycle 26,056; with +keep_going LATE and missing events as in run record Release 3.6, and in resets two extra prompt events (26,478 and 26,506) and PROMPT 14 for 12"
bench_36_new_phases,b093c88,all twelve runs with the new phases in both simulators (4 threads),,,,,,,,"pass in both; 232,776 cycles, 21.3 s in Verilator"
mutant_106_scratch,5162447,pairing on scratch RTL copies with the delayed search's progress compare inverted (4 threads),,,,,,,,"plate 1 compare: fails at cycle 2,644 with the six head trials; plate 0 compare (sign-off's mutant 106): passes with those, fails at cycle 9,748 with the two open trials, in both simulators and in sign-off's replay"
bench_36_final,746e60b,all twelve runs in Verilator (4 threads) after the last delayed trials,,,,,,,,"pass; 233,256 cycles, about 24 s"
ci_36_tidy,2bf6986,.ci/run (make ci) on a fresh clone with an empty HOME (8 threads) after the floorplan check tidy,,,,,,,,"10 passed, 0 failed, 633 s with the package step"

run,record,stage_reached,lanes,box_um,wns_ns,tns_ns,hold_ns,overflow,drc,area_mm2,instances
macro_only_floorplan,floorplan.rst,power grid,,2800x1750,,,,,,1.445,5624
full_rtl_planned_box,place_first.rst,global placement (GPL-0301 at 117%),2,2800x1750,,,,,,,132849
full_rtl_placed,place_first.rst,placement and repair,2,3720x2330,-2.899,-1428.4,-0.752,,,3.626,149348
full_rtl_groute,place_first.rst,global route (with congestion),2,3720x2330,-8.210,-2732.6,,14861,,3.626,149348
lanes1_placed,place_lanes1.rst,global placement and repair_design,1,3340x2090,-0.946,-249.3,,,,3.124,89500
lanes1_repaired,place_lanes1.rst,placement and timing repair,1,3340x2090,-0.033,-0.033,,,,3.125,106520
lanes1_groute,place_lanes1.rst,global route (overflow left),1,3340x2090,-12.197,-813.5,,20010,,3.125,106520
closed_channels_groute10,floorplan_corridors.rst,global route (10 iterations),1,3340x2090,-3.500,-335.9,,13253,,,106500
corridors_placed,floorplan_corridors.rst,placement and timing repair,1,3340x2090,-0.572,-2.374,,,,3.166,107465
corridors_groute10,floorplan_corridors.rst,global route (10 iterations),1,3340x2090,-2.214,-241.2,,161,,3.166,107465
cts_first,cts_first.rst,clock tree and repair,1,3340x2090,-0.379,-18.836,0.048,,,,110669
v2_placed,rtl_timing_v2.rst,placement and timing repair,1,3340x2090,0.050,0.000,,,,3.140,103736
v2_cts,rtl_timing_v2.rst,clock tree and repair,1,3340x2090,-0.091,-0.101,0.050,,,,106892
groute_first,groute_first.rst,global route after the tree (overflow left),1,3340x2090,-10.373,-53911.3,-1.205,420,,,
channels100_groute10,floorplan_corridors.rst,global route of global placement (10 iterations),1,3340x2090,,,,395,,,
channels140_groute10,floorplan_corridors.rst,global route of global placement (10 iterations),1,3340x2090,,,,14,,,
channels140_placed,floorplan_corridors.rst,placement and timing repair,1,3340x2090,-0.057,-0.057,,,,,105554
v2_groute,groute_first.rst,global route after the tree (overflow left),1,3340x2090,-7.890,-89782.7,-1.505,1205,,,
channels140_cts,floorplan_corridors.rst,clock tree and repair,1,3340x2090,0.036,0.000,0.047,,,,108545
channels140_groute,groute_first.rst,global route after the tree and setup repair,1,3340x2090,-1.333,-2164.6,-1.218,0,,,
old_rtl_droute,groute_first.rst,detailed route (not ended),1,3340x2090,,,,420,190,,
probe_clock_m2,groute_channels.rst,global route after the tree before repair,1,3340x2090,-5.856,,-1.509,0,,,
probe_clock_m45,groute_channels.rst,global route after the tree before repair (clock on Metal4-Metal5),1,3340x2090,-2.598,,-0.930,0,,,
blocked_place,groute_channels.rst,placement and repair,1,3340x2090,-0.616,-8.986,,,,,104845
blocked_cts,groute_channels.rst,clock tree and repair,1,3340x2090,-0.702,-33.643,0.050,,,,106783
blocked_grepair,groute_channels.rst,design and hold repair on the guides and global route again,1,3340x2090,-0.702,-36.250,0.050,6,,,109023
blocked_droute,groute_channels.rst,detailed route,1,3340x2090,,,,6,0,,
rebuild_cts,route_rebuild.rst,clock tree and repair,1,3340x2090,-0.763,-35.478,0.050,,,,106762
rebuild_grepair,route_rebuild.rst,design and hold repair on the guides and global route again,1,3340x2090,-0.889,-36.416,0.051,7,,,
rebuild_droute,route_rebuild.rst,detailed route with two antenna repair rounds,1,3340x2090,,,,7,0,,
incremental_groute,grepair_incremental.rst,global route with rows cut 4 um clear of the macros and the notch obstructed,1,3340x2090,,,,2,,,
incremental_grepair,grepair_incremental.rst,design setup and hold repair on the guides with incremental reroute,1,3340x2090,-0.686,-492.150,-0.243,0,,,
incremental_droute,grepair_incremental.rst,detailed route with two antenna repair rounds,1,3340x2090,,,,0,0,,
eco_repair,eco_routed.rst,repair on extracted parasitics and detailed route of the changed nets (estimates leave new nets without parasitics),1,3340x2090,-0.976,-93.838,0.050,0,0,,
eco_close,eco_close.rst,closing repair round on the routed layout and detailed route of the changed nets; figures from signoff on its database,1,3340x2090,-0.270,-0.538,0.024,0,0,,
rebuild_halo_2_6,rebuild_scaled.rst,global route after the tree (11 congested gcells; stopped at the stage's limit of 10); figures from the tree stage,1,3340x2090,-1.450,-27.885,0.046,11,,,111664
fresh_clone_signoff,rebuild_scaled.rst,make signoff from a fresh clone at c5c0fa6 to its end (SIGNOFF OPEN; signoff figures),1,3340x2090,-0.270,-0.538,0.024,0,0,1.944,
rebuild_halo_4,rebuild_scaled.rst,design setup and hold repair on the guides with incremental reroute (routing not started),1,3340x2090,-3.208,-339.024,-0.165,0,,,111615
rebuild_recut_after_tree,rebuild_scaled.rst,global route after the tree (repair on the guides running at the time of the record); figures from the tree stage,1,3340x2090,-1.206,-14.098,0.049,3,,,109179
ci_place_no_routability,ci_time.rst,global and detailed placement with design repair without the routability passes (probe at 3 threads),1,3512x2197,-0.788,-89.672,,,,1.769,
ci_place_plain,ci_time.rst,global and detailed placement with design repair without the timing-driven and routability passes (CI's placement; probe at 3 threads),1,3512x2197,-11.514,-13295.302,,,,1.719,
outline_pocket_278,outline_fixed.rst,repair after placement (stopped at stitching on the scan_in guard; variant not kept),1,3512x2197,-0.255,-0.334,,,,,107816
outline_corridor_243,outline_fixed.rst,detailed route at eight threads and extraction (flow of bacbc9e); figures from OpenSTA on the extracted routed layout,1,3512x2197,0.065,0.000,-0.118,0,0,,
cts_margin_timed_balance,outline_fixed.rst,clock tree stage repair (stopped; trial undone),1,3512x2197,0.084,0.000,,,,,
repeat_eco_close,repeatability.rst,closing repair round on the cf7661e inputs (third run),1,3340x2090,,,,,0,,
fixed_eco_round1,outline_fixed.rst,first repair round on the routed layout (commit c48f299); figures from signoff --only slack -D layout=5_2_eco (capture recovery through the scan bypass),1,3512x2197,-1.382,,0.034,0,0,,
fixed_eco_close_trial1,outline_fixed.rst,closing repair round with the first skew step (commit c48f299); signoff --only slack -D layout=5_4_eco,1,3512x2197,0.113,0.000,-0.015,0,0,,
fixed_eco_close_trial2,outline_fixed.rst,closing repair round with the second skew step (commit afd37e1); signoff --only slack -D layout=5_4_eco,1,3512x2197,0.105,0.000,0.099,0,0,,
rebuild_scan_in7_budget,outline_fixed.rst,repair on the guides (commit a452e75 inputs); figures from the stage's own report on the guides,1,3512x2197,-0.926,,-0.003,0,,,
rebuild_eco_round1,outline_fixed.rst,first repair round on the routed rebuild (flow of commit f404e7b); the stage's own figures on estimates after repair,1,3512x2197,0.041,0.000,0.050,0,0,,
rebuild_eco_close,outline_fixed.rst,closing repair round on the rebuild (commit f404e7b); the stage's own figures on estimates before routing,1,3512x2197,0.102,0.000,0.100,0,0,,
whole_run_3c2e6e8,outline_fixed.rst,make signoff from a clean checkout of commit 3c2e6e8 (stopped at about 1700 s); signoff slack: one hold miss at fast,1,3512x2197,,,-0.0136,,,,
hold_round,outline_fixed.rst,hold round on the closing round's extracted layout (commit 28aed1f); signoff --only slack at slow/fast,1,3512x2197,0.278,0.000,0.013,0,0,,
release_28aed1f,outline_fixed.rst,signoff run --release from a clean checkout of commit 28aed1f (SIGNOFF FAIL on record only: setup slack moved from the recorded 0.105 ns),1,3512x2197,0.278,0.000,0.013,0,0,,111998
branch_balance,outline_fixed.rst,hold round with the clk branch balance (commit 4cc3eb3) on a copy of the rebuild; the stage's own figures; clk skew 0.460 ns by the clock report,1,3512x2197,0.081,0.000,0.041,0,0,,
record_85f8fa4,outline_fixed.rst,make signoff SIGNOFF_ARGS=--record from a clean checkout of commit 85f8fa4 (SIGNOFF PASS; every project part passes),1,3512x2197,0.278,0.000,0.009,0,0,,112015
release_0b86970,outline_fixed.rst,signoff run --release from a clean checkout of commit 0b86970 (SIGNOFF PASS; 30 checks; record 19 of 19),1,3512x2197,0.278,0.000,0.009,0,0,,112015
tree_balance_trial1,clock_tree.rst,tree stage (clk skew 0.402 ns at slow),1,3512x2197,0.048,0.000,0.050,,,,
tree_balance_trial3,clock_tree.rst,tree stage (clk skew 0.375 ns at slow),1,3512x2197,0.048,0.000,0.050,,,,108473
release_1_1_clone,clock_tree.rst,detailed route (clk skew 0.367 ns at slow),1,3512x2197,,,,0,0,,
mended_run1,port_faults.rst,repair on the guides of commit 83918fa (stopped: hold -10.382 ns at u_apb.state[1] SCE from the scan_en multicycle); the stage's own figures after setup repair,1,3512x2197,-0.869,,,0,,,
mended_run2,port_faults.rst,tree stage of commit 968e2ca (clk skew 0.516 ns at slow; macro taps on the lane gate's net),1,3512x2197,0.003,0.000,0.045,,,,
mended_run3_cts,port_faults.rst,tree stage of commit 82cb796 (clk skew 0.378 ns at slow),1,3512x2197,-0.015,-0.036,0.050,,,,
mended_run3_grepair,port_faults.rst,repair on the guides of commit 82cb796; the stage's own figures,1,3512x2197,-0.718,-157.546,0.024,0,,,
mended_run5_eco,port_faults.rst,first repair round of the fifth run (flow of commit f921e19) run again; the stage's own figures after its hold repair,1,3512x2197,0.124,0.000,0.050,0,0,,
mended_run5_close,port_faults.rst,closing round with the macro feed (flow of commit 5b72a8e); the stage's own figures; clock report at slow 0.422 ns with macro leads 0.438 to 0.958 ns,1,3512x2197,0.114,0.000,0.100,0,0,,
mended_run5_hold,port_faults.rst,hold round of the fifth run (flow of commit 5b72a8e); the stage's own figures,1,3512x2197,0.112,0.000,0.019,0,0,,
record_64b5ad7,port_faults.rst,make signoff SIGNOFF_ARGS=--record at commit 64b5ad7 in the fifth run's build folder (SIGNOFF PASS; 29 checks; the project's locate-test failed),1,3512x2197,0.083,0.000,0.072,0,0,,
record_5649f84,defect_localization.rst,make signoff SIGNOFF_ARGS=--record at commit 5649f84 in the fifth run's build folder (SIGNOFF PASS; 29 checks; all 17 project parts pass; no stage ran again),1,3512x2197,0.083,0.000,0.072,0,0,,
record_3c79d98,defect_localization.rst,make signoff SIGNOFF_ARGS=--record at commit 3c79d98 in the fifth run's build folder (SIGNOFF PASS; 29 checks; all 17 project parts pass; no stage ran again),1,3512x2197,0.083,0.000,0.072,0,0,,
rebuild_macro_diodes,antenna_macros.rst,make gds from an empty build folder at commits 407a0f9 to 231b1b6 (macro diodes; first final database; make signoff stopped on Verilog names and one slew miss),1,3512x2197,,,,0,,,
record_4a03c92,antenna_macros.rst,make signoff SIGNOFF_ARGS=--record at commit 4a03c92 on the rebuild with macro diodes from an empty build folder (SIGNOFF PASS; 29 checks; all 18 project parts pass; antenna-strict no gate over the limits; no stage ran again),1,3512x2197,0.077,0.000,0.067,0,0,,
scan_enable_4a03c92,scan_enable_lead.rst,scripts/scan_enable_report.tcl in shift and capture on the final database of S1.4 with signoff's extracted wires (no stage ran; scan_en leaves 0.776 ns of the lead at slow and 0.299 ns of hold at fast; the session's worst capture slack -0.036 ns at rst_n recovery),1,3512x2197,,,,,,,

run,date,commit,stage,wns_ps,tns_ns,hold_ps,overflow,drc,first_pass_markers,hold_buffers,route_minutes,route_peak_gb,area_um2,cells,note
place_16lanes,2026-12-25,7827047,detailed placement,-192.1,-163.3,not run,0,not run,not run,not measured,not run,not run,23493,71209,first placement at 941 ps with 16 lanes and no setup repair; see first_placement.rst
place_12lanes,2026-12-25,cd5d042,detailed placement with setup repair,1.5,0.0,not run,0,not run,not run,not measured,not run,not run,23542,73174,12 lanes; -58.1 ps before the post-placement repair; see placement_repair.rst
place_final,2026-12-25,8850b31,detailed placement with setup repair,3.0,0.0,not run,0,not run,not run,not measured,not run,not run,23597,73786,all timing fixes in; -25.2 ps over 27 endpoints before the post-placement repair; see placement_repair.rst
cts_trial_leaf,2026-12-25,8850b31,clock tree without repair,-194.3,-21.7,-128.2,not run,not run,not run,not measured,not run,not run,not measured,not measured,SRAM clock pins on the nearest leaf; scan_en setup misses at clock gate test pins; see clock_tree.rst
cts_trial_branch,2026-12-25,b9f5d6a,clock tree with repair,-27.8,-0.3,-283.9,not run,not run,not run,not measured,not run,not run,not measured,not measured,SRAM clock pins one level up; 120 fF on one repeater net; hold repair stopped (RSZ-0064); see clock_tree.rst
cts_trial_buffer,2026-12-25,8850b31,clock tree without repair,-119.6,-6.5,-115.4,not run,not run,not run,not measured,not run,not run,not measured,not measured,each SRAM on its own buffer beside the nearest leaf; see clock_tree.rst
first_signoff,2026-12-25,500e2f9,GDS and whole sign-off,-94.3,-1.58,5.9,0,6,33478,7348,173,about 40,12941,96273,SIGNOFF FAIL before the configuration fixes; IR 1.15%; see first_signoff.rst
closure_1_cts_one_level,2026-12-25,0d564c9,clock tree with repair,-1.4,not measured,-14.9,not run,not run,not run,11109,not run,not run,not measured,not measured,SRAM clock buffers one level above the nearest leaf; placement estimates; see closure_1.rst
closure_1_grt_platform,2026-12-25,0d564c9,global route with repair,-4.1,-0.023,not measured,0,not run,not run,609 at global route,not run,not run,not measured,not measured,platform capacities (0.25 on M2 to M7); 24 min stage; see closure_1.rst
closure_1,2026-12-25,0d564c9,GDS and whole sign-off,-13.8,-0.078,1.9,0,0,23027,"14310 at the tree, 111 at global route",100,37.2,12648,92048,"SIGNOFF FAIL: setup -13.8 ps on 13 endpoints, clock slew 91 ps at TT, port skew 52 ps, 3 slew pins, scan port net names; IR 1.50%; see closure_1.rst"
closure_1_eco,2026-12-26,3d56751,"ECO, GDS and whole sign-off",6.0,0.0,1.7,0,0,23027,"14310 at the tree, 111 at global route",100,37.2,12648,92048,"route of closure_1, then 215 threshold voltage swaps and port net names in the ECO stage; SIGNOFF FAIL on clock pin slew (91 ps at TT) and port skew (53.7 ps); IR 1.50%; see eco.rst"
closure_1_eco_route,2026-12-26,9d789e3,ECO with buffering and detailed route,not run,not run,not run,not run,1015328 at 30% of the first pass,not run,11 in the ECO,stopped at 8,40.8,not measured,not measured,the router reopened every net; stopped; see eco.rst
cts_noobs,2026-12-26,716b933,clock tree with repair (trial),-0.4,-0.0004,10.6,not run,not run,not run,10982 at the tree,not run,not run,not measured,not measured,"tree of closure_1's placement built with -no_obstruction_aware; estimated clock pins over 60 ps at TT 2 (59 before), worst 65.1 ps; see clock_tree.rst"
cts_clusters,2026-12-26,716b933,clock tree with repair (trial),-1.2,-0.0021,-57.6,not run,not run,not run,"375, then RSZ-0064",not run,not run,not measured,not measured,"-sink_clustering_size 12 -sink_clustering_max_diameter 30: gated trees unchanged (worst clock pin 139.3 ps estimated), hold repair stopped; see clock_tree.rst"
closure_2_first_taps,2026-12-26,ef8f163,global route with repair (stopped),0.0,not measured,-29.1,0,not run,not run,"RSZ-0064 at the tree (-74.8 ps), about 700 at global route before the stop",not run,not run,not measured,not measured,"port register taps on the upper tree nets slowed the register tree; stopped at global route's hold repair; see clock_tree.rst"
closure_2,2026-12-26,a27302e,"tree, route, ECO, GDS and whole sign-off",0.4,0.0,1.7,0,0,22743,"14419 at the tree, 890 at global route",99,39.2,12678,92354,"tree without macro avoidance, leaf buffers at their flops, port register trunks; ECO and final at c846ded; SIGNOFF FAIL only on two pending rows whose misses were gone (clock slew 36.4 ps at TT, port skew 47.0 ps); own port skew check 30.7 ps at SS against 30; see closure_2.rst"
closure_2_eco,2026-12-26,153fe36,"ECO, GDS and whole sign-off",0.4,0.0,1.7,0,0,22743,"14419 at the tree, 890 at global route",99,39.2,12678,92354,"route of closure_2, ECO with the port register trunk port_clock_1 one threshold voltage faster; SIGNOFF PASS; own checks pass, port skew 22.7/22.9/25.2 ps at SS/TT/FF; IR 1.50%; see closure_2.rst"
closure_2_rebuild,2026-12-26,8f3e932,"clean rebuild, stopped in the fourth pass of detailed routing",-0.1,not measured,-44.5,0,not run,22743,"14419 at the tree, 890 at global route",not finished,36.6,not measured,not measured,"rebuild from an empty build folder: tree and global route figures and the first three passes' markers (22743, 3367, 2482) equal closure_2's; global route 33 min (17 in closure_2), first pass 74 min on 8 threads; slack figures are the tree stage's estimates; the grid stage did not run; see ir_hot_spots.rst"
closure_2_rebuild_2,2026-12-26,d69ba27,"clean rebuild through routing and fill",-0.1,not measured,-44.5,0,0,22743,"890 at global route",116,36.9,not measured,not measured,"every stage from an empty build folder in one make signoff; tree and global route figures and the five passes' markers (22743, 3367, 2482, 105, 0) equal closure_2's; slack figures are the tree stage's estimates; see ir_hot_spots.rst"
closure_2_grid_filled,2026-12-26,d69ba27,"grid stage, 3 pairs, on the filled database (stopped)",not measured,not measured,not measured,not run,"1839 after the second pass",9648,none,"stopped at 62",42.1,not measured,not measured,"the router stopped in its third pass with DRT-1231 on the counter_q[124] D pin, outside the region, on a net the stage had not touched; 14 threads; see ir_hot_spots.rst"
closure_2_grid_before_fill,2026-12-26,067a8ec,"grid stage, 3 pairs, on the database before fill (stopped)",not measured,not measured,not measured,not run,"1692 after the second pass",9501,none,"stopped at 51",39.4,not measured,not measured,"grid.tcl of 067a8ec without the freed net; 147 fewer M1 spacing markers than on the filled database, and the same DRT-1231 stop in the third pass; see ir_hot_spots.rst"
closure_2_grid_report,2026-12-27,344cd5b,"grid stage, 3 pairs, marker report after each pass (stopped)",not measured,not measured,not measured,not run,"1692 after the second pass",9501,none,"stopped at 58",40.8,not measured,not measured,"grid.tcl of 344cd5b with -drc_report_iter_step 1; 1067 of the 1068 M1 and M2 spacing markers after the second pass had a net with a clock tree non-default rule on one side; stopped by hand; see ir_hot_spots.rst"
closure_2_grid_ndr,2026-12-27,9799c4a,"grid stage, 3 pairs, clock rules lifted on untouched nets (stopped)",not measured,not measured,not measured,not run,"115 from the fifth pass to the ninth",8699,none,"stopped at 51",38.0,not measured,not measured,"grid.tcl of 9799c4a without the M6 load rule; the 115 markers all over lookup way 1 (x 117 to 135 um, y 180 to 200 um); stopped by hand; see ir_hot_spots.rst"
closure_2_grid_load,2026-12-27,9799c4a,"grid stage, 3 pairs, M6 load rule; ECO, final, sign-off (stopped in DRC)",not measured,not measured,-8.5,not run,0,6992,none,38,38.0,not measured,not measured,"742 nets rerouted (9 clock nets) with no marker after six passes; sign-off: hold -8.5 ps at SS on a scan path from a port register, port register spread 48.2 ps (at most 47.05), IR 7.92 mV (VDD) and 8.23 mV (VSS); see ir_hot_spots.rst"
closure_2_grid,2026-12-27,d4b4a95,"grid stage, 3 pairs, M6 load rule, clock wires kept; ECO, final, sign-off (stopped in the IR check)",not measured,not measured,-8.5,not run,0,6364,none,37,38.0,not measured,not measured,"723 nets rerouted, no clock net, with no marker after six passes; sign-off found the same two misses as closure_2_grid_load (hold -8.5 ps at SS, port register spread 48.2 ps); see ir_hot_spots.rst"
closure_2_grid_eco,2026-12-27,993ed3a,"ECO with the named slower cells, final, sign-off on the grid of closure_2_grid",1.0,0.0,2.8,not run,0,not run,none,not run,not run,not measured,not measured,"SIGNOFF PASS (28 checks); setup +1.0 ps at SS, hold +2.8 ps at FF, sign-off port register spread 42.1 ps; IR 7.94 mV (VDD) and 8.23 mV (VSS), from 10.20 and 10.48; see ir_hot_spots.rst"
closure_3_start,2026-12-27,75da240,"changed RTL through placement with repair (stopped)",-263.8,-0.3,not run,not run,not run,not run,not measured,not run,not run,not measured,76059,"csr_ack missed setup: the core reset pin's bound less the port's 2 ns output delay left a required time of -118 ps; stopped in the tree stage and started again with the path bounded by one reg_clk period; see port_faults.rst"
closure_3,2026-12-27,bdbcbe5,"every stage from an empty build folder, changed RTL; sign-off (failed)",2.2,0.0,-0.2,0,0,23550,"6,889 at the tree, 253 at global route",63,40.7,not measured,94830,"SIGNOFF FAIL: one clock gate left unclocked by the tree builder (256 flops), die 45,953 um2 from the floorplan sized on the larger netlist, hold -0.17 ps at FF, response_level 91.3 ps from the port register mean; grid stage 749 nets with no marker; see port_faults.rst"
closure_4,2026-12-27,177ba0d,"floorplan to sign-off, changed RTL, closure_3's netlist (failed on hold)",0.8,0.0,-9.9,0,0,23680,"15,946 at the tree, 1,327 at global route",55,40.6,13078.7,96262,"SIGNOFF FAIL on hold alone: 13 endpoints at FF, 11 of them write data of the sequence state SRAM (-9.9 ps at worst), and one scan input at SS (-2.2 ps); every other miss of closure_3 cleared; floorplan to final in 2 h 0 min; see port_faults.rst"
closure_4_eco,2026-12-27,aaff1c4,"ECO and final stages again on closure_4's routed design, cells named from its sign-off; sign-off",0.7,0.0,0.004,0,0,not run,"as closure_4",not run,not run,13078.7,96262,"SIGNOFF PASS, 28 checks: 2 clock cells faster and 11 launch flops slower by name, 429 cells faster and 1 slower by the ECO's rounds; see port_faults.rst"
closure_5,2026-12-28,43424e4,"synthesis to sign-off, RTL with the three port fault mends (failed on slew)",2.5,0.0,0.4,0,0,23532,"360 at the tree, 935 at global route",55,40.1,12960.4,94998,"SIGNOFF FAIL on slew alone: 8 pins of one net of placement repair up to 322.3 ps at FF (at most 320); the project's port skew check found 7 port registers over 30 ps at SS (+53.2 ps at worst); global placement to final in 1 h 57 min; see port_faults_2.rst"
closure_5_eco,2026-12-28,44e59e1,"ECO and final stages again on closure_5's routed design, with load swaps for slew and six named clock cells; sign-off",2.0,0.0,1.4,0,0,not run,"as closure_5",not run,not run,12960.4,94998,"SIGNOFF PASS, 28 checks; the project's port skew check failed at SS on one port register (+32.5 ps, u_picture.u_accumulate.crc_fresh) and passed at TT and FF; see port_faults_2.rst"
closure_5_eco2,2026-12-28,6e8f31b,"ECO and final stages again on closure_5's routed design, with two more named clock cells; sign-off",6.6,0.0,1.4,0,0,not run,"as closure_5",not run,not run,12960.4,94998,"SIGNOFF PASS, 28 checks, and every own check passes: port registers 27.4, 22.1 and 22.0 ps from their mean at SS, TT and FF by the project's check, 30.1 ps by sign-off's; see port_faults_2.rst"

run,block,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,area_um2,note
tile_first_place,vtx_tile,place,0.715,0.000,0.087,0,,495612,"func at slow, ideal clocks; the flow SDC read -0.521 (TNS -98.9) on the scan_en tree"
tile_scan_budget,vtx_tile,place,0.381,0.000,0.087,0,,488723,"func at slow, ideal clocks; scan_en and test_mode relaxed in the flow SDC; later RTL (3,518 flops)"
tile_cts,vtx_tile,cts,-0.477,-0.477,0.019,,,572926,"func at slow with the tree; only pair_in_valid to the tile clock gate enable fails; aspect 0.71"
tile_tall,vtx_tile,cts,-0.948,-0.948,0.023,0,,577917,"func at slow with the tree; aspect 1.2 for two tiles a column; only pair_in_valid to the tile clock gate enable fails"
tile_input_gate,vtx_tile,cts,-0.296,-0.296,0.031,0,,579374,"func at slow with the tree; input gate split off in the RTL; only rst_n to the tile clock gate enable fails"
tile_square,vtx_tile,cts,0.585,0.000,0.010,,,577984,"func at slow with the tree; aspect 1.05; reset pin out of the tile gate enable"
top_trial_floorplan,vtx_top,floorplan,,,,,,,"stand-in netlist: 12 SRAMs, 6 stand-in tiles, 1,690 cells; floorplan scripts ran; check shown failing on a corrupted copy"
top_first_place,vtx_top,place,-18.732,-5835.848,-0.668,294626,,1741374,"N_TILES 6, stand-in tile, die 3767x2511, 53.1%; func SDC, ideal clocks, before repair; strips and band over 100% of tracks"
top_n4_place,vtx_top,place,-0.534,-135.593,-0.659,1,,1682896,"N_TILES 4, tile abstract from tile 4_cts, die 3676x2451, 42.6% (target 52); func SDC, ideal clocks, before repair; channel A 63% horizontal"
top_square_place,vtx_top,place,-1.745,-173.810,-0.689,32,,1700075,"N_TILES 4, square tile 927x979 from tile 4_cts, die 3484x2323, 56.0%; func SDC, ideal clocks, before repair; channels A-C 63-70% horizontal"
top_n4_cts,vtx_top,cts,-1.755,-899.1,,,,,"tree on top_n4_place, flow SDC; repair stopped at 2,940 of 3,826 endpoints (from -2.269 / -1872.2 endpoint TNS); worst u_tile_1/rst_n"
tile_scan_power,vtx_tile,cts,,,,,,,"scan shift 4 chains pass; power 78.6 mW full, idle 3.6%, quarter 29.1% (interpolated); 94.6% gated"
top_place_b,vtx_top,place,-0.431,-18.880,-0.665,,,1883289,"RTL with registered cross-unit paths, carry-save alignment, radix-4 divider; die 3484x2323; 58.5% at floorplan (target 52); func SDC, ideal clocks, before repair"
top_place_c,vtx_top,place,-0.875,-18.977,-0.667,,,1891237,"storage-full flags in ingest; die re-derived 3569x2379, 53.4% at floorplan, 56.8% placed; func SDC, ideal clocks, before repair; worst in road builder stage 2"
tile_route,vtx_tile,final,0.71,0.000,,0,0,,"tile_square routed and finished: no router violations, flow final report worst setup +0.71 ns; whole signoff run passes but drc (running) and record"
tile_signoff,vtx_tile,signoff,0.508,0.000,0.000449,,0,578659,"whole signoff run on the routed tile: 28 checks pass, record written (runs/signoff.csv); power 72.2 mW on the workload"
tile_signoff_pass,vtx_tile,signoff,0.508,0.000,0.000449,,0,578659,"second whole run with the record: SIGNOFF PASS vtx_tile, 29 passed"
tile_rebuild,vtx_tile,signoff,0.508,0.000,0.000449,0,0,578659,"tile rebuilt from committed files to GDS and views; whole signoff run: SIGNOFF PASS vtx_tile, figures equal to tile_signoff_pass"
top_place_e,vtx_top,place,-0.905,-187.637,-0.669,,,6485140,"RTL of ec76191 with the routed tile's views; test_mode held off in the flow SDC; func at slow, ideal clocks, before repair; 107,560 cells (96,743 without buffers), area counts macros and tiles"
top_cts_dev,vtx_top,cts,-0.540,,0.040,,,,"tree on a placement with the tile's 4_cts views; stock repair stalls at -0.575 on a clock-gate enable that the tree builder moved 1.4 mm; 4,205 hold buffers"
top_cts,vtx_top,cts,-0.090,-0.129,0.023,,,,"repair_design before timing repair; func at slow (hold at fast), placement parasitics; 54 hold buffers; tile register arrivals within -111/+67 ps of the top's"
top_route,vtx_top,route,-0.82,-160.8,,0,0,,"Metal3 reserve 30% at the top; global route no overflow (12 min 48 s); detailed route 63 min at 8 threads, 0 violations, 9.18 m of wire; two antenna rounds; setup func at slow with global-route parasitics"
eco_tile_trial,vtx_tile,eco,-0.23,,0.03,,0,,"ECO stage tried on a copy of the routed tile with 0.9 ns setup uncertainty added: from -0.66 ns, 102 buffers, 190 resized, 354 nets routed again, router clean; 16 minutes at 3 threads"
top_signoff_base,vtx_top,signoff,-5.555,,-0.632,,0,,"first whole sign-off run of the routed top without the ECO stage, SIGNOFF FAIL: DRC (2 h 41 min), LVS and layout checks pass; setup, hold, slew, load, clocks fail on routes around the spine SRAMs; power, IR, parasitics stop on diode names; flat timing func slow -5.754 / hold -0.686"
top_scripts_final,vtx_top,final,,,,,,,"scripts on the layout of top_signoff_base: scan shift 8 chains of 4,009-4,010 bits pass (279 s); power 101.0 mW full, quarter 50.1%, idle 33.8% (clock 31.0 of 34.1 mW), 97.2% gated (1078 s)"
top_eco,vtx_top,eco,-1.226,-85.9,-0.682,,,,"ECO stage on the routed top, global-route parasitics, flow corners: setup -3.70 to -1.226 ns, func hold TNS -260.4 to -20.7 ns (WNS held at -0.682 by the configuration copies), 309 buffers, 452 resized, 4,042 nets routed again; not finished at this record (router after 292 antenna diodes at 78 violations)"
top_cts_b,vtx_top,cts,-0.80,,0.05,,,,"tree of buf_2/4/8 with a buf_16 root, 100 um: clock power estimate 160 mW against 215 mW of the stock tree (typ, every branch switching)"
top_cts_c,vtx_top,cts,-0.02,,0.02,,,,"tree of buf_4/8, buf_8 root, buf_4 leaves, 100 um: clock power estimate 125 mW"
top_cts_d,vtx_top,cts,-0.86,,0.04,,,,"as top_cts_b with macro clusters of 8 within 300 um: 160 mW, one level deeper"
top_cts_e,vtx_top,cts,-0.03,,0.05,,,,"as top_cts_b with 200 um between buffers: 154 mW, 10-11 levels"
top_cts_f,vtx_top,cts,-0.59,,0.04,,,,"as top_cts_c with 200 um between buffers: 111 mW, 10-11 levels, 5,149 buf_8 and 1,066 buf_4; taken into the flow (same database at 8 threads)"
top_formal,vtx_top,signoff,,,,,,,"signoff --only equiv,rtl on the layout of top_signoff_base with the tiles' scan_in held at their tie: equiv passes; rtl open on 663 road-builder registers and 4 tile inputs (dist_q memories widened by Yosys, no-reset index bits tied high)"
top_route_b,vtx_top,route,-0.817,-77.6,-0.937,,,,"repair on global-route parasitics as detailed routing opens (tree of top_cts_f): setup -3.02 to -0.817 ns at func slow; hold repair stuck at -0.937 ns on a scan path between gated branches (42 endpoints); stopped with GRT-0116 in the incremental route of about 3,600 repair cells"
hold_fix_trial,vtx_top,route,-1.11,,-0.144,,,,"delay cells at load pins on a trial repair at the slow corner alone: 29 of 30 remaining hold endpoints met (worst -0.668 to +0.224 ns), one left for lack of setup room"
top_cts_power,vtx_top,cts,,,,,,,"power script on the tree databases, placement parasitics: stock tree 90.3 / 44.5 / 29.4 mW (49.2%, 32.6%), tree of top_cts_f 65.1 / 27.5 / 15.1 mW (42.2%, 23.2%); clock at idle 26.3 to 12.0 mW"
top_route_c,vtx_top,route,-1.085,-84.5,-0.937,,,,"repeat of top_route_b with the repaired database saved and the overflow left to the detailed router: setup repair ended at -1.085 ns (485 buffers, 867 resized); func hold repair at both corners to TNS -78.0 ns, held at -0.937 ns (RSZ-0064); shift hold repair and detailed routing still running at this record"
clock_skew_study,vtx_top,route,,,,,,,"clock arrivals of the tree of top_cts_f at func slow: registers 2.52-5.00 ns on placement parasitics against 2.64-6.38 ns on the global routes of top_route_b; gate-group means 4.11-5.00 against 4.42-6.31 ns; worst setup path there had 1.77 ns of skew (runs/top_clock_balance.rst)"
clock_balance_trial,vtx_top,route,-2.84,-1231,-0.39,,,,"clock_balance.tcl once on the global routes of top_route_b before repair: 602 delay cells, sinks 4.114-6.382 to 5.145-6.337 ns, hold -1.29 to -0.39 ns (TNS -242.65 to -18.83, 234 endpoints); setup before repair -3.02 to -2.84 ns"
top_cts_g,vtx_top,cts,-0.61,,0.04,,,,"flow tree step with clock_balance.tcl before the tree's repair, commit 5264b1b: 672 delay cells, sinks 3.863-5.109 to 4.247-5.091 ns; hold repair 3,089 endpoints, 3,228 buffers (worst the hit SRAMs' write data, -1.104 ns); power script on its database 65.7 / 28.0 / 15.7 mW (42.7%, 23.9%), clock at idle 12.6 mW"
clock_balance_repair_trial,vtx_top,route,-1.35,-146.78,-0.07,,,,"grt_repair.tcl of commit 5264b1b with its clock balance, at the slow corner alone, on the global routes of top_route_b (tree of top_cts_f): 602 delay cells, then 542 setup buffers and 778 resized; hold repair found 354 endpoints (1,069 without the balance) and left -0.07 ns; setup -1.35 ns (TNS -146.78) after the incremental route, against -1.11 ns (TNS -202.17) without the balance"
setup_iteration_trial,vtx_top,route,-1.39,-181.9,-0.15,,,,"on the repaired database of top_route_d, slow corner alone: its incremental route took setup from -0.88 to -1.57 ns (TNS -354.0 to -491.9); a second setup repair reached -0.672 ns (361 buffers, 553 resized) and its incremental route -1.39 ns (TNS -181.9)"
top_route_d,vtx_top,route,-1.56,-417.21,-0.41,,,,"flow of commit 5264b1b from the tree of top_cts_g: second balance 680 delay cells (sinks 4.830-6.941 to 5.462-6.858 ns on global routes); setup repair to -0.724 ns (430 buffers, 568 resized); func hold 1,648 endpoints, left at -0.479 ns; after the incremental route setup -1.56 ns (TNS -417.21), hold -0.41 ns; detailed routing at one violation from the 41st iteration, no violation after three antenna rounds; finished to GDS at commit 9c80f26"
clock_report_g,vtx_top,cts,,,,,,,"make clock-report FLAT_DEBUG=1 on the tree database of top_cts_g, func slow, placement estimates: top registers 2.333-3.702 ns from the port; tile mean arrivals -34 to +63 ps from the top's; 17 of 20 SRAM clock pins within 150 ps of their capture registers, worst -323 ps (u_hit_buffer_0x B_CLK)"
buf1_trial,vtx_top,route,,,,,,,"repair on the balanced global routes of top_route_d's database with and without sg13g2_buf_1, slow corner: both arms stopped before setup repair; repair_design hit DPL-0036 during a parasitics update (EST-0165) and every later repair_timing stopped with EST-0104; no figures"
top_signoff_d,vtx_top,signoff,-2.302,-820,-0.318,,0,2156600,"signoff --only parasitics,slack,clocks,electrical,power,ir,placement,routing,antenna on the finished layout of top_route_d (make final-vtx_top at commit 9c80f26): placement, routing, antenna pass; power 371.1 mW (tiles included), IR 0.75% VDD / 0.69% VSS and parasitics pass (their pending rows removed); hold -0.318 slow / -0.229 fast; recovery -0.676; clock slew 868 ps on 138 pins at typ; port skew 0.307 ns met; 151 slew, 129 load, 21 fanout pins over; flat timing func slow -2.427 / -0.386, fast hold -0.273; power script 76.9 / 34.5 / 20.6 mW (44.9%, 26.8%), 97.2% gated"
top_signoff_d2,vtx_top,signoff,,,,,,,"signoff --only lvs,equiv,structure,crossings,gatesim,macros,grid,corners,sdc,constrained,exceptions on the layout of top_route_d (configuration of commit 26efa1d): all 11 pass, lvs 13 of 13 items, equiv 6 of 6"
eco_trial,vtx_top,eco,-0.915,-121.5,0.050,,,,"repair on the routed top of top_route_d timed on its own extraction, capacitance at the sign-off scale of 1.12, changed nets on placement estimates, both corners: before repair -2.302 ns (equal to top_signoff_d); repair_design left the detoured nets (4.1 ns of slew); setup repair -2.372 to -0.915 ns in 12 min (TNS -82.6); hold 1,601 endpoints, 87 buffers, to +0.050 ns; global-route estimates of the same layout read -1.421 ns"
top_drc_d,vtx_top,signoff,,,,,0,,"signoff --only drc -j 4 on the finished layout of top_route_d (configuration of commit 7234927): pass, 3 of 3 items, 6,709 s; tiles and SRAMs black boxes (the tile's own run passes)"
clock_latency_study,vtx_top,cts,-1.10,,-1.05,,,,"tree step alone on the placement of top_place_e, placement estimates, func slow, before repair: flow's tree registers mean 4.56 ns (591 delaybuf); 400 um between buffers with a tile clock feed and a delay trim 3.41 ns (294 delaybuf), clock power 28.0 to 23.3 mW; not routed (runs/top_clock_latency.rst)"
top_rtl_d,vtx_top,signoff,,,,,,,"signoff --only rtl with the tool's version 1.6d on the layout of top_route_d: open as before, 4 of 6 items; 663 of 18,612 registers and 4 of 4,428 macro inputs differ (the tool row's cause)"
top_eco_b,vtx_top,eco,-0.851,-81.86,,,2228,,"ECO stage on the routed top of top_route_d, extraction in a session of its own: setup -2.302 to -0.851 ns before the new wires (278 clock buffer copies, 92 driver buffers, 177 setup and 83 hold buffers, 7 delay cells); 7,570 nets rerouted; detailed router 45,513 violations after the first pass, 2,228 after the 16th, about 1% a pass; stopped by hand"
eco_noclock_trial,vtx_top,eco,-1.039,-98.59,,,162,,"ECO stage repeated outside the flow on the layout of top_route_d with the clock tree left alone (no split, no clock buffer sizing): setup -1.039 ns on the extraction before the new wires; detailed router 32,239, 11,016, 10,557, 298, 186, 166, 162 violations after its first seven passes, against 45,513 to 2,531 with the splits"
top_place_f,vtx_top,place,-0.443,-3.934,-0.592,,,6514661,"road centres registered in a stage of their own (commit 5fd3a38), 6 threads; func at slow, ideal clocks, before repair (-0.905 / -187.6 in top_place_e); worst the hand-off's beat select through eight buf_1; 108,907 cells (97,169 without buffers), 18,286 flip-flops, area counts macros and tiles (runs/top_place_f.rst)"
top_cts_h,vtx_top,cts,,,,,,,"tree stage with tile feeds, latency trim, fanout split and a split of every clock net spanning over 200 um, on the placement of top_place_e: 1,897 span buffers took the registers' 98th percentile from 4.00 to 6.31 ns, mean 5.91 after the balance; stopped, span split left out (runs/top_cts_i.rst)"
top_cts_i,vtx_top,cts,-0.02,,0.02,,,,"tree stage of commit 5fd3a38 on the placement of top_place_e, 4 threads: 275 latency buffers trimmed, 88 fanout splits, 593 delay cells; balanced sinks 3.411 / 3.851 / 3.980 / 4.274 ns (earliest, mean, 98%, latest), 2,596 hold buffers; flow constraints, placement estimates (runs/top_cts_i.rst)"
top_cts_j,vtx_top,cts,-0.13,,0.03,,,,"tree stage of commit 5fd3a38 on the placement of top_place_f, 6 threads: 246 latency buffers trimmed, 79 fanout splits, 616 delay cells; balanced sinks 3.432 / 3.931 / 4.037 / 4.069 ns, tile registers 3.81-3.88 ns, 2,659 hold buffers; flow constraints, placement estimates (runs/top_cts_i.rst)"
top_cts_j_power,vtx_top,cts,,,,,,,"power script on the tree database of top_cts_j, placement estimates: 61.98 / 24.47 / 12.19 mW, quarter 39.5% (40%), idle 19.7% (15%), clock at idle 9.09 mW, 97.3% gated (top_cts_g: 65.7 / 28.0 / 15.7 mW) (runs/top_idle_power.rst)"
idle_clock_study,vtx_top,cts,,,,,,,"per-instance idle power of the tree database of top_cts_j: no gate opens at idle; latency buffers 4.01 mW, tree buffers above gates 2.93, ungated flip-flops 2.99 (499) behind a branch of their own (2.20 mW), closed gates 0.69; clock wire left out on a tree database (15.16 mW idle with it) (runs/top_idle_power.rst)"
top_eco_c,vtx_top,eco,-1.039,-98.5,,,69,,"ECO stage of commit 5fd3a38 in the flow on the layout of top_route_d, 8 threads: repair as in eco_noclock_trial; detailed routing 32,675 to 83 violations after 13 passes, then 69 to 117 up to the 32nd, stopped; 112 of 114 on two nets with stale guides over the spine SRAMs (runs/top_eco_c.rst)"
top_route_e,vtx_top,route,-2.08,-37.67,-0.31,0,0,,"routing stage of commit 5fd3a38 from the tree of top_cts_j, 12 threads, 1 h 55 min: setup repair on global routes to -0.163 ns (250 buffers, 684 resized), second balance 648 delay cells (sinks mean 5.10 to 5.36 ns), after the incremental route -2.08 ns (TNS -37.67, -417.21 in top_route_d); detailed routing 0 violations after 12 passes and four antenna rounds (506 diodes); 8.96 m of wire (runs/top_route_e.rst)"
top_eco_d,vtx_top,eco,0.069,0.0,,,0,,"ECO stage of commit 65deba8 on the layout of top_route_e, 12 threads, 41 min: as routed -2.776 ns (TNS -166.5) on its own extraction; after setup repair +0.069 ns, 153 hold buffers; 6,587 nets rerouted, detailed routing 36,379 to 0 after 6 passes, two antenna rounds (174 diodes); after the route -1.334 / -0.633 ns with changed nets on placement estimates; five driver buffers over fanout 8 (runs/top_eco_d.rst)"
top_signoff_f,vtx_top,signoff,-1.755,-30.4,-0.093,,,,"signoff run -j 9, every check but drc, on the finished layout of top_eco_d (RTL of commit 5fd3a38, flow of 65deba8): 24 passed, lvs 13 of 13; open size 76,975, rtl (tool row), slack (setup -1.755 ns on 75 endpoints, hold -0.012 slow / -0.093 fast), clocks (844 ps on 206 pins at typ, port skew 0.507 ns), electrical (26 slew, 42 load pins); drc run separately was cut off with the machine (runs/top_eco_d.rst)"
top_power_f,vtx_top,final,,,,,,,"power script on the final netlist of top_eco_d, extracted: 73.89 / 30.99 / 16.94 mW, quarter 41.9% (40%), idle 22.9% (15%), clock at idle 13.83 mW, 97.3% gated"
top_flat_f,vtx_top,final,-1.876,-61.4,-0.239,,,,"make flat-timing on the layout of top_eco_d: func slow setup -1.876 / hold -0.095 ns, func fast hold -0.239 ns (TNS -19.7); tile edges setup +0.452, hold +0.070 slow / -0.239 fast; shift setup +16.8 / +18.5 ns"
top_cts_k,vtx_top,cts,-17.60,,-23.02,,,,"tree stage on the placement of the clock-gated RTL (merge of 3680ba2; placed func slow -1.098 ns, the collector's engine flag through the numerator select and negation into the divider's remainder): balanced sinks mean 4.005 ns; after the repair a second search found 2 chains of repair buffers (59 buffers, longest 48), and remove_buffers, given STA handles in place of names, stripped all 20,572 buffers, clock tree too; stage failed, script fixed to pass checked names (runs/top_place_g.rst)"
tile_rebuild_2,vtx_tile,signoff,0.508,0.000,0.000449,0,0,578659,"tile rebuilt on a new machine from commit c6ad8be (make final-vtx_tile abstract-vtx_tile, 4 threads, 23 min) and a whole signoff run -j 4: SIGNOFF PASS vtx_tile, 29 passed, drc 1,017 s"
top_place_g,vtx_top,place,-0.462,-26.5,-0.664,,,,"synthesis to placement of commit 9dc9179 (clock-gated RTL with the collector's setup without select and carry chain), 6 threads, 17 min: func slow before repair -0.462 ns (TNS -26.5), against -1.098 ns on the gated RTL before the collector change; worst the road builder's region flag into pair_a_dist, then scan_en into the feeder's tile registers (runs/top_place_g.rst)"
top_cts_l,vtx_top,cts,-0.04,,0.04,,,,"tree stage of commit 9dc9179 on the placement of top_place_g, 6 threads, 9 min: 322 of 666 latency buffers trimmed, 82 fanout splits, 692 delay cells; sinks 3.451 / 3.930 / 4.050 ns, tile registers 3.75-3.84 ns; 2,687 hold buffers, no buffer chain; 71 clock pins over 0.25 ns slew at slow, worst 0.726 ns (runs/top_place_g.rst)"
top_cts_l_power,vtx_top,cts,,,,,,,"power script on the tree database of top_cts_l, placement estimates (SCRIPTS_STAGE=4_cts): 60.47 / 21.09 / 7.90 mW, quarter 34.9% (40%), idle 13.1% (15%), 100.0% of flip-flops gated, POWER PASS; clock at idle 7.75 mW (9.09 on top_cts_j); on top_cts_j the routed layout raised idle from 19.7% to 22.9%"
top_route_f,vtx_top,route,-0.58,-5.29,-0.14,,,,"routing stage of commit 9dc9179 from the tree of top_cts_l, 12 threads: global route 709 s, 554 diodes; before repair -3.21 ns (TNS -460.9; -2.50 / -431.5 in top_route_e); second balance 793 delay cells (sinks mean 4.041 to 4.267 ns); setup repair 268 buffers, 465 resized, worst left at the collector's num_x; after repair -0.58 ns (TNS -5.29), hold -0.14 ns, shift met; detailed routing 33,412 violations after the first pass, 30 after the 13th, still running when the session ended, no routed figures (runs/top_place_g.rst)"
tile_rebuild_3,vtx_tile,signoff,,,,,0,,"tile rebuilt from commit fcb8f08 on an empty build folder (make final-vtx_tile abstract-vtx_tile, 4 threads, 30 min) and a whole signoff run -j 4: SIGNOFF PASS vtx_tile, 29 passed, drc 952 s (runs/top_route_g.rst)"
top_function_g,vtx_top,function,,,,,,,"signoff run --only lock,design,bench,coverage,mutants -j 3 on the RTL of commit 9dc9179: all five pass, mutants 449 s (runs/top_route_g.rst)"
top_cts_m,vtx_top,cts,-0.03,,0.04,,,,"tree stage of commit 3e96646 on the placement of commit 9dc9179's RTL (same inputs as top_place_g), 6 threads, 6 min: 82 fanout splits, 76 leaf nets over 0.18 ns of slew split by 166 buffers, 762 delay cells, sinks mean 3.950 ns; 3 clock pins over 0.25 ns at slow (71 in top_cts_l), worst 0.598 ns (runs/top_route_g.rst)"
top_route_g,vtx_top,route,,,,,,,"routing stage with a leaf split on global routes: stopped on a duplicate split net name, then twice on EST-0104 at the balance's first insert_buffer; split on global routes taken out (runs/top_route_g.rst)"
top_route_h,vtx_top,route,-0.58,-8.99,-0.17,,0,,"routing stage of commit 8177b24 from the global route of top_route_g, 12 threads, 1 h 58 min: before repair -2.27 ns (TNS -466.4; -3.21 in top_route_f), 787 delay cells in the second balance, 314 buffers and 592 resized; after repair -0.58 ns (TNS -8.99), hold -0.17; detailed routing 54,826 to 0 violations, five antenna rounds, one net left over the ratio; 9.14 m of wire (runs/top_route_g.rst)"
top_eco_e,vtx_top,eco,-0.302,-8.40,,,0,,"ECO stage of commit 8177b24 plus the tile-input fix on the layout of top_route_h, 12 threads, 58 min (a first run stopped on ODB-0440 in the new tile-input step under shift): as routed -1.579 ns (TNS -67.35) on its own extraction, after setup repair -0.302 ns (TNS -8.40), 587 hold buffers, 237 delay cells at tile-input drivers; 7,007 nets rerouted to 0 violations, antenna 0; after the route -1.770 / -0.213 ns with changed nets on placement estimates (runs/top_route_g.rst)"
top_signoff_g,vtx_top,signoff,-1.947,-114.2,-0.045,,,,"signoff run -j 9 of every check but drc, bench, coverage and mutants on the finished layout of top_route_h and top_eco_e (RTL of commit 9dc9179): 20 passed incl lvs 13 of 13; goals failed for want of the bench figure that the run left out; open size 77,235, electrical (71 slew, 61 load pins), slack (setup -1.947 ns on 317 endpoints, hold met at slow, -0.045 ns fast on 56), clocks (585 ps on 97 pins at typ, port skew 0.693 ns), rtl (tool row); drc run on its own (runs/top_route_g.rst)"
top_power_g,vtx_top,final,,,,,,,"power script on the final netlist of top_eco_e, extracted: 72.80 / 26.78 / 11.37 mW, quarter 36.8% (40%), idle 15.6% (15%), clock at idle 11.21 mW, 100.0% gated (runs/top_route_g.rst)"
top_flat_g,vtx_top,final,-2.087,-191.1,-0.198,,,,"make flat-timing on the layout of top_eco_e: func slow setup -2.087 / hold -0.036 ns, func fast hold -0.198 ns (TNS -45.0); tile edges setup +0.668, hold +0.212 slow / -0.198 fast (runs/top_route_g.rst)"
top_scan_g,vtx_top,final,,,,,,,"make scan-sim-vtx_top on the final netlist of top_eco_e: 8 chains of 4,044-4,045 bits, 0 wrong, SCAN PASS (runs/top_route_g.rst)"
eco_chain_trial,vtx_top,eco,-0.467,-17.86,,,,,"trial of the ECO stage on the layout of top_route_h with its buffer chains (17, 358 buffers) removed after setup repair and repaired again: -0.467 ns (TNS -17.86) against -0.302 (TNS -8.40) without, 12 chains (227 buffers) strung again; not kept (runs/top_route_g.rst)"
top_drc_g,vtx_top,signoff,,,,,0,,"signoff run --only drc -j 5 on the finished layout of top_eco_e: drc passed, 3 of 3 items, 6,621 s (runs/top_route_g.rst)"
top_idle_breakdown,vtx_top,final,,,,,,,"idle run of top_power_g read again in OpenSTA, cell power summed by name: the tree builder's 344 buf_8 latency buffers (delaybuf_*_clk) 5.24 of 11.37 mW (runs/top_resize.rst)"
resize_a,vtx_top,resize,,,,,,,"attempts of the sizing round that stopped: EST-0104 after replace_cell, delay runs tuned with buf_4 (up to 0.277 ns late) and with cells taken out (FLW-0987), repair_timing signal 11 until repair_design ran first, and a run without chain removal at -0.944 ns stopped in its global route (runs/top_resize.rst)"
top_resize_b,vtx_top,resize,-0.557,-11.23,0.004,,0,,"first sizing round on 5_eco.odb of top_eco_e, 12 threads, 64 min: -1.947 as routed, -0.493 after setup sizing, -0.557 after hold repair (changed nets on placement estimates); 116 delay cells buf_2, 35 clock buffers buf_16, 372 chain buffers out, 121+61 cells sized, 155 hold buffers; DRT 0, antennas 0 (runs/top_resize.rst)"
top_signoff_h,vtx_top,signoff,-1.331,-43.26,-0.025,,,,"signoff run -j 9 of every check but drc and mutants on the layout of top_resize_b: 23 passed incl. LVS 13/13 and goals; open size, rtl, slack (132 setup endpoints; hold -0.025 fast on 17), clocks (440 ps on 88 pins, port skew 0.677), electrical (2 slew, 18 load pins), record (runs/top_resize.rst)"
top_flat_h,vtx_top,final,-1.449,-80.77,-0.162,,,,"make flat-timing on the layout of top_resize_b: func slow setup -1.449 / hold -0.036 ns, func fast hold -0.162 ns (TNS -39.2) at tile inputs, which the top's sign-off on the tile's fast view sees as met (runs/top_resize.rst)"
top_scan_h,vtx_top,final,,,,,,,"make scan-sim-vtx_top on the final netlist of top_resize_b: 8 chains of 4,044-4,045 bits, 0 wrong, SCAN PASS"
top_power_h,vtx_top,final,,,,,,,"make power-vtx_top on the final netlist of top_resize_b: 72.11 / 25.93 / 10.44 mW, idle 14.5% (pass, 15.6% before the round), quarter 36.0%, 100.0% gated, POWER PASS (runs/top_resize.rst)"
ci_458a8b8,both,ci,,,,,,,".ci/run in a fresh clone with an empty HOME on commit 458a8b8 (nice 19 beside the layout runs): 9 passed, 0 failed, 33 min 18 s"
top_view_probe,vtx_tile,final,,,,,,,"tile alone at fast, hold constraint at pair_in_electron[68]: 0.569 ns as in its Liberty view, 0.630 with 0.2 ns clock slew, 0.684 with the 5% derate too, against 0.682 in flat timing (runs/top_resize.rst)"
top_drc_h,vtx_top,signoff,,,,,0,,"signoff run --only drc -j 5 on the finished layout of top_resize_b: drc passed, 3 of 3 items, 7,543 s (runs/top_resize.rst)"
top_resize_c,vtx_top,resize,-0.684,-15.27,0.004,,0,,"second sizing round on the routed result of top_resize_b (make resize2-vtx_top, 10 threads, 65 min): -1.331 as routed, -0.433 after setup sizing, -0.684 after hold repair; 52 hold buffers, 31 tile-input delay cells; DRT 0, one net over the antenna ratio after three rounds of diodes (runs/top_resize.rst)"
top_signoff_i,vtx_top,signoff,-0.695,-19.36,-0.083,,,,"sign-off of top_resize_c, cut off after 22 checks: setup -0.695 ns on 73 endpoints, hold -0.083 ns fast on 332 (tile inputs) and -0.038 slow, antenna FAIL (one net at 253.9 against 200); not the judged layout (runs/top_resize.rst)"
ci_772122a,both,ci,,,,,,,".ci/run in a fresh clone with an empty HOME on commit 772122a: 9 passed, 0 failed, 11 min 44 s"
top_view_margins,vtx_tile,final,,,,,,,"tile views at the top's margins (abstract.tcl, ABSTRACT_MARGINS=1): hold constraint at pair_in_electron[68] at fast 0.534/0.569 ns plain, the same with set_timing_derate (ignored by write_timing_model), 0.572/0.607 with 0.10 ns clock slew, 0.590/0.621 with 0.88 capacitance as well (runs/top_closure.rst)"
closure_dev,vtx_top,closure,-0.647,-18.45,0.016,,,,"closure round on the routed database of top_resize_c with sign-off's SPEF, stopped before legalization, 8 threads: fast hold as routed -0.121 ns with the margin views and corner scales (sign-off -0.083 + 0.038 of view slew); 4 tile clock buffers (0.049-0.053 ns at the pins), 77 far-sink buffers, 2 gate buffers, 33 cells sized, 948 tile-input delay cells (runs/top_closure.rst)"
top_closure_a,vtx_top,closure,-0.648,-17.92,0.015,,0,,"closure stage of commit 94f0275 on the routed database of top_resize_c, 10 threads, 40 min: -0.695 as routed, 52 cells sized on failing paths, 22 hold buffers, 940 tile-input delay cells, 77 far-sink and 2 gate buffers, 4 tile clock buffers, 1 antenna buffer; 5,714 nets routed again, DRT 0, 34 diodes, antennas 0 (runs/top_closure.rst)"
top_signoff_j,vtx_top,signoff,-0.639,-16.23,-0.0065,,,,"signoff run -j 8 of every check but drc and mutants on the finished layout of top_closure_a: 23 passed incl. LVS 13/13, antenna, power, IR; clocks met (124.5 ps slew at typ, port skew 0.452 ns at slow) and failed only for its stale pending row; open size, rtl, slack (setup 56 endpoints, hold -0.0065 fast on 1), electrical (9 slew pins on fanout63116 at 527.7 fF, 20 load pins), record (runs/top_closure.rst)"
top_power_j,vtx_top,final,,,,,,,"make power-vtx_top on the final netlist of top_closure_a: 72.62 / 25.98 / 10.33 mW, idle 14.2%, quarter 35.8%, 100.0% gated, POWER PASS"
rtl_counters_function,vtx_top,function,,,,,,,"signoff run --only lock,design,bench,coverage and --only mutants -j 3 on commit 7d56520 (branch rtl-ingest-counters): all pass, 64 cycles an event, lines 98.65%, branches 97.20%, mutants 29 of 30 / 19 of 20 control"
top_place_h,vtx_top,place,-0.427,-13.3,-0.666,,,,"synthesis to placement of commit 7d56520 (branch rtl-ingest-counters, each region's counters on their own flags), 6 threads: func slow before repair -0.427 ns (TNS -13.3) against -0.462 (TNS -26.5) in top_place_g; worst road builder step[0] into pair_a_dist, then scan_en into centre registers (runs/top_closure.rst)"
top_touchup_a,vtx_top,touchup,-0.639,-15.49,0.036,,0,,"touch-up stage of commit 08aa550 on the routed result of top_closure_a, 10 threads, 42 min: -0.639 / -0.007 as routed (sign-off's figures), 4 SRAM outputs buffered, 15 drivers and 5 path cells sized, 84 hold buffers, 440 tile-input delay cells; 5,391 nets routed again, DRT 0, 29 diodes, antennas 0 (runs/top_closure.rst)"
top_signoff_k,vtx_top,signoff,-0.637,-15.46,-0.0036,,,,"signoff run -j 7 of every check but drc and mutants on the finished layout of top_touchup_a: SIGNOFF PARTIAL, 24 passed incl. LVS 13/13, clocks (124.5 ps, port skew 0.448 ns), antenna, power, IR 0.75%; open size, rtl (tool row), slack (52 setup endpoints, hold -0.0036 fast at an SRAM input), electrical (2 slew pins by 3 ps, 12 load pins), record (runs/top_closure.rst)"
top_power_k,vtx_top,final,,,,,,,"make power-vtx_top on the final netlist of top_touchup_a: 72.66 / 25.99 / 10.32 mW, idle 14.2%, quarter 35.8%, 100.0% gated, POWER PASS"
top_scan_k,vtx_top,final,,,,,,,"make scan-sim-vtx_top on the final netlist of top_touchup_a: 8 chains of 4,044-4,045 bits, 0 wrong, SCAN PASS"
top_flat_k,vtx_top,final,-0.803,-41.1,-0.027,,,,"make flat-timing on the layout of top_touchup_a: func slow setup -0.803 / hold -0.002 ns, func fast hold -0.027 ns (TNS -0.374) inside the tiles at agree_cut[14]; tile edges setup +0.644, hold +0.139 slow / +0.035 fast (runs/top_closure.rst)"
ci_76971bd,both,ci,,,,,,,".ci/run in a fresh clone with an empty HOME on commit 76971bd (nice 5 beside the DRC and a routing run): 9 passed, 0 failed, 7 min 45 s"
top_mutants_k,vtx_top,function,,,,,,,"signoff run --only mutants -j 4 on the RTL of commit 9dc9179 at commit 76971bd: PASS, 29 of 30 caught (1 set aside), control 19 of 20 caught (1 proved equivalent); survivors road builder state == IDLE and feeder head_receiving without reset, as listed in the README"
top_drc_k,vtx_top,signoff,,,,,0,,"signoff run --only drc -j 4 on the finished layout of top_touchup_a: drc passed, 3 of 3 items, 6,292 s (runs/top_closure.rst)"
ci_d7c7145,both,ci,,,,,,,".ci/run in a fresh clone with an empty HOME on commit d7c7145: 9 passed, 0 failed, 6 min 59 s"
top_paths_k,vtx_top,signoff,-0.637,-15.46,,,,,"sign-off database and SPEF of top_signoff_k read in OpenROAD, stages of each failing path listed: weak drivers on 270-550 um of wire (nand4_1 1.738 ns, o21ai_1 0.800 ns) and the counters clocked 0.67 ns before p5_region (runs/top_wires.rst)"
top_wires_dev,vtx_top,wires,-0.342,-3.39,-0.012,,,,"wire round's steps on the sign-off database of top_signoff_k with its SPEF, up to the skew, not routed: -0.637 as routed, -0.501 after wire buffers, -0.439 after sizing, -0.342 after skew (runs/top_wires.rst)"
top_wires_a,vtx_top,wires,-0.588,-11.94,0.021,,0,,"wire stage (flow of commit 7a9a54a) on the routed result of top_touchup_a, 10 threads, 40 min: 384 wire buffers, 5 limit buffers, 7 cells sized, skew before the two counter gates, 9 hold buffers, 12 tile-input delay cells; -0.349 on estimates before routing, -0.588 / +0.021 as routed on its own extraction; 5,140 nets routed again to 0 violations, 30 diodes (runs/top_wires.rst)"
top_signoff_l,vtx_top,signoff,-0.588,-11.94,0.0208,,,,"signoff run -j 7 of every check but drc and mutants on the finished layout of top_wires_a: SIGNOFF PARTIAL, 24 passed incl. LVS 13/13, clocks, antenna, power, IR; open size, rtl, slack (64 endpoints), electrical (1 slew pin, 10 load pins at slow), record; hold met (runs/top_wires.rst)"
top_drc_l,vtx_top,signoff,,,,,0,,"signoff run --only drc -j 4 on the finished layout of top_wires_a: drc passed, 3 of 3 items, 6,890 s (runs/top_wires.rst)"
ci_2f35fdc,both,ci,,,,,,,".ci/run in a fresh clone with an empty HOME on commit 2f35fdc (nice 19 beside the wire rounds and a drc run): 9 passed, 0 failed, 9 min 21 s"
top_wires_b,vtx_top,wires,-0.678,-12.64,0.016,,0,,"second wire round (stage wires2, flow of commit 2f35fdc) on the routed result of top_wires_a, 10 threads: 90 wire buffers, 65 cells sized, no skew (room used), -0.622 on estimates, -0.678 / +0.016 as routed on its own extraction, 9 load pins over; not finished or signed off, the first round's result is kept (runs/top_wires.rst)"
top_signoff_m,vtx_top,signoff,-0.588,-11.94,0.0208,,,,"signoff run -j 7 of every check but drc and mutants on the layout of top_wires_a finished again after the second round's trial (make final-vtx_top with TOP_LAST_STAGE = wires): the same verdict and figures as top_signoff_l (runs/top_wires.rst)"
top_power_m,vtx_top,final,,,,,,,"make power-vtx_top SCRIPTS_THREADS=1 on the final netlist of top_wires_a: 72.85 / 26.04 / 10.34 mW, idle 14.2%, quarter 35.8%, 100.0% gated, POWER PASS"
top_scan_m,vtx_top,final,,,,,,,"make scan-sim-vtx_top on the final netlist of top_wires_a: 8 chains of 4,044-4,045 bits, 0 wrong, SCAN PASS"
top_flat_m,vtx_top,final,-0.761,-32.0,-0.023,,,,"make -j 4 flat-timing on the layout of top_wires_a: func slow setup -0.761 / hold +0.006 ns, func fast hold -0.023 ns (TNS -0.371) inside the tiles at agree_cut[14]; tile edges setup +0.475, hold +0.088 slow / +0.005 fast (runs/top_wires.rst)"
ci_f738768,both,ci,,,,,,,".ci/run in a fresh clone with an empty HOME on commit f738768 (nice 19 beside a routing run): 9 passed, 0 failed, 11 min 6 s"
top_route_i,vtx_top,route,,,,,,,"route stage of branch rtl-ingest-counters (commit 02d548a, clock nets without non-default rules), 4 threads, 4 h 22 min: detailed routing to 0 violations, then the flow's post-route antenna repair (329 nets, 627 diodes) passed the GRT-0183 stop of the first attempt, and the detailed routing after it stopped with DRT-0352 (input route guides are congested); no routed database"
top_rtl_n,vtx_top,signoff,,,,,,,"signoff run --only rtl -j 2 on the layout of top_wires_a (RTL of commit 9dc9179), tried again with the tool's version 1.6d: OPEN, 4 of 6 items, 663 registers and 4 tile inputs not paired, as in top_signoff_l; 214 s (runs/top_rebuild.rst)"
top_rtl_probe_n,vtx_top,synth,,,,,,,"signoff run --only rtl -j 2 with -D top naming a folder whose final netlist is the synthesized netlist of the RTL of commit 9c6e6ea (packed per-road distance registers, the feeder's tile round registered in place of its constant road number): PASS, 7 of 7 items, 18 of 59,637 compare points on 20,000 random cycles; 264 s (runs/top_rebuild.rst)"
top_function_n,vtx_top,function,,,,,,,"signoff run --only lock,design,bench,coverage -j 4 on the RTL of commit 9c6e6ea: 4 passed, bench 13 of 13, coverage 3 of 3, 64 cycles an event, decision latency 142 cycles"
top_mutants_n,vtx_top,function,,,,,,,"signoff run --only mutants -j 4 on the RTL of commit 9c6e6ea: PASS, 2 of 2 items, 369 s; survivors 27 (road builder state == IDLE) and 94 (feeder head_receiving without reset), the two of top_mutants_k"
tile_hold_n,vtx_tile,signoff,0.457,0.000,0.0459,0,0,585795,"tile rebuilt with a hold margin of 0.10 ns (commit 9c04c9f; make final-vtx_tile abstract-vtx_tile, 4 threads, 37 min; 650 hold buffers after the tree, 75 after global routing) and a whole signoff run -j 4: SIGNOFF PASS vtx_tile, 29 passed, 16 min; hold +0.0459 ns at fast (+0.0004 with 0.03 ns), setup +0.457 ns; LEF unchanged (runs/top_rebuild.rst)"
tile_scripts_n,vtx_tile,final,,,,,,,"scan shift simulation and power script on the tile of tile_hold_n: SCAN PASS (4 chains of 879 to 880 bits, 0 wrong); POWER PASS 82.00 / 23.88 / 2.98 mW full load, quarter, idle: idle 3.6%, quarter 29.1%, 94.6% gated"
top_antenna_strict_l,vtx_top,final,,,,,,,"the kit's antenna deck made stricter at run time (a diode counts only on its own net, no net is passed for a diode elsewhere), klayout -b 3 threads on the GDS of top_wires_a, 41 min: 3 nets over the cumulative ratio of 200 (Ant.b), at 200.6 to 201.3, gates at (1157.4, 1066.6), (1610.3, 779.4) and (2253.3, 2208.1) um (runs/top_rebuild.rst)"
top_place_n,vtx_top,place,-0.730,-36.5,-0.669,,,,"synthesis to placement of commit 9c6e6ea with the tile of tile_hold_n (make report-vtx_top, 6 threads): func slow before repair -0.730 ns (TNS -36.5 ns) against -0.427 in top_place_h; worst road builder step[1] into pair_a_dist (-0.73) and scan_en into the feeder's tile-3 registers (-0.65, a path that sign-off holds by case analysis); after the tree stage's repair -0.18 ns"
top_paths_n,vtx_top,final,-0.588,-11.94,,,,,"probe on the sign-off database of top_signoff_l at func slow: worst path of each of 124 endpoints within 0.15 ns of failing; after the counters, road builder beat into ev_p_pos (-0.367) and ev_e_pos (-0.246) through four hold delay cells, whose registers are clocked 1.02 ns after the road registers (runs/top_rebuild.rst)"
top_route_j,vtx_top,route,-2.25,-74.51,-0.74,0,,,"route stage of commit 18eb50c on the tree of commit 9c04c9f (12 threads), stopped by hand as detailed routing began: global route without overflow, clock balance on the global routes with sinks from 4.213 to 6.852 ns against a target of 5.320, setup repair to -0.207 ns, then hold repair left -0.682 ns at ev_e_pos[60] and took setup to -2.25 ns (TNS -74.51); the antenna check on the repaired global routes found 139 nets, 163 jumpers, 1 net left (runs/top_rebuild.rst)"
top_late_j,vtx_top,route,,,,,,,"probe on the global route of top_route_j: 254 of the sinks after 5.6 ns are behind the road builder's beat gate (latest 6.852 ns), 10 behind the counters' gates (5.710) and 9 behind the centre gates (5.670) (runs/top_rebuild.rst)"
top_function_o,vtx_top,function,,,,,,,"signoff run --only lock,design,bench,coverage -j 4 on the RTL of commit 4b449e1 (a clock gate for each event-position lane): 4 passed, 64 cycles an event, decision latency 142 cycles"
top_mutants_o,vtx_top,function,,,,,,,"signoff run --only mutants -j 4 on the RTL of commit 4b449e1: PASS, 2 of 2 items, 341 s; survivors 27 and 94, as in top_mutants_n"
top_trim_probe_n,vtx_top,final,-0.59,-9.74,0.02,,,,"probe of hold_trim.tcl on the sign-off database of top_signoff_l, slow and fast corners with the sign-off parasitics (3 threads): 39 hold delay cells on the 64 failing setup paths, 11 with more hold slack than their delay and 0.05 ns removed; TNS -11.94 to -9.74 ns, worst setup (counters) and hold (+0.02 ns) unchanged; removed cells' nets timed without their new wire (runs/top_rebuild.rst)"
top_place_o,vtx_top,place,-0.737,-18.0,-0.664,,,,"synthesis to placement of commit 4b449e1 with the tile of tile_hold_n (make report-vtx_top, 6 threads): func slow before repair -0.737 ns (TNS -18.0 ns); worst road builder step[1] into pair_a_dist (runs/top_rebuild.rst)"
top_cts_o,vtx_top,cts,-0.04,,0.04,,,,"tree stage of commit 4b449e1, 6 threads, 6 min: balance 18,310 sinks from 2.956-4.397 to 3.504-4.283 ns (98% at 3.942), 1,267 hold buffers on placement estimates"
top_route_o,vtx_top,route,-4.27,-62.05,-0.79,0,0,,"route stage of commit 18eb50c on the tree of top_cts_o, 12 threads, 62 min: sinks 3.838-5.659 ns on the global routes, setup repair to -0.519 ns, hold repair on the global routes then -4.27 ns (TNS -62.05), -0.815 ns hold left at a scan input; detailed routing 0 violations in 16 min, own antenna rounds 323 and 20 diodes, 0 congested guides, 0 nets over the rule (runs/top_rebuild.rst)"
top_hold_chain_o,vtx_top,route,-4.16,,,,,,"probe of 5_1_grt_repaired.odb of top_route_o on placement estimates: worst setup arm_q into g_road[4].g_lp[4].found_q through nine dlygate4sd3_1 hold cells with +1.10 to +2.24 ns of hold at fast; none in the tree stage's database (runs/top_rebuild.rst)"
top_eco_o,vtx_top,eco,-0.868,-9.40,-0.134,,0,,"ECO stage of commit fd2bb7c on the layout of top_route_o, 12 threads, 36 min: as routed -4.033 / -0.512 ns (TNS -168.02) on its own extraction; hold_trim removed 39 of 63 delay cells on 393 failing paths; setup repair to +0.033 ns on estimates; after the ECO route -0.868 / -0.134 ns (TNS -9.40), changed nets on placement estimates (runs/top_rebuild.rst)"
top_resize_o,vtx_top,resize,,,,,,,"sizing rounds and closure round of the chain after top_eco_o (make wires-vtx_top, still running at the record): inputs as routed read -1.665 / +0.003 ns (TNS -22.88) for the first sizing round, -1.242 / -0.041 (TNS -6.91) for the second, -1.691 / -0.051 (TNS -23.48) for the closure round; results of these stages were not yet read"
tile_rebuild_p,vtx_tile,final,0.457,0,0.0459,0,0,585795,"the tile rebuilt from the committed files on a new machine (make final-vtx_tile abstract-vtx_tile, 4 threads, 28 min) and signoff run signoff/vtx_tile.toml -j 5: SIGNOFF PASS, 29 passed, setup +0.45675 and hold +0.045948 ns as in tile_hold_n; scan shift pass, power 82.00 / 23.88 / 2.98 mW (idle 3.6%, quarter 29.1%, 94.6% gated)"
top_function_p,vtx_top,function,,,,,,,"signoff run --only lock,design,bench,coverage,mutants -j 6 on the road builder's registered x-seed energy (commit 3c0d477): PASS, mutants 272 s, survivors 27 and 94 as before"
top_place_p,vtx_top,place,-1.408,-62.0,-0.663,,,,"synthesis to placement of commit 3c0d477 (make report-vtx_top): func slow before repair -1.408 ns (TNS -62.0); the step into pair_a_dist is gone from the list; worst from the collector's engine_acc through its accumulator selects (-1.408, -0.901 into num_x), the road builder's region flag into pair_b_pos (-0.657) and scan_en (-0.541); placement buffers of buf_1 at 1.19 ns of slew on engine_acc's fanout (runs/top_rebuild.rst)"
top_cts_p,vtx_top,cts,-1.25,,0.04,,,,"tree stage of commit 520147f on top_place_p, 6 threads, 24 min: balance target 4.044 ns, latest register 4.535 ns, 751 delay cells; the 230 latest registers in the road builder's g_centre branches, one behind a buf_8 that drove a split copy 1.66 mm away at 1.35 ns of slew; stopped for the relay change (runs/top_rebuild.rst)"
top_relay_probe_p,vtx_top,cts,,,,,,,"probe of relay buffers on the tree of top_cts_p (clock_fanout::relay, placement estimates, 2 threads): latest register 4.536 ns before; 1,000 um: 23 relays, latest 4.252, 98% 4.028; 800 um: 74 relays, latest 4.532; 500 um: 546 relays, latest 7.291 (runs/top_rebuild.rst)"
top_place_q,vtx_top,place,-0.315,-9.275,-0.666,,,,"synthesis to placement of the RTL with copies of engine_acc and of region (commit d415afd; built in a side folder and taken over for the chain), make report-vtx_top: func slow before repair -0.315 ns (TNS -9.275); worst pair_c_x into pair_d_centre, then scan_en (-0.19); 110,287 cells, 78.7% of the core with the macros (runs/top_rebuild.rst)"
top_function_q,vtx_top,function,,,,,,,"signoff run --only lock,design,bench,coverage,mutants -j 6 on the RTL with copies of engine_acc and region (commit d415afd): PASS, mutants 268 s, survivors 27 and 94 as before"
top_cts_q,vtx_top,cts,,,,,,,"tree stage of commit 40a724f on top_place_q, 6 threads: 22 relays, then the balance's first insert_buffer stopped on STA-2300 (vertex scan_lockup_3_14/D level 60 != bfs level 50) after 3.5 min; the graph is now built anew after the relays (runs/top_rebuild_p.rst)"
top_cts_r,vtx_top,cts,-0.04,,0.03,,,,"tree stage of commit 6b190c6 on top_place_q, 6 threads, 7 min: 22 relays at 1,000 um, balance target 4.123 ns, 827 delay cells, registers 3.565-4.478 ns (98% 4.094); after repair -0.04 / +0.03 ns on placement estimates, 54 hold buffers; the 214 latest registers in the road builder's g_centre branches, whose gated trees run up to 800 um north and back (runs/top_rebuild_p.rst)"
top_route_r,vtx_top,route,-1.05,-15.75,-0.24,0,0,,"route stage of commit 520147f's routing scripts on the tree of top_cts_r, 12 threads, 77 min: sinks 4.193-6.484 ns on the global routes (98% 5.531), balance 788 delay cells to 4.913-6.454; func -2.96 / -1.13 ns before repair, -1.05 / -0.24 (TNS -15.75) after setup repair and shift hold repair (func hold left to the ECO stage), -4.27 in top_route_o; 0 nets over the antenna rule on the global routes; detailed routing 0 violations; own antenna rounds 140, 16, 2, 2, 2 nets (244, 34, 5, 3, 3 diodes), 0 nets left after the fifth (runs/top_rebuild_p.rst)"
top_eco_r,vtx_top,eco,-0.716,-14.66,-0.445,,0,,"ECO stage of commit 616c9b9 on the layout of top_route_r, 12 threads, 38 min: as routed -2.330 / -0.704 ns (TNS -95.91) on its own extraction (top_eco_o: -4.033 / -0.512, TNS -168.02); 98 driver buffers, 4 hold delay cells trimmed, setup repair to -0.494 on estimates (355 endpoints), 245 hold buffers with -0.294 ns left at scan_lockup_1_7/D, 6 delay cells at tile inputs; after the ECO route of 6,368 nets -0.716 / -0.445 ns (TNS -14.66), changed nets on placement estimates, 1 net over the antenna rule (runs/top_rebuild_p.rst)"
top_closure_r,vtx_top,closure,-0.603,-8.59,-0.542,,0,,"closure round of commit 616c9b9 on the ECO stage's result of top_eco_r (sizing rounds left out), 10 threads, 40 min: as routed at sign-off's scale -1.114 / -0.079 ns (TNS -42.24), tile views at the top's margins; 1 antenna buffer, 4 tile clock buffers, 129 buffers for far clock sinks, 3 clock gates buffered; 254 cells sized on failing paths, 26 drivers sized, 491 delay cells at tile inputs: -0.597 / +0.032 (TNS -11.06) on estimates; after its route -0.603 / -0.542 (TNS -8.59) with changed nets on estimates (runs/top_rebuild_p.rst)"
top_touchup_r,vtx_top,touchup,-0.656,-6.75,0.025,,0,,"touch-up of commit 855cbf4 on top_closure_r, 10 threads, 37 min: as routed at sign-off's scale -1.207 / -0.079 ns (TNS -21.72); 4 SRAM outputs buffered, 17 drivers sized up (-0.977, TNS -11.87), 33 cells sized on failing paths, 531 delay cells at tile inputs: -0.656 / +0.025 ns (TNS -6.75) on estimates; antenna rounds after its route 15 and 1 nets; finished from this result (TOP_LAST_STAGE = touchup, wire round not run) (runs/top_rebuild_p.rst)"
top_final_r,vtx_top,final,,,,,,,"finishing of the touch-up's result of top_touchup_r (make final-vtx_top, 8 threads, 6 min): fill, report and GDS; picture doc/img/vtx_top_routed.png made from its 6_final database"
top_signoff_r,vtx_top,signoff,-0.663,-6.32,0.0033,,,,"signoff run -j 7 of every check but drc and mutants on the finished layout of top_touchup_r (RTL d415afd), 20 min: SIGNOFF FAIL, 23 passed incl. LVS 13/13, equiv, gatesim, antenna, routing, power, IR 0.751% / 0.696%; failed rtl (only its pending row, which nothing failed under: removed) and clocks (port skew 0.590 ns at slow at rd_addr[18], against 0.5); open size (78,607 cells), slack (32 endpoints), electrical (4 slew pins, 8 load pins at slow), record; hold met at every corner; clock-pin slew 109.36 ps at typ (runs/top_rebuild_p.rst)"
top_rtl_probe_r,vtx_top,signoff,,,,,,,"signoff run --only rtl -D top=<folder with the synthesized netlist of top_place_q as 6_final.odb>: 7 of 8 items passed, the eighth the pending row with nothing under it (228 s)"
top_scan_r,vtx_top,signoff,,,,,,,"make scan-sim-vtx_top on the layout of top_touchup_r (1 thread): SCAN PASS, 8 chains of 4,048 to 4,049 bits, 0 wrong, 320 s"
tile_place_p,vtx_tile,place,0.653,0.000,0.284,,,519016,"make report-vtx_tile on the placed tile of tile_rebuild_p (flow mode, ideal clock, before the tree): slow +0.653 ns, fast hold +0.087 ns; 36,825 cells at 59.9% of the core"
top_flat_r,vtx_top,signoff,-0.816,-24.558,-0.043,,,,"make -j 4 flat-timing on the sign-off netlists of top_signoff_r and the tile's (4 sessions, 3 min each): FLAT FAIL; func slow setup -0.816 ns (TNS -24.558), hold -0.000; func fast hold -0.043 ns (TNS -0.052) at g_centre[6].centre_q[0][5], -0.009 at g_ring[0].pos_q[46]; tile edges setup +0.881, hold +0.113 slow / +0.018 fast; shift meets setup, same hold figures"
top_clock_r,vtx_top,signoff,,,,,,,"make clock-report on the sign-off netlists of top_signoff_r: CLOCK FAIL; utilization tile 67.6%, top 63.8% of the core less macros, tiles and halos (final); top registers 4.138-5.339 ns at slow; tiles' mean against the top's +31 to +150 ps at slow, +122 to +179 at fast (u_tile_0, u_tile_1 over 150); SRAM read clock pins within 94 ps but u_hit_buffer_1y B_CLK at 286 ps (slow)"
top_power_r,vtx_top,signoff,,,,,,,"make power-vtx_top SCRIPTS_THREADS=1 on the layout of top_touchup_r, 30 min: POWER FAIL; 73.99 / 27.16 / 11.47 mW at full load, quarter rate and idle; idle 15.5% (at most 15%), quarter 36.7%, 100.0% gated (18,307 of 18,313); idle clock power 11.31 mW"
top_pending_r,vtx_top,signoff,,,,,,,"signoff run --only clocks,rtl -j 3 after the pending list's update: rtl PASS 7 of 7 (452 s), clocks OPEN 9 of 10 (port skew row), SIGNOFF PARTIAL"
top_drc_r,vtx_top,signoff,,,,,0,,"signoff run --only drc -j 4 on the finished layout of top_touchup_r: PASS drc, 3 of 3 items, 7,256 s (tile and SRAMs black boxes; density not checked)"

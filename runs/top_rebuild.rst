.. ============================================================================
.. top_rebuild.rst   RTL forms, tile hold margin and the top's rebuild
.. ============================================================================

##############################################################################################
Runs top_rtl_n, top_rtl_probe_n, top_function_n, top_mutants_n, tile_hold_n, tile_scripts_n,
top_antenna_strict_l, top_place_n
##############################################################################################

These runs prepare a full rebuild of the top on the RTL of branch
``rtl-ingest-counters`` (each region's counters on their own flags, runs
top_place_h and top_route_i in ``runs/top_closure.rst`` and
``runs/top_wires.rst``), with two further RTL changes and a tile that
leaves more hold margin.

1 The rtl check, tried again (top_rtl_n)
========================================

``signoff run signoff/vtx_top.toml --only rtl`` on the layout of
top_wires_a, with the tool's version 1.6d, gave the result of
top_signoff_l again (214 s)::

    OPEN  rtl          4 of 6 items passed, 214 s
          fail registers: 663 of 18906 registers' next states differ from the RTL:
               u_road_builder.g_stage_1[0].dist_q[1][0], ...
          fail macros: 4 of 4428 macro inputs differ from the RTL:
               u_tile_3/pair_in_index[3], u_tile_3/pair_in_index[4],
               u_tile_2/pair_in_index[4], u_tile_1/pair_in_index[3]

2 Two RTL forms that the check could not pair (top_rtl_probe_n)
===============================================================

Both causes that the pending row names lie in how two registers were
written, and both have a form that keeps the function:

- The road builder's per-road distance registers of each layer and
  projection (``g_stage_1[*].dist_q``) were an unpacked array of eight
  17-bit words, which synthesis treated as a memory and reshaped, so that
  the netlist's ``dist_q[1][0..16]`` held the RTL's ``dist_q[4]``. They are
  now a packed ``logic [7:0][16:0]``, with the same reads and writes.
- The feeder's electron stage of each tile registered the tile's road
  number (``index_q``), which is a constant of the tile and, for the tiles
  that take a second road from the store, of the round. Registers without
  a reset that only ever load a constant are tied by synthesis and start
  at 0 in the check. Only the round (``store_q``) is registered now, and
  the road number is formed from it.

The check ran on the synthesized netlist of that RTL (commit 9c6e6ea),
given to the tool as the final netlist of a scratch folder with
``-D top=FOLDER``::

    PASS  rtl          7 of 7 items passed, 264 s
          note: not a full proof: 18 of 59637 compare points rest on 20000 random cycles
          note: nothing fails under the pending row vtx_top:rtl in signoff 1.6d: remove the row if its fault is mended

The row stays until the check passes on the final netlist of a layout of
this RTL. Bench and coverage pass on it (top_function_n: 64 cycles an
event, decision latency 142 cycles), and mutants too (top_mutants_n, 369 s,
with the two survivors of top_mutants_k, which the README lists).

3 The tile's hold margin (tile_hold_n, tile_scripts_n)
======================================================

Flat timing of the wire round's layout read -0.023 ns of hold at fast
inside the tiles, from ``u_label_delay`` into ``agree_cut[14]``
(top_flat_m), where the tile's own sign-off left +0.0004 ns. On that path
the launch branch of the tile's tree passes the tile gate and a stage gate
(``sg13g2_slgcp_1``), 0.73 ns from the tile's clock buffer to the
register, and the capture branch a chain of fourteen ``buf_16`` delay
cells, 0.93 ns, so that the derate acts on branches that the two registers
do not share (clock reconvergence pessimism took back 0.147 ns, the
shared part), and the tile's clock edge as the top drives it moves both. The tile's flow now repairs hold to 0.10 ns
(``HOLD_SLACK_MARGIN``, 0.03 before): 650 hold buffers after the tree and
75 after global routing, 37 min at 4 threads to the views. Sign-off of
the rebuilt tile::

    SIGNOFF PASS vtx_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    figures: setup_slack_ns=0.45675 hold_slack_ns=0.045948 cell_area_um2=5.858e+05

(+0.508 and +0.0004 ns, 578,659 um2 before), drc included, 16 min at
-j 4. The tile's LEF is unchanged byte for byte; its Liberty views change,
so the top is built again from synthesis. runs/signoff.csv carries the
new figures. The tile's scan shift simulation passes (4 chains of 879 to
880 bits) and its power script gives 82.00 / 23.88 / 2.98 mW, idle 3.6%,
quarter 29.1%, 94.6% of flip-flops gated.

4 A stricter antenna reading of the current GDS (top_antenna_strict_l)
======================================================================

The kit's antenna deck passes a gate's net when a diode stands anywhere
on it and counts a driver that only a higher metal joins, so a net across
a tile's edge can pass there while its metal is collected before the
driver joins. A copy of the deck made at run time (a diode counts only
where it is, and the ratio is taken as if no other diode were on the net)
was run on the GDS of top_wires_a with klayout -b at 3 threads (41 min).
It reports three nets over the cumulative ratio of 200 (Ant.b), at 200.6
to 201.3, none of them across a tile's edge:

- a hold delay cell ``hold57733`` at (1157.4, 1066.6) um, driven by an
  ``o21ai_1``, on Metal2 (201.2);
- the scan input of ``u_road_builder.g_road[7].g_lp[0].pos_q[14]`` at
  (1610.3, 779.4) um, on Metal3 (201.3);
- ``u_road_builder.g_centre[2].centre_q[0][1]`` at (2253.3, 2208.1) um, on
  Metal3 (200.6).

The sign-off tool's antenna and drc checks pass this layout. The reading
is a probe, not a project check; the three nets stay listed as a
weakness, and the rebuilt layout is to be read the same way.

5 Placement of the new RTL (top_place_n)
========================================

Synthesis to placement of commit 9c6e6ea with the rebuilt tile's views
(6 threads; place 10 min, tree 6 min): func slow before repair -0.730 ns
(TNS -36.5 ns), against -0.427 ns in top_place_h on the RTL before the two
forms above. The worst endpoints are the road builder's ``step[1]`` into
``pair_a_dist[0][*]`` (-0.73 ns) and ``scan_en`` into the feeder's tile-3
registers (-0.65 ns), which sign-off holds at 0 by case analysis in func.
The tree stage's repair left -0.18 ns. The placement is not the same as
top_place_h's (other views and netlist), and the figure moved by 0.3 ns
with it.

6 The next paths on the wire round's layout (top_paths_n)
=========================================================

With the counter paths gone on the new RTL, the next failing paths of
the wire round's layout (top_signoff_l) decide what the rebuilt top must
still mend. Its sign-off database was read in OpenROAD with the func
constraints at slow, and the worst path of every endpoint within
0.15 ns of failing listed (124 endpoints). Besides the 40 counter paths
(-0.588 ns)::

    start                                       end                                worst    endpoints
    u_road_builder.beat                         u_road_builder.ev_p_pos            -0.367   14
    u_road_builder.beat                         u_road_builder.ev_e_pos            -0.246   10
    u_road_builder.conv_y                       u_road_builder.pair_d_centre       -0.165   17
    u_hit_buffer.u_hit_buffer_3x (SRAM B_DOUT)  u_hit_buffer.g_port.read_data      -0.164    2
    u_road_builder.step                         u_road_builder.pair_a_dist         -0.056    4
    u_collector.engine_acc                      u_collector.num_x                  -0.036    8
    u_ingest.p5_gain_high                       u_ingest.p6_calibrated             -0.009    2

The worst of them, ``beat[2]`` into ``ev_p_pos[73]``, carries four hold
delay cells (``sg13g2_dlygate4sd3_1``, 0.65 to 0.70 ns each at slow) that
serve the short paths from the road registers ``g_road[*].pos_q`` into the
same mux. Those paths need them because the event registers are clocked
late: at slow, ``ev_p_pos[73]`` receives its clock at 4.983 ns and
``g_road[15].g_lp[1].pos_q[9]`` at 3.961 ns. On the beat gate's branch,
``clkbuf_leaf_23_clk`` (``buf_4``) drives 0.293 pF at 0.430 ns of slew,
the gate's output takes 0.674 ns, and ``clock_split_159`` (``buf_8``)
0.922 ns behind a ``buf_8`` that drives 0.500 pF. The same hold path
then has +1.590 ns at slow. A faster beat branch would let those delay
cells go and give the setup path back about 2.7 ns; the rebuilt top is
to be read for such branches once it is routed.

7 Routing of the new RTL, stopped (top_route_j, top_late_j)
===========================================================

The route stage with the antenna changes of commit 18eb50c ran on the
tree of the new RTL (12 threads). Global routing ended without overflow.
Its own clock balance on the global routes read::

    clock_balance: before: 18310 sinks, earliest 4.213, mean 4.787, 98% 5.320, latest 6.852 ns
    clock_balance: after: 18310 sinks, earliest 4.586, mean 5.238, 98% 5.457, latest 6.858 ns

and the repairs::

    grt_repair: func before repair             -2.86 / -1.29 ns   TNS -470.42
    setup repair                               -0.207 ns, 433 buffers, 652 cells sized
    hold repair                                -0.682 ns left at u_road_builder.ev_e_pos[60] (RSZ-0064), 98 hold buffers
    grt_repair: func after repair              -2.25 / -0.74 ns   TNS -74.51
    antennas on the repaired global routes     139 nets, 163 jumpers, 1 net left

The balance only delays early branches, so the sinks that the global
routes make late stay late. A probe on the global route (top_late_j)
found 254 of the sinks after 5.6 ns behind the road builder's single beat
gate, up to 6.852 ns, which clocks the 256 event position registers and
the road number across the road builder; 10 more behind the counters'
gates (5.710 ns) and 9 behind the centre gates (5.670 ns). Those
registers capture from the road registers, so hold there asks for more
than 1.5 ns of delay, which the hold repair put on paths that setup
needs. The run was stopped as detailed routing began. The event position
registers now have a clock gate for each layer and projection (commit
4b449e1, bench and coverage pass, top_function_o), so that each gate
clocks 32 registers beside their road registers, and the top is built
again from synthesis.

8 The top of the new RTL to placement, tree and routing (top_place_o, top_cts_o, top_route_o)
=============================================================================================

Synthesis to the tree of commit 4b449e1 with the tile of tile_hold_n
(place 10 min and tree 6 min at 6 threads): func slow at placement
before repair -0.737 ns (TNS -18.0 ns), the road builder's ``step[1]``
into ``pair_a_dist`` again the worst (-0.58 ns and below on the next
endpoints). The tree stage's balance on placement estimates::

    clock_balance: before: 18310 sinks, earliest 2.956, mean 3.520, 98% 3.967, latest 4.397 ns
    clock_balance: after: 18310 sinks, earliest 3.504, mean 3.836, 98% 3.942, latest 4.283 ns

and on the global routes of the routing stage::

    clock_balance: before: 18310 sinks, earliest 3.838, mean 4.417, 98% 4.742, latest 5.659 ns
    clock_balance: after: 18310 sinks, earliest 4.319, mean 4.697, 98% 4.834, latest 5.761 ns

so the latest sinks now end 0.93 ns after the target (1.53 ns with the
single beat gate, top_route_j; 0.91 ns on the judged layout's route
stage). The routing stage (12 threads, global route 8 min, the rest
54 min)::

    grt_repair: func before repair             -4.37 / -0.88 ns   TNS -377.95
    setup repair                               -0.519 ns, 212 buffers, 543 cells sized
    hold repair under func                     890 passes, -0.815 ns left at hit_valid[5]/SCD (RSZ-0064)
    grt_repair: func after repair              -4.27 / -0.79 ns   TNS -62.05
    antennas on the repaired global routes     99 nets, 129 jumpers, 0 nets left
    first detailed routing                     0 violations, 16 min
    drt_antenna: round 1                       323 diodes, 0 congested guides, routed to 0 violations
    drt_antenna: round 2                       20 diodes, 0 congested guides, routed to 0 violations
    drt_antenna: 2 rounds, 0 nets over the antenna rule

The detailed routing after the antenna rounds met no DRT-0352: no guide
came out congested, and the block's own rounds stood where the flow's
had stopped. The hold repair on the global routes made setup worse
again: on the repaired database read with placement estimates
(top_hold_chain_o), the worst setup path, ``g_stage_1[4].arm_q`` into
``g_road[4].g_lp[4].found_q`` (-4.16 ns), passes nine
``sg13g2_dlygate4sd3_1`` cells that the repair put after each gate of the
road's match logic, while the hold paths through them have +1.10 to
+2.24 ns at fast there. None of them was in the tree stage's database.
The ECO stage, the first on the routed layout's own extraction, now
takes out such cells first (``hold_trim.tcl``, section 6 and
top_trim_probe_n) before its setup and hold repairs.

9 The repair stages of the new RTL's top (top_eco_o, top_resize_o)
==================================================================

The ECO stage (12 threads, 36 min) read the routed layout on its own
extraction at -4.033 / -0.512 ns (TNS -168.02). Its new first step took
out 39 of the 63 hold delay cells on the 393 failing setup paths; timed
with their nets on placement estimates, setup then read -11.312 ns, and
its setup repair brought it to +0.033 ns on those estimates. After its
hold repair and the route of 6,415 nets: -0.868 / -0.134 ns (TNS -9.40),
changed nets still on estimates. The chain went on through the sizing
rounds and the closure round (make wires-vtx_top); their inputs, each the
previous stage's routed result on its own extraction, read -1.665 ns
(TNS -22.88), -1.242 ns (TNS -6.91) and -1.691 ns (TNS -23.48). The
touch-up, the wire round, finishing and sign-off of this layout had not
run when this record was written.

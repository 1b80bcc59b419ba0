.. ============================================================================
.. top_rebuild_p.rst   Rebuild on a new machine: placement selects, clock relays
.. ============================================================================

##############################################################################################
Runs tile_rebuild_p, top_function_p, top_place_p, top_cts_p, top_relay_probe_p, top_place_q,
top_function_q and the chain after them
##############################################################################################

The build folder was empty at the start of these runs, so both levels
were built again from the committed files. Between the tile and the
top's synthesis the road builder's x-seed energy became a register
(commit ``3c0d477``), and the routing stage stopped repairing func hold
on the global routes (commit ``520147f``).

1 The tile, rebuilt (tile_rebuild_p)
====================================

``make -f flow/flow.mk final-vtx_tile abstract-vtx_tile`` (4 threads,
28 min) and ``signoff run signoff/vtx_tile.toml -j 5`` (16 min) gave the
figures of tile_hold_n again, to the last digit::

    figures: ... cell_area_um2=5.858e+05 ... setup_slack_ns=0.45675 hold_slack_ns=0.045948
    SIGNOFF PASS vtx_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

``make scan-sim-vtx_tile power-vtx_tile``: SCAN PASS (4 chains of 879 and
880 bits) and POWER PASS (81.9975 / 23.8827 / 2.9841 mW; idle 3.6%,
quarter 29.1%, 94.6% of flip-flops gated).

2 The x-seed energy as a register (top_function_p, top_place_p)
===============================================================

The placed worst path of top_place_o, ``step`` into ``pair_a_dist``,
ran through an eight-way select of the x seed's energy, a subtraction and
a negation. The energy is now selected a cycle ahead, for the step that
comes next, into ``energy_x_q``, and both differences are formed side by
side. A region's seeds stay unchanged from the cycle that starts it until
it is released (the ingest sets ``region_full`` after its last seed write
and clears it on the release), so the register holds the same value that
the select gave. Bench, coverage and mutants pass (top_function_p; the
same two survivors, 27 and 94).

Placed (``make report-vtx_top``, func slow, ideal clock, before
repair)::

    slow   setup WNS   -1.408  TNS    -62.019  hold WNS   -0.663  TNS -198.686

The step path is gone from the list. The worst endpoint groups
(``place_paths.tcl``-style probe, worst endpoint of each group):

====================================================================  =========
group                                                                 worst ns
====================================================================  =========
collector ``engine_acc`` into ``prim_data``                            -1.408
collector ``engine_acc`` into ``num_x``                                -0.901
road builder ``region`` into ``pair_b_pos``                            -0.657
``scan_en`` into the road builder's ``dist_q`` scan enables            -0.541
road builder ``pair_c_x`` into ``pair_d_centre``                       -0.237
====================================================================  =========

The engine_acc path passes a buf_16, a buf_8 and four buf_1 that the
placement's repair strung on its fanout (one buf_1 drives 0.188 pF at
1.19 ns of slew) before the accumulator selects: both flags drive every
select of their records, several hundred pins each.

3 The clock relays (top_cts_p, top_relay_probe_p)
=================================================

The tree stage of top_place_p balanced 18,330 sinks to a target of
4.044 ns (751 delay cells), but its latest register stayed at 4.535 ns.
The 230 latest registers were the road builder's ``g_centre`` branches.
Traced from ``g_centre[3].centre_q[1][5]``::

    4.341  0.081  clock_split_188     buf_8  at 2062 2196
    3.932  1.347  clkbuf_3_4_0_u_road_builder.g_centre[3].centre_clk  buf_8  at 1471 1126

(arrival and slew at the input of each cell, ns). The slow-leaf split
puts each copy of a buffer at its group's centre, on the buffer's own
input net, so the long wire moved one level up: a buf_8 drove a copy
1.66 mm away at 1.35 ns of slew. ``clock_fanout::relay`` gives each clock
load more than a set distance from its driver a relay buffer on the way
(tiles' and SRAMs' clock pins keep their feeds). Tried on the finished
tree of top_cts_p (placement estimates):

==========  ========  ===================  =============
distance    relays    latest register ns   98% ns
==========  ========  ===================  =============
none        0         4.536                4.030
1,000 um    23        4.252                4.028
800 um      74        4.532                4.030
500 um      546       7.291                n/a
==========  ========  ===================  =============

At 500 um every short hop gained a buffer level. The tree stage now runs
the relays at 1,000 um after the slow-leaf split and before the balance
(commit ``40a724f``); top_cts_p was stopped during the routing stage.

4 Copies of the select flags (top_place_q, top_function_q)
==========================================================

The collector's ``engine_acc`` and the road builder's ``region`` each get
copies, reset and toggled alike: ``engine_acc_math`` for the multiplier
operands, ``engine_acc_pack`` for the primitive fields, ``region_read``
for the read selects and ``region_seed[a][q]`` for each arm's and
projection's seed selects. Synthesis keeps them apart, since each copy's
next state is its own inverse. Placed, on a side folder whose synthesis,
floorplan and placement the chain then took over (their inputs hash the
same)::

    slow   setup WNS   -0.315  TNS     -9.275  hold WNS   -0.666  TNS -201.405

110,287 cells (98,821 without buffers) at 78.7% of the core with the
macros. The worst paths left are ``pair_c_x`` into ``pair_d_centre``
(-0.315 ns), ``scan_en`` into the feeder's ring scan enables (-0.19 ns),
``conv_x`` into ``pair_d_centre`` (-0.143 ns) and the collector's
``num_x`` into its divider remainder (-0.131 ns).

5 The tree with relays (top_cts_q, top_cts_r)
=============================================

The first tree stage with relays (top_cts_q) stopped in the balance's
first ``insert_buffer``::

    [ERROR STA-2300] vertex scan_lockup_3_14/D level 60 != bfs level 50

The relays are made by database edits, after which the timing graph's
levels no longer matched; the stage now builds the graph anew
(``sta::network_changed``) after them. top_cts_r (7 min at 6 threads)::

    clock: 22 relay buffers on far clock loads
    clock_balance: before: 18337 sinks, earliest 2.995, mean 3.648, 98% 4.123, latest 4.542 ns
    clock_balance: 827 delay cells
    clock_balance: after: 18337 sinks, earliest 3.565, mean 3.984, 98% 4.094, latest 4.478 ns
    worst slack max -0.04
    worst slack min 0.03

(placement estimates, after the stage's repair with 54 hold buffers,
against -1.25 ns after the repair of top_cts_p). The latest registers
are still the road builder's ``g_centre`` branches (214 of the 400
latest). Traced from ``g_centre[4].centre_q[0][88]``, the gated tree
below ``g_centre[4].u_gate`` at (1232, 1217) climbs through four levels
to (1416, 2045) and comes back down to (2228, 1070): 2.1 ns from the gate
to the register, because the branch's registers stand near their many
readers across the south half of the die.

6 Routing without func hold repair on the global routes (top_route_r)
=====================================================================

The routing stage of top_cts_r (12 threads, 77 min), whose repair on the
global routes no longer repairs hold under func::

    clock_balance: before: 18337 sinks, earliest 4.193, mean 4.922, 98% 5.531, latest 6.484 ns
    clock_balance: 788 delay cells
    clock_balance: after: 18337 sinks, earliest 4.913, mean 5.411, 98% 5.627, latest 6.454 ns
    grt_repair: func before repair          worst -2.96 / -1.13 ns, TNS -733.74
    grt_repair: func after clock balance    worst -2.64 / -0.49 ns, TNS -494.75
    grt_repair: func after slew and load    worst -2.29 / -0.49 ns, TNS -344.89
    grt_repair: shift after repair          worst +17.33 / -0.24 ns
    grt_repair: func after repair           worst -1.05 / -0.24 ns, TNS -15.75
    grt_repair: 0 nets over the antenna rule on the global routes

(setup / hold, global-route parasitics; top_route_o ended this step at
-4.27 ns, TNS -62.05, after its func hold repair). The global routes put
the whole tree about 0.94 ns later than the placement estimates did. The
first detailed routing ended with no violations; the block's own antenna
rounds found 140, 16, 2, 2 and 2 nets over the rule (244, 34, 5, 3 and
3 diodes) and ended with none after the fifth round, each round a
detailed routing of about 8 minutes.

7 The ECO stage (top_eco_r)
===========================

The ECO stage on the routed layout's own extraction (12 threads,
38 min)::

    eco: func as routed                     worst -2.330 / -0.704 ns, TNS -95.91
    eco: func after driver buffers          worst -2.201 / -0.704 ns, TNS -68.38
    eco: 4 hold delay cells removed from failing setup paths
    eco: func after setup repair            worst -0.494 / -0.704 ns, TNS -1.30
    [INFO RSZ-0032] Inserted 245 hold buffers.     (-0.294 ns left at scan_lockup_1_7/D)
    eco: func after the ECO route, changed nets on placement estimates
                                            worst -0.716 / -0.445 ns, TNS -14.66

(setup / hold at slow and fast; top_eco_o read -4.033 / -0.512 ns,
TNS -168.02, as routed, with 63 hold delay cells from the routing stage
on failing setup paths, where this layout had 4). The ECO route left one
net over the antenna rule. The chain then went on to the closure round on
this result, leaving out the two sizing rounds.

8 The closure round on the ECO stage's result (top_closure_r)
=============================================================

The closure round now takes the ECO stage's result (``CLOSURE_FROM``
defaults to ``eco``); the two sizing rounds, whose routed results did not
converge on the previous RTL (top_resize_o), were left out. 10 threads,
40 min::

    as routed, sign-off scale, tile views at the top's margins   -1.114 / -0.079 ns, TNS -42.24
    closure: 1 antenna buffers
    closure: 4 tile clock buffers
    closure: 129 buffers for far clock sinks
    closure: 3 clock gates buffered          (the ingest's two count gates 1.154 and 1.025 ns late)
    after the clock edits                    -1.292 / -0.341 ns, TNS -82.90
    closure: 254 cells sized on failing paths -0.688 / -0.341 ns, TNS -17.78
    closure: 26 drivers sized up              -0.597 / -0.341 ns, TNS -11.06
    closure: 491 delay cells at drivers of tile inputs under func
                                              -0.597 / +0.032 ns
    after its route, changed nets on estimates -0.603 / -0.542 ns, TNS -8.59

The touch-up then reads the routed result on its own extraction.

9 The touch-up and sign-off of the finished layout (top_touchup_r, top_final_r, top_signoff_r)
===============================================================================================

The touch-up (10 threads, 37 min) read the closure round's routed result
at -1.207 / -0.079 ns (TNS -21.72) on its own extraction at sign-off's
scale, buffered four SRAM outputs, sized 17 drivers and 33 cells on
failing paths and put 531 delay cells at tile inputs: -0.656 / +0.025 ns
(TNS -6.75) with the changed nets on estimates; two antenna rounds after
its route (15 and 1 nets). The layout was finished from this result
(``TOP_LAST_STAGE = touchup``; the wire round was not run) in 6 minutes.

``signoff run signoff/vtx_top.toml --only <every check but drc and
mutants> -j 7`` (top_signoff_r, 20 min)::

    OPEN  size         1 of 2 items passed
          fail cells: 78607 cells (at most 42000), buffers and ties aside; 28000 planned
    OPEN  electrical   15 of 19 items passed
          fail slew/func/slow_1p08V_125C: 4 pins over; worst u_road_builder.ev_e_pos[1]$_DFF_P_/D 2.941 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 8 pins over; worst place50230/X 325.3 fF (at most 300)
    OPEN  slack        41 of 42 items passed
          fail setup/func/slow_1p08V_125C: -0.66324 ns (at least 0), u_collector.engine_acc_math$_DFFE_PN0P_/Q
               to u_collector.num_y[2]$_SDFFCE_PN0P_/D; 32 of 38927 endpoints miss, by 6.323 ns in all
    FAIL  clocks       9 of 10 items passed
          fail port_skew/func/slow_1p08V_125C/clk: 0.58964 ns (at most 0.5), u_road_builder.rd_addr[18]$_DFFE_PN0P_/CLK
               at 5.223, mean 4.634; 1 of 249 port registers over
    FAIL  rtl          7 of 8 items passed
          fail pending/*: nothing fails under the pending row vtx_top:rtl: remove the row
    PASS  lvs          13 of 13 items passed
    figures: ... setup_slack_ns=-0.66324 hold_slack_ns=0.003256 timed_endpoints=79304 ...
    SIGNOFF FAIL vtx_top (not signed off): 23 passed; failed: rtl, clocks; open: size, slack, electrical, record;
    not applicable: frozen, rebuilt, faults; not run: mutants, drc

The rtl row is removed: the final netlist of this RTL pairs with it. The
port skew gets a pending row of its own. The worst setup endpoints are
the collector's multiplier registers from ``engine_acc_math`` (-0.663,
-0.602, -0.450 ns) and the ingest's event counters from ``p5_lp``
(-0.469, -0.358 ns). Clock-pin slew at typ is 109.36 ps (0 of 18,345
pins over 150 ps); IR drop 0.751% on VDD and 0.696% on VSS.

10 The project's scripts on the finished layout (top_scan_r, top_flat_r, top_clock_r, top_power_r)
==================================================================================================

``make scan-sim-vtx_top`` (top_scan_r, 320 s): SCAN PASS, eight chains of
4,048 to 4,049 bits through the tiles' chains, 0 wrong.

``make -j 4 flat-timing`` (top_flat_r, four sessions of about 3 minutes)::

    flat: result func  slow_1p08V_125C setup  -0.816 ns (TNS   -24.558)  hold  -0.000 ns (TNS    -0.000)  tile edges setup  +0.881 hold  +0.113
    flat: result func  fast_1p32V_m40C setup  +2.042 ns (TNS     0.000)  hold  -0.043 ns (TNS    -0.052)  tile edges setup  +2.532 hold  +0.018
    FLAT FAIL

The fast hold misses are at two top registers, the road builder's
``g_centre[6].centre_q[0][5]`` (-0.043 ns) and the feeder's
``g_ring[0].pos_q[46]`` (-0.009 ns), which the top's own sign-off times
with hold met. The first is a scan chain step, from
``g_stage_1[7].dist_q[78]`` into the register's scan data input (SCD), timed
alike in func and shift, with 0.054 ns of reconvergence credit and
0.050 ns of hold uncertainty; why the two sessions differ there was not
read.

``make clock-report`` (top_clock_r): CLOCK FAIL. Utilization 67.6% in the
tile and 63.8% at the top (core less macros, tiles and halos). The top's
registers span 4.138 to 5.339 ns at slow. The tiles' mean register
arrivals lie +119, +150, +31 and +32 ps from the top's at slow and +167,
+179, +131 and +122 ps at fast, against 150 ps. Of the twelve SRAM clock
pins whose outputs reach registers, eleven lie within 94 ps of their
capture registers and ``u_hit_buffer_1y``'s B_CLK 286 ps at slow.

``make power-vtx_top`` (top_power_r, 30 min)::

    power: workload       6400   1.000      73.9914      44.9585      29.0032       29.684
    power: quarter        5120   0.250      27.1638      16.4571      10.6769       29.711
    power: idle           2000   0.000      11.4652       6.8245       4.6116       29.075
    power: idle             0.1441       0.0123      11.3088      (sequential, logic, clock mW)
    power: idle / full          15.5%  <=  15.0%  FAIL
    power: quarter / full       36.7%  <=  40.0%  pass
    power: gated flip-flops    100.0%  >=  90.0%  pass
    POWER FAIL

Idle power is nearly all clock power above the gates, where the tree
stage's balance put 827 delay cells and the routing stage's 788.

11 drc of the finished layout (top_drc_r)
=========================================

``signoff run signoff/vtx_top.toml --only drc -j 4``::

    PASS  drc          3 of 3 items passed, 7256 s
          note: black boxes, not checked inside: vtx_tile (passed in .../signoff/vtx_tile/report.json)
          note: density was not checked

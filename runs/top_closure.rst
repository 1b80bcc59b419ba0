.. ============================================================================
.. top_closure.rst   Closure round and touch-up on the routed top
.. ============================================================================

#################################################################################
Runs top_view_margins, closure_dev, top_closure_a, top_touchup_a, top_signoff_k
#################################################################################

These runs start from the second sizing round's routed database
(top_resize_c), which was kept in the build folder with the rest of the
layout of top_cts_m, top_route_h, top_eco_e and top_resize_b (RTL of
commit 9dc9179).

1 Why the sizing rounds' hold did not hold
==========================================

The second sizing round read +0.004 ns of hold after its repair, and
sign-off then read -0.083 ns at fast on 332 tile inputs (top_signoff_i).
Two causes were found.

The sign-off tool reads its own extraction at a different capacitance
scale for each corner (``*C_UNIT`` of its SPEF files)::

    fast_1p32V_m40C.spef  *C_UNIT 0.88 PF
    slow_1p08V_125C.spef  *C_UNIT 1.12 PF
    typ_1p20V_25C.spef    *C_UNIT 1 PF

The sizing rounds read their extraction at 1.12 at both corners, so their
fast corner had 27% more wire capacitance than sign-off's, and their hold
repair saw the fast paths too slow.

The tree builder left each tile's last feed buffer far from the tile's
clock pin: ``clkbuf_tile_feed_u_tile_0_2`` stands at (961, 1389) and the
pin at (947, 1825), 436 um of wire (probe on the layout of top_resize_c).
After the second round had resized the feed drivers and routed their nets
again, the pin of tile 1 saw 0.27 ns of slew and 0.143 ns of wire delay at
fast, and the tile's plain view, made with a clock of no slew, gave
0.628 ns of hold time at ``pair_in_electron[96]`` (sign-off's
``hold.rpt``).

2 Tile views at the top's margins (top_view_margins)
====================================================

``flow/common/abstract.tcl`` now also writes ``vtx_tile_CORNER_margins.lib``
(``ABSTRACT_MARGINS=1``): the tile's parasitics read at the corner's
capacitance scale, and 0.10 ns of transition at its clock pin
(``TILE_CLOCK_SLEW`` in ``flow/flow.mk``), the most that the top is to
deliver there. The closure round stops if a tile's clock pin is over it,
and the top's sign-off reads these views. At the tile's worst input at
fast:

=============================================== ==========================
View                                            hold constraint (rise/fall)
=============================================== ==========================
plain                                           0.534 / 0.569 ns
with set_timing_derate 0.95 / 1.05              0.534 / 0.569 ns
with 0.10 ns clock slew                         0.572 / 0.607 ns
with 0.10 ns clock slew and 0.88 capacitance    0.590 / 0.621 ns
=============================================== ==========================

``write_timing_model`` leaves ``set_timing_derate`` out (the fast view
with the derate was identical byte for byte), so the 5% derate on the
tile's own tree, +0.054 ns at that input (top_view_probe), is in neither
view; the top's tile-input hold repair keeps a 0.1 ns margin for it. The
capacitance scale moves the fast view's arcs by -0.104 to +0.017 ns.

3 Closure round (closure_dev, top_closure_a)
============================================

The new stage ``closure`` (``flow/vtx_top/closure.tcl`` with
``closure_lib.tcl``, ``make closure-vtx_top``) runs on the second sizing
round's result with the views above. It extracts the layout, scales each
corner as sign-off does, and then:

- puts a sg13g2_buf_16 beside each tile's clock pin, which then sees
  0.051 to 0.055 ns of slew at slow;
- splits leaf nets whose clock pins are over 0.16 ns of slew at slow by a
  sg13g2_buf_8 for each group of far sinks within 60 um (77 buffers);
- buffers the output of each clock gate that takes over 0.35 ns in front
  of a register more than 0.45 ns after the mean (2 gates, among them the
  hit buffer's ``g_port[7].u_gate_b`` at 0.712 ns);
- sizes each cell over 0.15 ns on the worst path of a failing endpoint to
  the size that gives the best slack at its own inputs without slowing
  the drivers before it (52 cells; ``place50265`` buf_1 to buf_16 took
  its input from -0.695 to +0.569 ns);
- buffers the one net over the antenna ratio half way along
  (``cfg_conv_y[12]`` at ``u_road_builder.conv_y[12]``);
- repairs hold under func and shift and puts delay cells at the drivers
  of tile inputs to a 0.1 ns margin (22 hold buffers, 940 delay cells).

A development run on the same database with sign-off's SPEF, stopped
before legalization (closure_dev), read the fast hold that sign-off
would give with the new views: -0.121 ns, sign-off's -0.083 ns plus
0.038 ns of the clock slew in the views. The stage itself took 40 min at
10 threads: 5,714 nets routed again to 0 violations, 24 nets over the
antenna ratio after the route, 34 diodes, then 0. Its log::

    resize: func as routed
    worst slack max -0.695
    worst slack min -0.125
    resize: func after path sizing
    worst slack max -0.648
    resize: func after hold repair
    worst slack min 0.015
    closure: u_tile_0/clk slew 0.053 ns, arrival 2.915 ns, budget 0.100 ns

4 Sign-off of the closure round (top_signoff_j)
===============================================

Every check but drc and mutants, -j 8, on the finished layout of
top_closure_a (``make final-vtx_top TOP_LAST_STAGE=closure``, as the flow
stood at commit 94f0275)::

    SIGNOFF FAIL vtx_top (not signed off): 23 passed; failed: clocks;
    open: size, rtl, slack, electrical, record; not applicable: frozen,
    rebuilt, faults; not run: mutants, drc

clocks failed only for its pending row, which no longer had a miss to
cover (``nothing fails under the pending row vtx_top:clocks: remove the
row``); the row is gone. Against the first sizing round's layout:

============================== ==================== ====================
Figure                          top_signoff_h        top_signoff_j
============================== ==================== ====================
setup, func slow                -1.331 ns, 132 ends  -0.639 ns, 56 ends
setup TNS                       -43.26 ns            -16.23 ns
hold, func fast                 -0.025 ns, 17 ends   -0.0065 ns, 1 end
hold view of the tiles          plain                at the top's margins
clock-pin slew, typ             440 ps, 88 pins      124.5 ps, 0 pins
port register skew, slow        0.677 ns             0.452 ns
slew / load pins over, slow     2 / 18               9 / 20
antenna                         pass                 pass
LVS                             13 of 13             13 of 13
============================== ==================== ====================

All nine slew misses are the loads of one buffer of the round's own
``repair_design``, ``fanout63116``, which drives 527.7 fF of routed wire
(placed on estimates); four SRAM outputs are over their 64 fF limit. The
worst setup path now runs from the ingest's ``p5_region`` through the
counter select into ``g_counters[0].g_lp[5].count[6]``, logic that sizing
does not shorten (section 6).

5 Touch-up (top_touchup_a, top_signoff_k)
=========================================

The stage ``touchup`` (``flow/vtx_top/touchup.tcl``, ``make
touchup-vtx_top``), now the last before finishing, runs on the closure
round's routed result with the same views and corner scales. Its own
timing as routed read sign-off's figures of top_signoff_j at both
corners::

    resize: func as routed
    worst slack max -0.639
    worst slack min -0.007

It put a sg13g2_buf_4 beside each of four SRAM outputs over their 64 fF
limit, sized 15 drivers over the slew and load limits (``fanout63116``
among them) and 5 cells on failing paths, added 84 hold buffers and 440
tile-input delay cells (to the 0.1 ns margin), and routed 5,391 nets again
to 0 violations, with two antenna rounds (26 and 3 diodes). 42 min at 10
threads.

Sign-off of the finished layout (top_signoff_k, every check but drc and
mutants, -j 7)::

    SIGNOFF PARTIAL vtx_top (not signed off): 24 passed; open: size, rtl,
    slack, electrical, record; not applicable: frozen, rebuilt, faults;
    not run: mutants, drc

============================== ==================== ====================
Figure                          top_signoff_j        top_signoff_k
============================== ==================== ====================
setup, func slow                -0.639 ns, 56 ends   -0.637 ns, 52 ends
setup TNS                       -16.23 ns            -15.46 ns
hold, func fast                 -0.0065 ns, 1 end    -0.0036 ns, 1 end
clock-pin slew, typ             124.5 ps             124.5 ps
port register skew, slow        0.452 ns             0.448 ns
slew / load pins over, slow     9 / 20               2 / 12
LVS                             13 of 13             13 of 13
============================== ==================== ====================

The hold miss is one SRAM data input (``u_ingest.align_din_q[47]`` into
``u_align_0``'s ``A_DIN[47]``), the two slew misses are SRAM data inputs
3 ps over their 0.595 ns limit, and the load misses are drivers at up to
338.8 fF, two of them nor2_2 cells with no larger size. The power script
on this layout (top_power_k): 72.66 / 25.99 / 10.32 mW, idle 14.2%,
quarter 35.8%, 100.0% gated, POWER PASS. The scan shift simulation passes
(8 chains of 4,044 to 4,045 bits, 0 wrong; top_scan_k). drc, run on its
own with -j 4, passed 3 of 3 items in 6,292 s (top_drc_k), and mutants
29 of 30, control 19 of 20 with one more proved equivalent
(top_mutants_k).

Flat timing (top_flat_k) has func slow setup -0.803 ns (TNS -41.1 ns),
and hold -0.002 ns at slow and -0.027 ns at fast (TNS -0.374 ns); the
fast misses are now inside the tiles, at ``agree_cut[14]`` from the
label delay line, where the tile's own sign-off leaves +0.0004 ns with an
ideal clock edge at its pin. The tile-input misses of top_flat_h
(-0.162 ns) are gone, and the tiles' edges meet hold at fast by
+0.035 ns. The tile needs more hold margin of its own to cover the top's
clock edge.

6 RTL trial of the counter select (top_place_h)
===============================================

On branch ``rtl-ingest-counters`` (commit 7d56520), each region's counters
test their own full and seed flags, and the region flag only enables that
region's update, so that ``p5_region`` leaves the path into the counters.
Bench, coverage and mutants pass there (64 cycles an event, 98.65% of
lines, 97.20% of branches, 29 of 30 mutants). Synthesis to placement in a
build folder of its own (6 threads): func slow before repair -0.427 ns
(TNS -13.3 ns) against -0.462 ns (TNS -26.5 ns) in top_place_g; the
counter paths are gone from the worst ten, which are the road builder's
``step[0]`` into ``pair_a_dist`` (-0.43 ns) and ``scan_en`` into the road
builder's centre registers (-0.38 ns). Its tree and routing were started
at 4 threads beside these runs. The layout judged here keeps the RTL of
commit 9dc9179.

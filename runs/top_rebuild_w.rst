.. ============================================================================
.. top_rebuild_w.rst   Tree trimmed to the tiles, wire round, new layout
.. ============================================================================

#####################################################################################
Runs top_cts_v, top_cts_w, top_wires_t, the chain after them and their sign-off
#####################################################################################

The layout of top_touchup_t (RTL of commit ``bcc4a94``) missed setup by
more than the layout before it and missed hold at fast (top_signoff_t).
The RTL is unchanged here; the tree stage and the wire round changed, and
the layout was built again from the placement of top_place_s.

1 Where the tree's latency came from
====================================

The record of the layout of top_touchup_t put its later tree down to the
tiles' clock gates: gate and buf_16 hold each tile's registers about 0.35
ns later than a plain feed. The routed layout was read again for this
(sign-off's database and SPEF at slow, ``runs/clock_latency`` style probes
of the tile feeds):

- On the routed layout the tiles were *early*, not late: each tile feed
  starts behind three delay cells of the balance and the closure round
  (1.03 ns), and the tiles' mean register arrivals still lay within
  -20 to +78 ps of the top's (top_clock_t).
- The gate itself takes 0.47 ns at slow into the buf_16 (0.43 ns of slew
  out of the sg13g2_slgcp_1, the kit's only size); a buf_8 or buf_4 in the
  buf_16's place saved at most 0.02 ns on placement estimates.
- The tiles hold the tree late through the trim alone: the trim of the
  tree step's latency buffers (``clock_tiles::trim``) stopped where the
  earliest top register reached the latest tile register (3.705 ns in
  top_cts_t). The registers' 98th percentile, which the balance takes as
  its target, then lay 0.79 ns above that (4.491 ns), and 0.93 ns above
  it after the fanout splits and relays (4.633 ns). The balance brought
  every sink up to that target, the tiles included.

The cause is therefore the trim's floor: the tree's latency is the
balance target, and the trim set the *earliest* register, not the target,
at the tiles. The gates added 0.35 ns to a floor that already stood
0.8 ns too low in the tree.

2 The tree stage (top_cts_v, top_cts_w)
=======================================

``clock_tiles::trim`` now searches its floor by bisection, the lowest at
which the 98th percentile of the sinks that the trim leaves stays at the
latest tile register less 0.05 ns (commit ``194dd1a``). One pass
(top_cts_v) put the percentile at the tiles (3.708 ns against 3.755 ns),
but the fanout splits and relays after it took it to 4.056 ns; the trim
therefore runs a second time after them (top_cts_w)::

    clock_tiles: latest tile register 3.755 ns; floor 3.036 ns leaves the 98% sink at 3.708 ns
    clock_tiles: trim to 3.036 ns: 456 delay cells removed, 0 kept for fanout
    clock_tiles: latest tile register 3.847 ns; floor 2.708 ns leaves the 98% sink at 3.801 ns
    clock_tiles: trim to 2.708 ns: 173 delay cells removed, 0 kept for fanout
    clock_balance: target 3.910 ns, tolerance 0.100 ns
    clock_balance: 858 delay cells
    clock: balanced: registers 18376, mean 3.923, earliest 3.387, 98% 4.046 ns

==================================  ===========  ===========  ===========  ===========
tree stage (placement estimates)    top_cts_r    top_cts_t    top_cts_v    top_cts_w
==================================  ===========  ===========  ===========  ===========
balance target, ns                  4.123        4.633        4.056        3.910
delay cells of the balance          827          771          787          858
setup / hold after repair, ns       -0.04/+0.03  -0.19/+0.04  -0.12/+0.04  -0.09/+0.04
hold buffers of the repair          n/a          3,189        2,474        2,569
==================================  ===========  ===========  ===========  ===========

top_cts_r is the tree of the layout before the tile gates. In top_cts_w
the tiles' registers lie at 3.874 to 3.945 ns against the target of
3.910 ns, so their feeds carry no more than the balance's tolerance.

3 The tree through routing (top_route_w)
========================================

The routing stage on the tree of top_cts_w (12 threads, beside the other
runs) did not reach detailed routing. On the global routes the sinks ran
3.831 to 6.654 ns (98% 5.134 ns; 4.886 to 7.279 ns and 6.277 ns in
top_route_t), so the route's own balance put in 746 delay cells more,
and its repair ended far worse than top_route_t's::

    grt_repair: func before repair           -6.08 ns  TNS -858.97
    clock_balance: target 5.134 ns, 746 delay cells
    grt_repair: func after slew and load repair  -2.12 ns  TNS -409.56
    [WARNING GRT-0115] Global routing finished with congestion.
    grt_repair: func after repair            -2.75 ns  TNS -116.19   (-1.407 ns, TNS -34.0 in top_route_t)
    Error: detail_route.tcl, 8 Global routing failed

The incremental global route after the repair's buffers ended congested,
and ORFS's detailed routing step then finds no global routes. A fresh
global route and a new detailed route, with the ECO stage, the closure
round, the touch-up and the wire round after them, would have taken the
finished layout past the time left for a sign-off run with drc, so the
flow went back to the trim of commit ``03105ae`` (commit ``5872bf3``)
and the layout of top_touchup_t was finished by a revised wire round
instead. The trim of commit ``194dd1a`` is the change for the next
layout; it needs the congestion of the global route's repair mended
first, and the worse global-route timing of its tree read.

4 The wire round, revised (top_wires_s, top_wires_t)
====================================================

The wire round (``flow/vtx_top/wires.tcl``), unchanged since the layouts
of top_touchup_a, was run first as it stood on the touch-up's result of
top_touchup_t (top_wires_s, 10 threads). On its estimates it took setup
from -0.925 to -0.104 ns (TNS -0.21 ns) with 254 wire buffers, but the
hold miss stayed: repair_timing left the road builder's
``ev_p_pos[125]`` scan data input at -0.031 ns and stopped with RSZ-0064,
in func and in shift. It was stopped during its routing, and the round
was revised; each new step was first tried on sign-off's database of
top_signoff_t with sign-off's SPEF at both corners, without routing
(session script kept outside the repository):

- Runs of repair buffers go (``eco_remove_chains``, six or more): 6 runs,
  104 buffers, among them the 25 sg13g2_buf_1 and 6 buf_2 before the
  road builder's ``pair_d_centre``; the trial read -0.925 -> -0.886 ns.
- Port registers more than 0.4 ns before their mean at slow get a delay
  cell before the clock pin, within the setup slack at their outputs and
  the hold slack at their data pins (``wires_port_skew``). The step finds
  the 248 port registers that sign-off counts; the ingest's
  ``g_counters[0].g_lp[1].count[2]`` read -0.603 ns from the mean.
- SRAM clock pins more than 0.1 ns off the registers that capture their
  outputs (``wires_sram_clocks``): an early pin gets a delay cell before
  it, and a late pin's capture registers get delay before theirs, each
  within the room of the paths that the move slows.
- Hold with 0.12 ns of margin at the data pins that the tiles' outputs
  reach (``wires_tile_output_hold``), for flat timing, and a delay cell
  before each pin that repair_timing leaves under 0.02 ns
  (``wires_hold_left``), in func and then in shift, where a flip-flop's
  functional data pin is left alone.

Each cell goes in on a net made anew (``wires_delay_pin``), as the
round's other edits do, so that the extraction never times a net whose
pins changed. The clock steps run twice, and the hold steps up to three
times, with the parasitics read again in between: a buf_2 before a clock
pin gave 0.09 ns where 0.22 ns was its nominal figure.

5 The revised round on the layout (top_wires_t)
===============================================

The revised round ran by ORFS's run target in a flow variant of its own
(8 threads, about 55 minutes beside the routing of top_route_w), on the
same database and constraints that ``make wires-vtx_top`` gives it, and
its results were taken over as the stage's (``wires.sum`` from the same
script; ``NUM_CORES_vtx_top_wires`` is 8 so that make repeats it). Its
log::

    resize: func as routed                          -0.925 / -0.031 ns  TNS -2.12
    wires: 12 drivers sized up; 8 nets over a limit, 8 buffers
    resize: 6 chains of 6 or more repair buffers taken out, 104 buffers
    wires: 200 endpoints within 0.3 ns, 724 slow stages, 222 buffers
    wires: 62 endpoints within 0.3 ns, 184 slow stages, 31 buffers
    resize: func after setup repair                 +0.117 / -0.031 ns  TNS 0.00
    wires: port register ...g_counters[0].g_lp[1].count[2] at -0.603 ns from the mean, sg13g2_buf_2
    wires: ...u_hit_buffer_1x.u_macro/B_CLK ... +0.161 ns from it, sg13g2_buf_1 before it
    wires: ...u_hit_buffer_2y.u_macro/B_CLK ... -0.244 ns from it, 1 of its registers delayed
    wires: ...u_hit_buffer_3x.u_macro/B_CLK ... -0.108 ns from it, 1 of its registers delayed
    (second pass: count[2] at -0.515 ns, one more buf_2; 2y at -0.171 ns, one more)
    wires: 40 data pins under 0.12 ns of hold, 40 delay cells       (behind tile outputs)
    wires: 6, 6 and 2 data pins under 0.02 ns of hold, 14 delay cells (func; 0 under shift)
    resize: func after hold repair                  +0.117 / +0.020 ns
    resize: wires of 5103 nets removed              (0 violations; 17 antenna nets, then 0)
    resize: func as routed after the round          -0.616 / +0.006 ns  TNS -16.36

As in the first wire rounds, the routed result is far worse than the
estimates promised (-0.616 against +0.117 ns): the 253 new wire buffers
and their nets are timed on placement estimates until the round's own
route. 101 endpoints fail as routed (sign-off's database and the round's
extraction give the same figures); the worst path runs from the road
builder's ``state[2]`` through a buffer tree across the die into the
enable of the read clock gate, whose clock pin comes 2.7 ns before the
launching register's.

The SRAM step has a fault, found after the run: ``wires_sram_ports``
adds each output and input pin with ``dict lappend`` on a nested key, so
only the last output pin of a port (and the last input pin) is read, and
the step weighed one capture register where there are 17 to 48. It
delayed one register of each late pin; the clock report below still
finds two late pins over 150 ps. The step stays as it ran, since the
flow must rebuild this layout; it is mended with the next layout.

6 Sign-off and the scripts on the finished layout
=================================================

``make final-vtx_top`` finished the round's result (top_final_u, about
6 minutes), and one sign-off run of every check, drc and mutants
included, followed (top_signoff_u, ``-j 10``)::

    OPEN  size         1 of 2 items passed
          fail cells: 79374 cells (at most 42000), buffers and ties aside; 28000 planned
    OPEN  electrical   15 of 19 items passed
          fail capacitance/func/slow_1p08V_125C: 13 pins over; worst place50834/X 380.1 fF (at most 300)
          fail capacitance/func/typ_1p20V_25C: 1 pins over; worst place50834/X 339.7 fF (at most 300)
          (and the same two under shift)
    OPEN  slack        41 of 42 items passed
          fail setup/func/slow_1p08V_125C: -0.61581 ns (at least 0), u_road_builder.state[2]$_DFFE_PN0P_/Q
               to u_road_builder.u_read_gate.u_gate/GATE; 101 of 39058 endpoints miss, by 16.36 ns in all
    FAIL  clocks       10 of 11 items passed
          fail pending/*: nothing fails under the pending row vtx_top:clocks: remove the row
    PASS  mutants      2 of 2 items passed        (29 of 30, control 19 of 20)
    PASS  lvs          13 of 13 items passed
    PASS  drc          3 of 3 items passed, 7875 s
    figures: ... setup_slack_ns=-0.61581 hold_slack_ns=0.006258 timed_endpoints=79565 ...
    SIGNOFF FAIL vtx_top (not signed off): 26 passed; failed: clocks; open: size, slack,
         electrical, record; not applicable: frozen, rebuilt, faults

Hold is met at every corner, worst +0.0063 ns at fast (the feeder's
``g_tile[1].pos_q[34]`` into the scan data input of the road builder's
``g_road[1].g_lp[7].pos_q[7]``). The port register skew is 0.399 ns at
slow, 0.333 at typ and 0.309 at fast; clock-pin slew at typ 109.81 ps;
IR drop 0.751% on VDD and 0.696% on VSS. The clocks check failed only on
its pending row (vtx_top:clocks), which the layout no longer needs; the
row went, and ``signoff run --only clocks`` on the same layout
(top_clocks_u) passes, 10 of 10 items.

=========================================  ======================  ======================  ======================
figure                                     top_signoff_r           top_signoff_t           top_signoff_u
=========================================  ======================  ======================  ======================
setup, func slow                           -0.663 ns, 32 ends      -0.925 ns, 6 ends       -0.616 ns, 101 ends
setup TNS                                  -6.32 ns                -2.122 ns               -16.36 ns
hold, fast                                 +0.0033 ns              -0.031 ns, 3 ends       +0.0063 ns, met
port register skew, slow                   0.590 ns                0.610 ns                0.399 ns
slew / load pins over, slow                4 / 8                   5 / 17                  0 / 13
flat setup slow / hold fast                -0.816 / -0.043 ns      -1.009 / -0.066 ns      -0.741 / -0.031 ns
tile edges in flat timing                  met                     hold out -0.034 ns      met (+0.027 ns at fast)
SRAM clock pins over 150 ps, slow          1 (286 ps)              3                       2 (-231, -169 ps)
tiles against the top, slow                +31 to +150 ps (fast    -20 to +78 ps           -7 to +172 ps
                                           +122 to +179)
drc                                        pass (top_drc_r)        not run                 pass (7,875 s)
power, idle / quarter                      15.5% / 36.7%           14.1% / 35.1%           14.1% / 35.1%
=========================================  ======================  ======================  ======================

The scan shift simulation passes, eight chains of 4,056 bits, 0 wrong
(top_scan_u). Flat timing (top_flat_u): func slow setup -0.741 ns (TNS
-45.56 ns), hold +0.008 ns; func fast hold -0.031 ns at
``u_road_builder.g_road[1].g_lp[7].pos_q[7]`` from the feeder's
``g_tile[1].pos_q[34]`` (the top's own timing reads hold met there); the
tiles' edges meet setup (+0.680 ns) and hold (+0.124 ns at slow, +0.027
ns at fast). The clock report (top_clock_u): the top's registers span
4.692 to 5.986 ns at slow; u_tile_1's registers lie 172 ps after the
top's at slow (the others -7 to +100 ps; all four +50 to +116 ps at
fast). The wire round's route rerouted the 20 um net from tile 1's clock
gate to its buf_16, whose input slew went from 0.456 to 0.550 ns at slow
and its pin from 3.782 to 3.884 ns (probe of sign-off's databases and
SPEF). The power script (top_power_u, 27 min): 89.13 / 31.28 / 12.55 mW,
idle 14.1%, quarter 35.1%, 99.9% of flip-flops gated, POWER PASS.
``make views`` wrote the hand-off views (top_views_u); the top's clock
insertion in them is 5.475 ns at slow and 2.750 ns at fast.

7 What the new layout leaves open
=================================

Against the layout before the tile gates (top_signoff_r), this layout
meets hold at every corner and the port skew limit, has no pin over the
slew limit, a better worst setup slack (-0.616 against -0.663 ns), a
better flat timing (-0.741 / -0.031 against -0.816 / -0.043 ns) with the
tiles' edges met, and drc passes. It is worse in failing setup
endpoints (101 against 32, TNS -16.36 against -6.32 ns), in drivers over
the load limit (13 against 8), in SRAM clock pins over 150 ps (2 against
1) and in u_tile_1's clock balance at slow (+172 ps against 150). The
tree's latency, the cause that section 1 finds, is not mended in this
layout: the trim of commit ``194dd1a`` is, at the tree stage, and the
congestion of its global route's repair (section 3) comes first in the
next layout, with the SRAM clock step's fault (section 5).

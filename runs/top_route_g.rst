.. ============================================================================
.. top_route_g.rst   Rebuild of both levels with the clock leaf split
.. ============================================================================

################################################################
Runs tile_rebuild_3, top_cts_m, top_route_g, top_route_h
################################################################

1 Tile and function checks (tile_rebuild_3, top_function_g)
===========================================================

The build folder was empty at the start of these runs, so the tile was
built again from commit fcb8f08 (``make final-vtx_tile abstract-vtx_tile``,
4 threads, 30 min) and signed off in one whole run::

    signoff run signoff/vtx_tile.toml -j 4 --out build/signoff/vtx_tile

    SIGNOFF PASS vtx_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

drc took 952 s, mutants 715 s and rtl 641 s of that run.

The top's function checks ran on their own while the layout was built
(``signoff run signoff/vtx_top.toml -j 3 --only
lock,design,bench,coverage,mutants``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        13 of 13 items passed, 44 s
    PASS  coverage     3 of 3 items passed, 46 s
    PASS  mutants      2 of 2 items passed, 449 s

CI (``.ci/run`` in a fresh clone with an empty HOME) passed 9 of 9
steps on commit 3e96646 in 8 min 9 s.

2 Tree stage with the leaf split (top_cts_m)
============================================

Synthesis, floorplan and placement of commit 9dc9179's RTL repeat those
of top_place_g (their inputs are unchanged). The tree stage now splits
the leaf nets whose clock pins are over 0.18 ns of slew at slow, about
the sign-off limit of 150 ps at typ, into groups whose loads span at most
120 um, before the balance. A buffer whose input net cannot take every
copy within the fanout limit of 8 is split into as many slices as that
net can take. Log lines (6 threads, 6 min)::

    clock: 82 buffers added for fanout
    clock: 76 clock nets with pins over 0.18 ns of slew
    clock: 166 buffers added for slew
    clock_balance: after: 18310 sinks, earliest 3.508, mean 3.950, 98% 4.053, latest 4.469 ns
    worst slack max -0.03
    worst slack min 0.04
    clock: 3 clock pins over 0.25 ns of slew at slow

On the tree of top_cts_l 71 clock pins were over 0.25 ns (worst 0.726
ns); here 3 are, the worst 0.598 ns at the feeder's tile-0 ``valid_q``
behind a sg13g2_buf_8 whose input net already drives its limit, so the
split leaves it. The first version of the slice rule left 12.

3 Routing stage, first attempts (top_route_g)
=============================================

The routing stage also split slow leaf nets on the global routes,
before its second balance. Its first run stopped because the split's
names restarted at 1 and met the tree stage's ``clock_split_net_*``
(``dbNet_create`` returned nothing); the names now go on past those in
the database. The second and third runs stopped at the balance's first
``insert_buffer`` with ``[ERROR EST-0104] inconsistent parasitics
state``, once with the split inside the balance's incremental global
route and once in one of its own, timed again before the balance. The
split on global routes was then taken out; it stays in the tree stage.
The detailed routing stage was run again from the same global route
(``5_1_grt.odb``, whose inputs had not changed).

4 Routing stage (top_route_h)
=============================

The detailed routing stage of commit 8177b24's flow (the split on global
routes taken out) ran from the global route of the first attempt, 12
threads, 1 h 58 min. Log lines, func slow on global-route parasitics::

    grt_repair: func before repair
    worst slack max -2.27
    worst slack min -1.19
    tns max -466.40
    clock_balance: 787 delay cells
    clock_balance: after: 18310 sinks, earliest 4.411, mean 4.916, 98% 5.086, latest 5.994 ns
    [INFO RSZ-0040] Inserted 314 buffers.
    [INFO RSZ-0051] Resized 592 instances: 592 up, 0 up match, 0 down, 0 VT
    grt_repair: shift after repair
    worst slack max 17.50
    worst slack min -0.17
    grt_repair: func after repair
    worst slack max -0.58
    worst slack min -0.17
    tns max -8.99

Detailed routing read 54,826 violations after its first pass, 14,224
after the second and 0 after about ten (43 min), then ran its antenna
rounds: 245, 19, 4, 2 and 1 nets, each routed again to 0 violations;
one net was still over the antenna ratio when the stage ended. Wire:
9.14 m (Metal2 1.87, Metal3 3.49, Metal4 1.99, Metal5 1.79 m). Before
repair the stage read -2.27 ns against -3.21 ns in top_route_f, whose
tree had no leaf split.

5 ECO stage (top_eco_e)
=======================

The ECO stage ran on the routed layout of top_route_h at 12 threads. Its
first run stopped after 10 min, under the shift mode's pass of the new
tile-input step: ``[ERROR ODB-0440] Attempt to connect iterm
tile_hold_147/X to a null net``. The step now names its cells past those
in the database, leaves pins without a database net, and runs under func
only. The second run's log lines, func slow on its own extraction at the
sign-off tool's capacitance scale::

    eco: func as routed
    worst slack max -1.579
    worst slack min -0.463
    tns max -67.35
    eco: func after slew, load and fanout repair
    worst slack max -1.894
    eco: 14 buffers on tile nets sized up
    eco: 84 nets driven by a buffer at their driver
    [INFO RSZ-0040] Inserted 384 buffers.
    eco: func after setup repair
    worst slack max -0.302
    tns max -8.40
    [INFO RSZ-0032] Inserted 587 hold buffers.
    eco: 237 delay cells at drivers of tile inputs under func
    eco: wires of 7007 nets removed

In top_eco_d the same lines read -2.776 ns as routed and +0.069 ns
after setup repair. The tile-input step's first round put 127 cells at
the drivers of tile inputs under 0.1 ns of hold slack (the worst -0.116
ns), the second 110 more in series where the first fell short. Detailed
routing of the changed nets went from 36,022 violations to 0, with
antenna rounds of 70, 7 and 1 nets, and 0 nets over the ratio at the
end; the stage took 58 min. Its closing lines, with the changed nets on
placement estimates, read::

    eco: func after the ECO route, changed nets on placement estimates
    worst slack max -1.770
    worst slack min -0.213
    tns max -41.47

6 Sign-off run (top_signoff_g)
==============================

After ``make final-vtx_top TOP_ECO=1`` (4 min), two runs on the finished
layout, side by side::

    signoff run signoff/vtx_top.toml -j 9 --only <every check but drc, bench, coverage and mutants>
    signoff run signoff/vtx_top.toml -j 5 --only drc

The function checks had passed on the same RTL in top_function_g. The
first run's lines that failed, shortened::

    OPEN  size         cells: 77235 cells (at most 42000), buffers and ties aside
    OPEN  electrical   slew/func/slow: 71 pins over; worst _168971_/A1 4.246 ns (at most 2.507)
                       capacitance/func/slow: 61 pins over; worst fanout61160/X 640.5 fF (at most 300)
    OPEN  slack        setup/func/slow: -1.9474 ns, u_ingest.p6_arm_projection[0][3]$_DFF_P_/Q to
                       u_hit_buffer.g_port[3].a_din[16]$_DFF_P_/D; 317 of 38865 endpoints miss, by 114.2 ns in all
                       hold/func/fast: -0.044732 ns, u_feeder.g_tile[1].pos_q[111]$_DFF_P_/Q to
                       u_tile_1/pair_in_electron[111]; 56 of 38865 endpoints miss, by 0.7291 ns in all
    OPEN  clocks       port_skew/func/slow/clk: 0.69281 ns (at most 0.5), u_hit_buffer.g_port[7].b_addr[3]$_DFF_P_/CLK
                       at 4.954, mean 4.262; 2 of 250 port registers over
                       slew/func/typ: 585.24 ps (at most 150), u_feeder.g_tile[0].valid_q$_DFF_P_/CLK; 97 of 18318 pins over
    OPEN  rtl          registers: 663 of 18906 registers' next states differ from the RTL (tool row)

Passed: lock, design, placement, antenna, structure, crossings, equiv,
grid, gatesim, parasitics, corners, macros, exceptions, constrained, sdc,
power, routing and ir. Against top_signoff_f on the previous layout, the
clock-pin slew (844 ps on 206 pins) and the hold at both corners are
better; setup (-1.755 ns on 75 endpoints), the port skew (0.507 ns) and
the electrical limits (26 slew and 42 load pins) are worse. The setup
misses grew between the ECO stage's -0.302 ns on its own extraction and
this run: the ECO stage's changed nets were timed on placement estimates
and routed afterwards, as in top_eco_d.

Its last lines::

    PASS  lvs          13 of 13 items passed, 1015 s
    PASS  levels       1 of 1 items passed, 0 s
    ERROR goals        0 of 1 items passed, 0 s
            error bench_event_cycles: this run measured no figure bench_event_cycles; ...
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL vtx_top (not signed off): 20 passed; failed: goals; open: size, rtl, slack, clocks, electrical, record; not applicable: frozen, rebuilt, faults; not run: bench, coverage, mutants, drc

The goals check failed for want of the bench's figure, since this run
left the bench out; a whole run would hold both.

7 Project scripts on the finished layout (top_power_g, top_flat_g)
==================================================================

``make power-vtx_top`` (1 thread, netlist simulation built in 1,150 s)
on the final netlist and extraction::

    power: 18280 of 18286 flip-flops behind clock gates (100.0%)
    power: workload       6400   1.000      72.7996      44.3157      28.4547       29.205
    power: quarter        5120   0.250      26.7817      16.2692      10.4833       29.227
    power: idle           2000   0.000      11.3666       6.8014       4.5366       28.579
    power: idle             0.1441       0.0119      11.2105
    power: idle / full          15.6%  <=  15.0%  FAIL
    power: quarter / full       36.8%  <=  40.0%  pass

``make -j 4 flat-timing``::

    flat: result func  slow_1p08V_125C setup  -2.087 ns (TNS  -191.082)  hold  -0.036 ns (TNS    -0.066)  tile edges setup  +0.668 hold  +0.212  VIOLATED
    flat: result shift slow_1p08V_125C setup +17.132 ns (TNS     0.000)  hold  -0.036 ns (TNS    -0.066)  tile edges setup +17.695 hold  +0.212  VIOLATED
    flat: result func  fast_1p32V_m40C setup  +1.918 ns (TNS     0.000)  hold  -0.198 ns (TNS   -45.003)  tile edges setup  +2.450 hold  -0.198  VIOLATED
    flat: result shift fast_1p32V_m40C setup +18.732 ns (TNS     0.000)  hold  -0.198 ns (TNS   -45.005)  tile edges setup +18.800 hold  -0.198  VIOLATED
    FLAT FAIL

The flat fast hold at the tiles' edges (-0.198 ns) is worse than the
sign-off run's -0.045 ns on the tiles' Liberty views: the delay cells at
the tile-input drivers were sized on those views.

8 What limits setup on this layout
==================================

The worst setup path of top_signoff_g (func slow, -1.947 ns), read from
the run's setup report, starts at the ingest's ``p6_arm_projection``
register (Q: 205 fF, 1.30 ns of slew) and runs through a tree of small
buffers into the hit buffer's write data: ``fanout61172`` (sg13g2_buf_1)
drives 518 fF with 3.27 ns of slew and 2.20 ns of delay, and
``fanout61169`` (sg13g2_buf_1) 296 fF with 1.88 ns. The same kind of
buffer leads the load misses (``fanout61160``, 640.5 fF). These are
buffers of the repair's fanout trees whose nets were timed on placement
estimates in the ECO stage and routed afterwards, around the spine SRAMs.
A second pass on the routed database after the ECO route, extracted
again, that sizes such drivers up in place, has not been tried.

``make scan-sim-vtx_top`` on the final netlist (170 s)::

    scan: 18302 flops and part chains on chains, 0 outside (0 flops without scan input)
    scan: chain 0    4044 bits      17 compared       0 wrong
    scan: chain 7    4045 bits      16 compared       0 wrong
    SCAN PASS

(chains 1 to 6: 4,044 or 4,045 bits, 0 wrong).

9 Buffer chains in the finished layout
======================================

The worst setup path of the layout read in a session of its own (the
flow's extraction at its own scale, -1.548 ns) runs from the road
builder's ``pair_c_y`` through ``rebuffer61669`` to ``rebuffer61684``,
sixteen sg13g2_buf_1 in a row, each the only load of the one before.
``buffer_chains::find 6`` on the finished database counts 17 chains of
six or more repair buffers (358 buffers, the longest 41): the tree
stage removes such chains, the setup repairs of the routing and ECO
stages do not. In the same session, sizing every buffer that drives
over 100 fF up to sg13g2_buf_8 or buf_16 (1,951 cells, on the same
wires) took TNS from -49.2 to -24.1 ns and the electrical misses from
55 to 1 line, left the worst slack where it was, and took hold from
-0.021 to -0.430 ns; it is a measure, not a fix.

A trial (eco_chain_trial) ran the ECO stage's repairs on the routed
layout of top_route_h, 6 threads, with the chains taken out after its
setup repair (``buffer_chains::remove 6``) and slew, load and setup
repaired again, up to that point only. The chains were already there
after the stage's own setup repair (17 chains, 358 buffers). Its lines::

    eco: func after setup repair
    worst slack max -0.302
    tns max -8.40
    buffer_chains: 17 chains of 6 or more repair buffers, 358 buffers, longest 41
    [INFO RSZ-0040] Inserted 293 buffers.
    [INFO RSZ-0051] Resized 216 instances: 216 up, 0 up match, 0 down, 0 VT
    eco: func after buffer chains and setup repair
    worst slack max -0.467
    tns max -17.86
    buffer_chains: 12 chains of 6 or more repair buffers, 227 buffers, longest 39

The repair strings new chains as it mends the paths again, and ends
worse on the stage's own timing, so the change was not kept. The chains
come from the setup repair's rebuffering itself; a repair that does not
rebuffer on these paths has not been tried.

10 drc on the current layout
============================

``signoff run signoff/vtx_top.toml -j 5 --only drc`` on the finished
layout, beside the other checks::

    PASS  drc          3 of 3 items passed, 6621 s
            note: black boxes, not checked inside: vtx_tile (passed in .../signoff/vtx_tile/report.json)
            note: density was not checked

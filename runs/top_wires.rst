.. ============================================================================
.. top_wires.rst   Wire rounds on the routed top
.. ============================================================================

##########################################################################
Runs top_paths_k, top_wires_dev, top_wires_a, top_signoff_l, top_wires_b
##########################################################################

These runs start from the touch-up's routed result (top_touchup_a), kept
in the build folder with the rest of the layout of top_cts_m to
top_closure_a (RTL of commit 9dc9179).

1 What the failing paths are made of (top_paths_k)
==================================================

The sign-off database of top_signoff_k (``layout/final.odb`` with the
tool's own ``parasitics/slow_1p08V_125C.spef``, which carries
``*C_UNIT 1.12 PF``) was read in OpenROAD with the func constraints, and
every stage of the worst path of each failing endpoint was listed. The
session gave sign-off's figures (-0.64 ns, TNS -15.46 ns, 52 endpoints).
40 of the 52 paths run from the ingest's ``p5_region`` into the event
counters, 11 from the road builder's ``pair_c_y[0][1]`` into its centre
sums, and one from ``hit_valid[6]`` into the read gate's enable. Their
slowest stages are weak cells that drive long wires::

    stage                           delay    net span
    _208464_/Y   sg13g2_nand4_1     1.738    464 um   (hit_valid into the read gate)
    _208459_/Y   sg13g2_nand2_2     1.041    548 um
    _138509_/Y   sg13g2_o21ai_1     0.800    280 um   (region select, 64 fF)
    _255015_/Y   sg13g2_nand2_2     0.639    329 um   (centre sums)
    place46813/X sg13g2_buf_8       0.386    189 um

and the path of the worst endpoint crosses the die's middle several times
(``p5_region`` at y = 650 um, the region select at y = 1,172 um, back to
y = 714 um and up again to y = 1,077 um). The counters are also clocked
early: ``p5_region`` at 4.581 ns, ``g_counters[0].g_lp[5].count[6]`` at
3.914 ns (11.214 - 7.30), 0.67 ns before it, since the tree builder
balanced every branch to one target. The earlier record's reading of
these paths as logic depth that sizing does not shorten (top_closure.rst,
section 4) was wrong: most of their delay is wire.

2 The wire round (flow/vtx_top/wires.tcl, wires_lib.tcl)
========================================================

A new stage ``wires`` runs after the touch-up, in a flow variant of its
own, on the routed layout's extraction at sign-off's capacitance scale
for each corner (as the closure round does). In order:

- drivers over the slew or load limit are sized up
  (``eco_size_up_drivers``), and those with no larger size get a
  sg13g2_buf_8: beside an SRAM output or a logic cell, or, after a
  sg13g2_buf_16, at the centre of the farther half of its loads;
- two passes of buffers on long wires: each driver over 0.2 ns on the
  worst path of an endpoint within 0.3 ns of failing, whose net spans over
  100 um, gets a sg13g2_buf_8 beside it, or half way to its loads after a
  buffer of size 4 or more;
- sizing along the paths that still fail (``closure_size_paths``);
- useful skew, twice: a clock gate whose registers end failing paths gets
  a delay cell before its clock pin, as large as the setup slack at its
  registers' outputs and the hold slack at their data pins and at the
  gate's enable allow, less 0.05 ns;
- hold repair under func and shift, tile-input delay cells, and delay
  cells after the drivers of SRAM inputs within 0.05 ns of hold;
- legalization, routing of what changed, antenna rounds, fill, and a last
  extraction of the routed result timed in both modes.

Every net that the round changes is made anew under a fresh name with
all its pins, and the old net goes with its wires: the extraction names a
net's pins, and once a driver or some loads leave a net the timer warned
(STA-1651) and gave the remaining pins the whole old wire. The new nets
are timed on placement estimates until the round's own routing.

3 Trial on the sign-off database (top_wires_dev)
================================================

The same steps, up to the useful skew, run on the sign-off database of
top_signoff_k with sign-off's SPEF at both corners, with a 0.05 ns margin
for the wire buffers, read::

    as routed                -0.637 ns   TNS -15.46
    after the limits         -0.637      -15.46   (5 buffers)
    after long wires, pass 1 -0.501       -9.32   (23 buffers)
    after long wires, pass 2 -0.508       -7.08   (3 buffers)
    after path sizing        -0.439       -5.41   (7 cells)
    after the skew           -0.342       -3.39   (2 gates, sg13g2_buf_2)

The skew of ``g_counters[0]`` was held to 0.22 ns by 0.274 ns of setup
slack at its own counters' outputs, whose worst path runs into the other
counter group (+0.357 ns from ``g_counters[0].g_lp[3].count[5]`` into
``g_counters[1].g_lp[4].count[7]``). Since the two groups feed each
other, the room of one grows as the other is delayed, so the stage puts
the skew in twice. The margin of the wire buffers went to 0.3 ns in the
stage so that paths near failing are mended as well.

4 First wire round (top_wires_a, top_signoff_l)
===============================================

``make final-vtx_top`` with the flow of commit 7a9a54a (the stage's
first attempt stopped on a clock tree's dummy load, mended in 26d07a9),
10 threads, 40 minutes. It ran again with the flow of commit 2f35fdc,
whose change to ``wires_lib.tcl`` touches only nets on tile pins that the
first round did not edit, and repeated the figures below exactly (10
threads). The stage's log::

    resize: func as routed               -0.637 / -0.004 ns   TNS -15.46
    wires: 414 endpoints within 0.3 ns, 1203 slow stages, 362 buffers
    wires: 123 endpoints within 0.3 ns, 204 slow stages, 22 buffers
    wires: 7 cells sized on failing paths
    wires: u_ingest.g_counters[0].u_gate_count.u_gate, 80 registers,
           slack -0.446 ns, room 0.274 ns setup, 0.244 ns hold,
           sg13g2_buf_2 before its clock pin
    wires: u_ingest.g_counters[1].u_gate_count.u_gate, ... sg13g2_buf_2
           (twice)
    resize: func after setup repair      -0.349 ns   TNS -3.07
    resize: func after hold repair       min +0.045 ns
    resize: wires of 5140 nets removed   (0 violations after routing;
                                          25 antenna nets, 30 diodes, then 0)
    resize: func as routed after the round  -0.588 / +0.021 ns  TNS -11.94

The routed result is 0.24 ns worse than the placement estimates of the
new nets promised: on the worst path the buffers half way along the
strong buffers' wires gave 0.13 to 0.16 ns each where 0.10 was expected,
and the counters' clock moved 0.07 ns later instead of 0.22. Sign-off of
the finished layout (top_signoff_l, every check but drc and mutants,
-j 7, 16 min) equals the stage's own last timing::

    SIGNOFF PARTIAL vtx_top (not signed off): 24 passed; open: size, rtl,
    slack, electrical, record; not applicable: frozen, rebuilt, faults;
    not run: mutants, drc

============================== ==================== ====================
Figure                          top_signoff_k        top_signoff_l
============================== ==================== ====================
setup, func slow                -0.637 ns, 52 ends   -0.588 ns, 64 ends
setup TNS                       -15.46 ns            -11.94 ns
hold, worst corner              -0.0036 ns (fast)    +0.0208 ns, met
slew pins over, slow            2                    1 (A_DIN[37], 0.619 ns)
load pins over, slow / typ      12 / 1               10 / 1 (363.9 fF)
clocks, LVS, antenna, IR        pass                 pass
============================== ==================== ====================

The worst path still runs from ``p5_region`` into
``g_counters[0].g_lp[5].count[6]``; new among the failing endpoints are
the road builder's ``beat[2]`` into ``ev_p_pos`` (-0.367 ns). The load
misses are nets that the round made anew, whose routes came out longer
than their estimates (``place47868`` at 363.9 fF, a feeder register's
output at 324.1 fF).

5 Second wire round (top_wires_b)
=================================

The same script on the first round's routed result (stage ``wires2``,
flow of commit 2f35fdc, 10 threads; its first attempt stopped with
ODB-0372 on a tile-input delay cell over its load limit, whose net was
marked dont_touch, mended in that commit). Its log::

    resize: func as routed               -0.588 / +0.021 ns   TNS -11.94
    wires: 4 nets over a limit, 4 buffers
    wires: 266 endpoints within 0.3 ns, 621 slow stages, 84 buffers
    wires: 221 endpoints within 0.3 ns, 403 slow stages, 6 buffers
    wires: 65 cells sized on failing paths
    wires: u_ingest.g_counters[0].u_gate_count.u_gate, 80 registers,
           slack -0.622 ns, room 0.100 ns setup, 0.244 ns hold, left
    resize: func after setup repair      -0.622 / -0.011 ns   TNS -9.28
    resize: wires of 5252 nets removed   (0 violations; 20 diodes)
    resize: func as routed after the round  -0.678 / +0.016 ns  TNS -12.64

The round made the worst path worse already on its estimates: the nets
that it made anew are timed on placement estimates, and the first
round's skew had used up the counters' room (0.100 and 0.000 ns), so no
further delay went in. As routed, 9 drivers were still over the load
limit at slow (worst ``tile_hold_1451`` at 350 fF) and new wire buffers
over the fanout limit of 8. The stage's own timing as routed had equalled
sign-off's in the first round, so the second round's result was not
taken to sign-off: the first round's result is the one finished
(``TOP_LAST_STAGE`` is ``wires``; ``wires2`` stays as a stage that can be
finished by name). A second round of this kind does not converge on the
load limits while every changed net is rerouted on estimates.

6 The finished layout (top_signoff_m, top_drc_l, top_power_m, top_scan_m, top_flat_m)
=====================================================================================

The first round's result was finished again after the second round's
trial (``make final-vtx_top``, ``TOP_LAST_STAGE`` = ``wires``), and
sign-off of it (top_signoff_m) gave top_signoff_l's verdict and figures
to the last digit (setup -0.58833 ns, hold +0.02082 ns). drc, run on the
first finish of the same result with -j 4, passed 3 of 3 items in
6,890 s (top_drc_l). The clocks check reads 125.35 ps of clock-pin slew
at typ and 0.496 ns of port register skew at slow (0.448 ns on the
touch-up's layout; the limit is 0.5 ns), and IR drop 0.747% on VDD and
0.692% on VSS.

The power script: 72.85 / 26.04 / 10.34 mW at full load, a quarter of the
rate and idle, idle 14.2%, quarter 35.8%, 100.0% gated, POWER PASS
(top_power_m). The scan shift simulation passes, 8 chains of 4,044 to
4,045 bits, 0 wrong (top_scan_m). Flat timing::

    flat: result func  slow_1p08V_125C setup  -0.761 ns (TNS -32.024)  hold +0.006 ns
    flat: result func  fast_1p32V_m40C setup  +2.112 ns  hold -0.023 ns (TNS -0.371)
          tile edges setup +2.555 hold +0.005  VIOLATED
    FLAT FAIL

The fast hold misses are inside the tiles, from ``u_label_delay`` into
``agree_cut[14]``, as on the touch-up's layout (-0.027 ns, top_flat_k);
they are the tile's own margin, not the top's.

.. ============================================================================
.. top_eco_d.rst   ECO stage and sign-off checks on the layout of top_route_e
.. ============================================================================

#######################################
Runs top_eco_d, top_signoff_f
#######################################

1 ECO stage (top_eco_d)
=======================

The ECO stage of commit 65deba8 (no clock edits, wires of changed nets
removed before the global route) ran on the routed layout of top_route_e
at 12 threads, and the layout was finished to GDS::

    make eco-vtx_top TOP_ECO=1
    make final-vtx_top TOP_ECO=1

The stage took 41 min. The following table gives its log lines, func
slow, timed on its own extraction at the sign-off tool's capacitance
scale, with changed nets on placement estimates.

=================================== ==================== ====================
Step                                top_eco_c            top_eco_d
                                    (layout top_route_d) (layout top_route_e)
=================================== ==================== ====================
As routed, setup / hold             -2.302 / -0.318 ns   -2.776 / -0.360 ns
Setup TNS as routed                 -828.3 ns            -166.5 ns
After slew, load and fanout repair  -2.372 ns            -3.132 ns
After driver buffers                -1.970 ns (81/92)    -3.132 ns (81 nets)
After setup repair, WNS / TNS       -1.039 / -98.5 ns    +0.069 / 0.0 ns
Hold buffers / delay cells                               153 / 1
Nets routed again                   7,083                6,587
Detailed routing                    stalled near 100     0 after 5 passes
=================================== ==================== ====================

Detailed routing went 36,379, 10,719, 10,205, 150, 6, 0; two antenna
rounds (104 nets, 170 diodes; 3 nets, 4 diodes) were routed to no
violation. After the route, with the changed nets still on placement
estimates, the stage read -1.334 ns setup and -0.633 ns hold. Five of the
81 driver buffers drive more than eight loads (up to 13), because the
driver buffer takes over every load of its net.

2 Sign-off checks (top_signoff_f)
=================================

The sign-off tool ran on the finished layout, every check except drc in
one run and drc in a run of its own::

    signoff run signoff/vtx_top.toml -j 9 --only <all but drc>
    signoff run signoff/vtx_top.toml -j 5 --only drc

The following table gives its lines against top_signoff_d (layout of
top_route_d).

============ ======================================= =====================================
Check        top_signoff_f                           top_signoff_d
============ ======================================= =====================================
slack        setup func slow -1.755 ns, 75 of 38,850 setup -2.302 ns, 2,072 endpoints,
             endpoints, TNS -30.4 ns; hold -0.012 ns TNS -820; hold -0.318 slow /
             slow (1 endpoint), -0.093 ns fast (43);  -0.229 fast; recovery -0.676
             recovery met
electrical   26 slew pins (worst 3.19 ns), 42 load   151 slew, 129 load, 21 fanout
             pins (worst 485 fF), fanout met
clocks       clock slew 844 ps on 206 of 18,318 pins 868 ps on 138 pins; port skew
             at typ; port skew 0.507 ns (0.5)        0.307 ns
size         76,975 cells (42,000)                   76,832 cells
rtl          open on its tool row (663 registers,    the same
             4 tile inputs)
============ ======================================= =====================================

placement, routing, antenna, parasitics, power, ir, grid, macros,
structure, crossings, equiv, gatesim, corners, sdc, constrained,
exceptions, lock, design, bench, coverage and mutants passed. The results
of lvs, drc, levels, goals and faults are given in the README as they
came in.

The worst setup path runs from ``u_ingest.p6_aligned[0][31]`` to
``u_hit_buffer.g_port[5].a_din[15]``, the ingest-to-hit-buffer write data
that already led the placement's misses (runs/top_place_f.rst). The worst
hold paths at fast run from the feeder's ring registers into tile 1's
``pair_in_positron`` pins, which the ECO stage leaves alone (nets on tile
pins keep their diodes). The worst clock-pin slew is at the road
builder's new stage-D registers (``pair_d_centre``).

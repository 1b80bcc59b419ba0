.. ============================================================================
.. top_clock_balance.rst   Top clock branches balanced by timed delay
.. ============================================================================

##########################################
Runs clock_skew_study, clock_balance_trial
##########################################

1 Cause
=======

Run clock_skew_study timed the tree of top_cts_f at func, slow, on two
databases of the same tree: the tree database with placement parasitics and
the globally routed database of top_route_b before its repair, with
global-route parasitics. The analysis scripts walked every clock pin to the
first cell above it that is not a buffer (its clock gate, or the port) and
compared the arrivals.

=============================================== =============== ===============
Figure at func, slow                            Placement       Global routes
=============================================== =============== ===============
Register clock arrivals, earliest to latest     2.52 to 5.00 ns 2.64 to 6.38 ns
Mean arrival of a clock gate's registers        4.11 to 5.00 ns 4.42 to 6.31 ns
Scan links whose capture clock is 0.5 ns late   126             573
Scan inputs failing hold                        0               490
Data inputs failing hold                        0               409
=============================================== =============== ===============

Both databases hold the 3,842 hold buffers of the tree's own repair, which
met hold on the placement estimate; the global routes undid it.

The shift from the placement estimate to the global routes was 0.22 ns at
the median register, 1.16 ns at the 95th percentile and 1.72 ns at most.
It is not in the wires alone: over the 6,377 clock nets the routed wires
add 2.3 ns of delay in all, and no net more than 0.33 ns. It is in the
cells, which drive the longer routed loads more slowly along branches of
up to 20 buffers, among them the tree step's own latency-balancing chains
of up to 19 sg13g2_buf_8 in a row. Branches of different depth move apart.

The worst setup path on the global routes after that run's repair (-1.108
ns) ran from u_road_builder.g_stage_1[5].g_edge[1].arm_e to
g_stage_1[5].dist_q[1][4], two registers of one road-builder stage behind
two clock gates. Its launch clock arrived at 6.618 ns and its capture clock
at 4.848 ns: 1.77 ns of skew against a data path of 6.17 ns. The worst
hold path, to g_centre[0].centre_q[1][3]/SCD, had 1.73 ns of skew the other
way. Both setup and hold were set by the tree's balance, not by the logic.

The tree step has no switch for this: -balance_levels is obsolete in the
installed OpenROAD (CTS-0132), and -delay_buffer_derate 0.0 still left the
591 latency-balancing buffers in place.

2 Fix
=====

clock_balance.tcl times the built tree and adds delay where a branch is
early. It walks the tree from the port; at each buffer or clock gate whose
sinks all reach the target early by more than 0.1 ns it puts delay cells
(sg13g2_dlygate4sd3_1, sd2, sd1, then sg13g2_buf_2, each measured as it
goes in) in front of that node, so that delay sits as high in the tree as
it can. The target is the 98th percentile of the sink times, so that
single late sinks do not pull the whole tree late. A tile counts at its
clock pin plus the mean of its Liberty clock tree paths (1.77 ns at slow),
so tiles stay driven early by their own insertion delay; lockup latches and
antenna cells are not sinks. The step runs on the tree with placement
parasitics before the tree's repair (clock.tcl), and again on the global
routes before the repair there (grt_repair.tcl).

3 Trial
=======

Run clock_balance_trial ran the step once on the globally routed database
of top_route_b, before any repair, at func, slow, with global-route
parasitics.

=================================== ================== ==================
Figure at func, slow                Before             After
=================================== ================== ==================
Sink times, earliest to latest      4.114 to 6.382 ns  5.145 to 6.337 ns
Sink times, mean / 98th percentile  4.983 / 5.861 ns   5.775 / 5.890 ns
Hold WNS / TNS                      -1.29 / -242.65 ns -0.39 / -18.83 ns
Setup WNS / TNS, before repair      -3.02 / -1,218 ns  -2.84 / -1,231 ns
=================================== ================== ==================

It put in 602 delay cells in 60 seconds and left 234 hold endpoints. The
setup figures before repair are set by undriven long nets (a nor2_1 into
a long route, 1.9 ns), which the repair after it mends; the worst path
there had 0.54 ns of skew left.

Run clock_balance_repair_trial ran the routing stage's repair script
(grt_repair.tcl, with the balance first) on the same database at the slow
corner alone. The balance put in 602 delay cells; hold repair then found
354 endpoints, against 1,069 in the same trial without the balance, and
left -0.07 ns against -0.67 ns. Setup after the incremental route ended at
-1.35 ns (TNS -146.78 ns), against -1.11 ns (TNS -202.17 ns) without it.

In the flow's tree step (run top_cts_g), on placement
parasitics, the step put in 672 delay cells and took the sink times from
3.863 to 5.109 ns (98th percentile 4.842) to 4.247 to 5.091 ns (98th
percentile 4.850). Hold repair after it still found 3,089 endpoints and put
in 3,228 hold buffers, against 3,877 and 3,842 on the unbalanced tree; the
worst were the write data pins of the hit SRAMs (-1.104 ns).

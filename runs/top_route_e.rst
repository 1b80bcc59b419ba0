.. ============================================================================
.. top_route_e.rst   Top routed from the tree of top_cts_j
.. ============================================================================

##################
Run top_route_e
##################

1 Run
=====

The top was routed from the tree database of top_cts_j (the RTL with the
road centres' own register stage, runs/top_place_f.rst, and the tree
stage with tile feeds, latency trim and fanout split,
runs/top_cts_i.rst), with the routing stage of commit 5fd3a38 at 12
threads::

    make route-vtx_top

The routing stage took 1 h 55 min (6,918 s) against 5 h 1 min for
top_route_d: the global route 474 s against 1,239 s, the repair on the
global routes 716 s against about 85 min, and detailed routing with four
antenna rounds the rest.

2 Repair on the global routes
=============================

The following table gives the func slow figures of the stage log
(grt_repair.tcl) against top_route_d.

==================================== ================== ==================
Step                                 top_route_d        top_route_e
==================================== ================== ==================
Before repair, setup / hold          -2.92 / -1.20 ns   -2.50 / -1.04 ns
Setup TNS before repair              -1,117.3 ns        -431.5 ns
Sink times on the global routes      4.830 to 6.941 ns  4.538 to 6.524 ns
                                                        (mean 5.097)
Delay cells of the second balance    680                648
Sink times after it                  5.462 to 6.858 ns  4.768 to 6.202 ns
                                                        (mean 5.361)
After slew and load repair           -2.07 / -0.61 ns   -2.19 / -0.48 ns
After setup repair                   -0.724 ns          -0.163 ns
Setup buffers / resized              430 / 568          250 / 684
Func hold endpoints, both corners    1,648              1,802
After the incremental route          -1.56 / -0.41 ns   -2.08 / -0.31 ns
Setup TNS after it                   -417.21 ns         -37.67 ns
==================================== ================== ==================

On the global routes the registers' clock arrives about 1.2 ns later than
on the placement estimates of the tree stage (mean 5.10 against
3.93 ns), and the second balance takes the mean to 5.36 ns. The
incremental route of the repair cells again cost setup: the worst
endpoint fell from -0.163 to -2.08 ns, while the TNS stayed at
-37.67 ns against -417.21 ns in top_route_d, so few endpoints are left
for the ECO stage.

3 Detailed routing
==================

The following list gives the router's violations after each pass, with
the antenna rounds between them::

    51,075  13,376  11,866  857  161  131  26  26  5  5  5  0
    234 antenna violations, 430 diodes:  12,801 ... 65  1  0
    25 antenna violations, 60 diodes:    1,993  256  229  7  7  0
    4 antenna violations, 10 diodes:     258  29  21  5  2  0
    2 antenna violations, 2 diodes:      19  2  0

The routed layout has 8.96 m of wire (9.18 m in top_route). The stage
ended with no violation.

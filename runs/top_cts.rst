.. ============================================================================
.. top_cts.rst   Top clock tree and its timing repair
.. ============================================================================

##########################
Runs top_cts_dev, top_cts
##########################

1 Cause
=======

The tree step builds the clock tree with the flow's own repair switched off
and then runs the block's clock script, which reads the SDC again and
repairs setup and hold. On the first tree (run top_cts_dev, on a placement
made with the tile's clock-tree views) setup repair stopped at -0.575 ns and
hold repair then added 4,205 buffers, several on shared segments of setup
paths. The worst path ended at the enable of a centre-register clock gate::

    u_road_builder.pair_c_index[2]   Q          0.45 ns
    _210046_ (nand2_1)               Y          0.28 ns
    _210051_ (nor3_1)  0.251 pF      Y  slew 4.82  3.64 ns
    g_centre[5].u_gate               GATE       slack -0.542 ns

The tree builder had moved this clock gate from (2175.8, 480.1) to
(1575.8, 1319.2) um, toward its 288 registers, and the enable net was left
unbuffered. Timing repair does not split a net that long on a single path.

2 Fix
=====

The clock script now runs repair_design on slew, load and wire length
before repair_timing. The tree builder's level balancing
(-balance_levels) was tried on the same placement and gave the same tree
and slack, so it is not used.

3 Result
========

The following table compares the clock step on the two placements (flow
constraints, scan enable free, slow corner, placement parasitics).

=============================== =============== ============ =============
Figure                          top_cts_dev      top_cts_dev  top_cts
                                stock repair     with design  with design
=============================== =============== ============ =============
Setup WNS before repair         -2.683 ns        -2.683 ns    n/a
Setup WNS after setup repair    -0.575 ns        -0.003 ns    -0.002 ns
Hold buffers                    4,205            1,098        54
Setup WNS at the end            -0.54 ns         -0.08 ns     -0.09 ns
Hold WNS at the end             +0.04 ns         +0.04 ns     +0.04 ns
=============================== =============== ============ =============

Run top_cts reads as follows under the func constraints
(``make report-vtx_top REPORT_STAGE=4_cts REPORT_MODE=func``)::

    slow   setup WNS   -0.090  TNS     -0.129  hold WNS    0.051
    fast   setup WNS    1.760  TNS      0.000  hold WNS    0.023

The clock report on this database (``make clock-report FLAT_DEBUG=1``,
top without parasitics, tiles with their extracted parasitics) gives the
top's registers 2.954 to 3.839 ns of insertion at the slow corner (885 ps
of skew) and the tiles' registers a mean arrival within -111 to +67 ps of
the top's. Four of the twenty SRAM clock pins lie more than 150 ps after
the registers that capture their outputs, the worst by 224 ps
(u_hit_buffer_0y port B). These figures are from placement estimates and
are measured again on the routed top.

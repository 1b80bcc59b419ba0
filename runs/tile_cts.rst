.. ============================================================================
.. tile_cts.rst   Fit tile through the clock tree
.. ============================================================================

###########################
Run tile_cts: fit tile, cts
###########################

1 Setup
=======

The tile was taken through the clock tree on the RTL of 16:42 (3,518
flops, 502,983 um2 of cells with scan twins) at the aspect of 0.71. The tree
was built with clusters of eight sinks and a buffer every 100 um, then the
flow constraints were read again with the tree in place and setup and hold
were repaired at both corners (hold margin 0.03 ns).

2 Result
========

The figures at placement and after the tree are given in the following
table, func constraints, slow corner for setup and fast for hold.

=============================== ================ ================
Figure                          Placed (ideal)   Tree built
=============================== ================ ================
Setup WNS                       +0.564 ns        -0.477 ns
Setup TNS                       0.0 ns           -0.477 ns
Hold WNS, fast                  +0.087 ns        +0.019 ns
Cells                           36,909           38,466
Cells without buffers           34,649           35,130
Buffers                         2,260            3,336 (197 for hold)
Cell area                       519,517 um2      572,926 um2
Utilization                     59.9%            66.1%
Clock arrival at registers      ideal            1.76 to 2.10 ns (mean 1.98)
=============================== ================ ================

3 Cause
=======

One endpoint fails, the enable of the tile-level clock gate, and the
repair left it alone::

    final |   0 |   6 |   1 |   0 |   0 |  +0.0% |  -0.468 | ... | u_tile_gate/u_gate/GATE

    Startpoint: pair_in_valid (input port clocked by clk)
                            2.089    2.089   clock network delay (propagated)
                            4.380    6.469 v input external delay
                   0.329    0.026    7.543 v u_tile_gate/u_gate/GATE (sg13g2_slgcp_1)
                            0.288    7.588   clock network delay (propagated)
                                    -0.477   slack (VIOLATED)

The input budget counts from the registers' mean clock arrival, which lies
behind two levels of clock gates at about 2 ns, while the tile gate's own
clock pin sits at 0.29 ns, near the root. The enable ORs ``pair_in_valid``
with the stage valids and the pending reset through four gates. No change
of the tree can recover it, since every gated register moves with the gate.
The fix belongs in the RTL: a gate of its own for the input registers,
enabled by ``pair_in_valid`` alone, and a tile gate enabled from registered
state only. Every other path has at least +0.35 ns, the worst from an input
register into the track sums of stage 2.

4 Not checked
=============

Routing, extraction and the sign-off timing were not run. The tree and
repair took utilization from 58% to 66%, so the 58% start leaves little for
a route with Metal2 to Metal4 only.

.. ============================================================================
.. top_cts_i.rst   Tree stage with tile feeds, latency trim and fanout split
.. ============================================================================

#####################################
Runs top_cts_h, top_cts_i, top_cts_j
#####################################

1 Cause
=======

The tree stage of top_route_d held the top's registers 4.6 to 5.1 ns
behind the clock port: the tree step balanced every register branch
against the tiles' 1.77 ns of insertion delay with chains of latency
buffers, and the 5% derate on that latency costs paths whose launch and
capture branches part near the root (runs/top_clock_latency.rst). The
same layout broke the fanout limit on 21 clock buffers (up to 32 loads),
the first buffers below small clock gates, which the ECO stage could not
split without spoiling detailed routing (runs/top_eco_b.rst).

2 Change
========

The tree stage (``flow/vtx_top/clock.tcl``) now edits the tree step's
tree before the balance:

- 400 um between the tree's buffers (``CTS_ARGS``), in place of 200 um;
- a clock feed of its own to each tile, one sg13g2_buf_8 every 600 um from
  beside the root buffer (``clock_tiles.tcl``, ``clock_tiles::feed``);
- the trim of every latency buffer below which each sink, a tile at its
  pin plus its insertion delay, stays no earlier than the latest tile
  register less 0.05 ns (``clock_tiles::trim``);
- a split of each clock buffer over the fanout limit into copies near
  groups of at most eight of its loads (``clock_fanout.tcl``);
- then, as before, the balance by delay cells to the 98th percentile of
  the sink times, and repair of slew, load, setup and hold.

3 Runs
======

top_cts_h ran the stage on the placement of top_place_e (the RTL of
top_route_d) with one more split: every buffer-driven clock net whose
loads spanned more than 200 um, into groups of at most 100 um. It added
1,897 buffers, took the registers' 98th percentile from 4.00 to 6.31 ns
and, after the balance, their mean to 5.91 ns, so it was stopped and
that split left out. top_cts_i repeated the stage without it on the same
placement (``make do-cts`` in a build folder of its own, 4 threads), and
top_cts_j is the flow's tree stage on the placement of top_place_f (6
threads).

The following table gives the stage's log lines (func slow on placement
estimates; register clock pins; tile registers at the tile pin plus
1.77 ns).

==================================== =============== =============== ===============
Step                                 top_cts_g       top_cts_i       top_cts_j
                                     (flow of        (placement of   (placement of
                                     top_route_d)    top_place_e)    top_place_f)
==================================== =============== =============== ===============
After tile feeds, register mean                      4.233 ns        4.580 ns
Latency buffers trimmed                              275 of 567      246 of 581
After trim, mean / 98%                               3.410 / 3.742   3.483 / 3.883
Buffers added for fanout                             88              79
Before balance, mean / 98%           3.863-5.109     3.481 / 3.998   3.555 / 4.066
Delay cells of the balance           672             593             616
After balance, earliest / mean /     4.247 / -- /    3.411 / 3.851 / 3.432 / 3.931 /
98% / latest                         5.091           3.980 / 4.274   4.037 / 4.069
Tile registers after balance                         3.75-3.82       3.81-3.88
Hold endpoints / hold buffers        3,089 / 3,228   2,245 / 2,596   2,478 / 2,659
Setup / hold after the repair        -0.61 / +0.04   -0.02 / +0.02   -0.13 / +0.03
Clock buffers over fanout 8          (21 at sign-off) none           none
==================================== =============== =============== ===============

The setup and hold lines of top_cts_i and top_cts_j are under the flow's
constraints (scan enable free); top_cts_g's come from its record. The
tile feeds left every tile's old branch in place, since each old branch
still drives other sinks.

4 Not checked
=============

The clock pins' slew after routing, which the sign-off tool holds to
150 ps at typ and which broke it on 138 pins of top_route_d, is not known
until the layout of top_cts_j is routed. Clock power on these trees was
not measured.

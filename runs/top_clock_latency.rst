.. ============================================================================
.. top_clock_latency.rst   Where the top's clock latency goes
.. ============================================================================

###########################
Run clock_latency_study
###########################

1 Cause
=======

On the routed top of top_route_d the registers' clock pins arrive 5.4 ns
after the clock port at func slow (sign-off mean), on a 7.30 ns period.
With the 5% derate on cells and wires, a path whose launch and capture
branches part near the root loses about 0.5 ns to that latency, and the
upper tree, which runs at every clock, takes most of the idle power
(runs/top_route_d.rst).

2 Study
=======

The tree step alone was run on the placement of top_place_e with the
flow's settings and with variants, timed on placement estimates at func
slow before any balance or repair. The scripts are in
``runs/clock_latency/`` and run from the repository root on a built
placement::

    EXP_ARGS="-distance_between_buffers 400" \
      POST_SCRIPT="runs/clock_latency/tile_feed.tcl runs/clock_latency/delay_trim.tcl" \
      openroad -no_splash -threads 3 -exit runs/clock_latency/cts_study.tcl

On the flow's tree a mean register path has 2.17 ns in 11 H-tree
buffers (the port and the root buffer take 0.61 ns of it), 1.55 ns in 14
of the tree step's latency-balancing buffers (delaybuf), 0.20 ns in the
clock gate and 0.64 ns in 3.6 levels of gated sub-tree. With
``-no_insertion_delay`` the tree step builds no delaybuf at all, so the
chains come from balancing the registers against the tiles' 1.77 ns of
insertion delay. Three of the four tiles have no delaybuf above them,
while every register path has at least two, and the registers end 0.3
to 0.5 ns later than the tile registers that they are balanced to.

The variants tried, and what they gave:

- ``-distance_between_buffers`` 400 or 600 um in place of 200 um: fewer
  H-tree levels, mean 4.21 and 3.97 ns.
- A delay trim after the tree (``delay_trim.tcl``): a delaybuf is taken
  out where every sink below it, tiles at pin plus 1.77 ns, stays no
  earlier than the latest tile register less 0.05 ns.
- A tile feed after the tree (``tile_feed.tcl``): each tile's clock pin
  gets its own chain of one or two sg13g2_buf_8 from beside the root
  buffer, so the tiles no longer hold the registers late.
- Clock gates split by the location of their sinks (``gate_clone.tcl``),
  and the macros moved behind one buffer (``tile_split.tcl``): both made
  the latency worse or broke the slew at the tile pins.
- ``-macro_clustering_size 8 -macro_clustering_max_diameter 200``,
  ``-delay_buffer_derate 0.7`` and ``-balance_levels``: no gain.

3 Results
=========

The following table gives the tree's figures (ns from the clock port,
placement estimates, func slow, before repair).

================================ ======================== ========== ========== ================ ===============
Variant                          Registers mean/min/p98   Tile pins  SRAM pins  delaybuf/clkbuf  Setup/hold
================================ ======================== ========== ========== ================ ===============
flow's tree                      4.56 / 3.95 / 4.83       2.31-2.48  4.47-5.08  591 / 5,457      -1.39 / -1.31
400 um                           4.21 / 3.48 / 4.43       1.97-2.12  4.16-4.61  567 / 4,771      -1.36 / -1.30
600 um                           3.97 / 3.25 / 4.38       1.66-1.82  3.78-4.29  507 / 4,641      -1.52 / -1.41
600 um, trim                     3.74 / 3.25 / 4.02       1.66-1.82  3.58-3.80  359 / 4,641      -1.38 / -1.06
600 um, tile feed, trim          3.42 / 3.12 / 3.81       1.15-1.34  3.19-3.49  289 / 4,649      -1.09 / -0.91
400 um, tile feed, trim          3.41 / 3.19 / 3.74       1.16-1.34  3.23-3.43  294 / 4,779      -1.10 / -1.05
================================ ======================== ========== ========== ================ ===============

With the fanout split of the ECO stage (clock_fanout.tcl) after the best
variant, the mean is 3.48 ns and the 98th percentile 4.00 ns, against
4.58 and 4.87 ns on the flow's tree. The clock tree's power at the
default activities (report_power) falls from 28.0 to 23.3 mW. The tile
registers then sit 0.1 to 0.3 ns before the earliest 2% of the top's
registers, about the same gap as on the flow's tree.

4 Not checked
=============

No variant was routed, balanced (clock_balance.tcl) or repaired for
setup and hold, so the gain after routing, the margins of the feed and
the trim on routed wires, and the fast corner are not known. The longer
buffer distance leaves more tree buffers over fanout 8 (48 at 400 um
against 21), which the split then mends. The worst register clock pin
slew (0.80 ns, a far leaf of the feeder's input gate) is the same in
every variant except the gate splits. Options not tried:
``-num_static_layers``, ``-clustering_exponent``,
``-sink_clustering_max_diameter``, ``-branching_point_buffers_distance``
and ``-obstruction_aware``.

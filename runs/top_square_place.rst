..
   ===========================================================================
   top_square_place.rst : placement of vtx_top with the square tile
   ===========================================================================

##########################################
Run top-square-place
##########################################

The netlist of run top-n4-place was placed again at the outline of the
Newberg-VTX Top-Level Floorplan, section 1: the tile of aspect 1.05
(926.88 x 979.02 um, abstract of the tile flow's database after its clock
tree) and a die of 3,483.84 x 2,322.56 um. The run decided the outline
that the flow settings now hold.

1 Result
========

The two placements compare as listed in the following table. The timing
figures use the mission-mode constraints, ideal clocks and placement
parasitics, before any timing repair.

=================================== ================ ================
Figure                              top-n4-place     top-square-place
=================================== ================ ================
Tile (um)                           870.24 x 1043.28 926.88 x 979.02
Die (um)                            3,676 x 2,451    3,484 x 2,323
Free area                           3.95 mm2         3.04 mm2
Utilization at the floorplan        39.8%            51.7%
Utilization placed                  42.6%            56.0%
Cells placed                        93,327           95,222
Setup WNS, slow                     -0.53 ns         -1.75 ns
Setup TNS, slow                     -135.6 ns        -173.8 ns
Violating endpoints, slow           709              852
Hold WNS, slow / fast               -0.66 / -0.62 ns -0.69 / -0.53 ns
Placer's final congestion           1.25             1.24
Global route overflow               1                32
Global route usage, derated         29.8%            38.6%
Wire length, global route           8.8 m            9.1 m
=================================== ================ ================

Every item of the floorplan check passes, with the utilization at 56.0%
inside the target of 52% +- 4.

2 Worst paths
=============

The failing paths are grouped by unit in the following table.

======== ========= ================================ ================================================
Slack    Endpoints From -> to                       Worst path
======== ========= ================================ ================================================
-1.75    26        u_ingest internal                p5_scale_low[0][22] -> p6_aligned[0][19]
-0.82    227       u_config -> u_road_builder       cfg_road_window[3] -> g_road[5].g_lp[2].found_q
-0.63    236       u_hit_buffer -> u_road_builder   g_port[3].read_data[16] -> g_stage_1[3].dist_q
-0.55    326       u_road_builder internal          pair_a_dist[0][77] -> pair_b_y[0][15]
-0.52    28        u_collector internal             dividend[15] -> remainder[0]
-0.42    9         u_road_builder -> u_feeder       ev_road[1] -> g_tile[2].pos_q[102]
======== ========= ================================ ================================================

The alignment stage of the ingest lanes adds the scaled fraction, the
offset and the saturation in one cycle, through about 45 gates (8.8 ns of
arrival). The road matchers compare each distance with the road window and
the current best in the cycle after the subtraction. Both need one more
register stage. The other groups are within the reach of timing repair.

3 Congestion
============

Counted from the routing guides against the raw tracks, the regions read
as listed in the following table.

=========== ========== =========== ========== ===========
Region      Horizontal Over 60%    Vertical   Over 60%
            mean       (gcells)    mean       (gcells)
=========== ========== =========== ========== ===========
West strip  43%        19.7%       54%        35.7%
East strip  41%        16.3%       53%        35.6%
Channel A   63%        52.8%       34%        7.5%
Channel B   66%        63.9%       36%        7.3%
Channel C   70%        74.8%       32%        5.0%
Channel D   55%        42.1%       30%        4.9%
Band        53%        37.4%       33%        7.9%
=========== ========== =========== ========== ===========

Channels A to C break the 60% limit on average in the horizontal
direction, and the strips in a third of their gcells vertically. The
smaller outline holds the target utilization but not the routing limit with
the top at its present size (80,893 cells against the planned 14,000 to
25,000).

4 Not checked
=============

The clock tree, timing repair, detailed routing and every sign-off check
were not run on this database. The guide count marks a whole track for
every guide in a gcell, so it reads high where pins are dense.

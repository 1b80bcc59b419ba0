..
   ===========================================================================
   top_n4_place.rst : placement of vtx_top with four tiles
   ===========================================================================

##########################################
Run top-n4-place
##########################################

The top was synthesized with N_TILES = 4, with the candidate hand-off from
the road builder to the feeder made serial (one road of each arm per cycle)
and the electron registers loaded over one common bus. The tile was read
for the first time as an abstract of the tile flow's own database
(870.24 x 1,043.28 um, Liberty written one corner per session with the
tile's built clock tree). The die is 3,676.32 x 2,450.88 um, as derived in
the Newberg-VTX Top-Level Floorplan, section 1.

1 Result
========

The two placements compare as listed in the following table. The timing
figures use the mission-mode constraints, ideal clocks and placement
parasitics, before any timing repair.

=================================== ================ ================
Figure                              top-first-place  top-n4-place
=================================== ================ ================
Tiles                               6 (stand-in)     4 (tile flow)
Die (um)                            3,767 x 2,511    3,676 x 2,451
Cells after synthesis and scan swap 81,400           80,893
Cells placed                        96,150           93,327
Cell area, placed                   1,741,374 um2    1,682,896 um2
Utilization of the free area        53.1%            42.6%
Setup WNS, slow                     -18.73 ns        -0.53 ns
Setup TNS, slow                     -5,836 ns        -135.6 ns
Violating endpoints, slow           3,305            709
Hold WNS, slow / fast               -0.67 / -0.27 ns -0.66 / -0.62 ns
Placer's final congestion           1.46             1.25
Global route overflow               294,626          1
Global route usage, derated         80.3%            29.8%
Wire length, global route           19.6 m           8.8 m
Scan chains                         8 x 2,004-2,005  8 x 1,975-1,976
=================================== ================ ================

The floorplan check passes every item but utilization, which at 42.6%
lies below the target of 52% +- 4, because the two tall tiles and not the
top's cells set the die height.

2 Worst paths
=============

Only four groups of paths fail, all by less than 0.6 ns before repair. They
are listed in the following table.

======== ========= ================================ ================================================
Slack    Endpoints From -> to                       Worst path
======== ========= ================================ ================================================
-0.53    400       u_config -> u_road_builder       cfg_conv_y[2] -> g_centre[0].centre_q[1][9]
-0.27    207       u_road_builder internal          pair_b_y[0][2] -> g_centre[0].centre_q[0][38]
-0.27    10        u_collector internal             engine_acc -> prim_data[36]
-0.26    92        u_hit_buffer -> u_road_builder   g_port[7].read_data[16] -> g_stage_1[7].dist_q
======== ========= ================================ ================================================

The road centres (``cx(k) = sx + k * (sx - CONV_X)``) are computed from the
configuration register and the paired seed in one cycle, through about 38
gates (7.25 ns of arrival). Registering ``sx - CONV_X`` and ``sy - CONV_Y``
before the multiple of k would remove the first two groups. The distance
stage after each hit buffer's read register and the collector's primitive
packing are each a few gates too long.

3 Congestion
============

Global routing with five congestion iterations left one overflow, on
Metal5. Its usage of the derated resources was 42.8% on Metal2, 45.1% on
Metal3, 25.7% on Metal4 and 19.9% on Metal5. Against the raw tracks of
Metal2 and Metal4 (vertical) or Metal3 and Metal5 (horizontal), counted
from the routing guides, the regions read as listed in the following table.

=========== ========== =========== ========== ===========
Region      Horizontal Over 60%    Vertical   Over 60%
            mean       (gcells)    mean       (gcells)
=========== ========== =========== ========== ===========
West strip  39%        14.1%       45%        19.8%
East strip  33%        11.1%       38%        16.3%
Channel A   63%        56.9%       32%        4.2%
Channel B   56%        36.2%       28%        2.6%
Channel C   56%        37.6%       27%        2.6%
Channel D   6%         3.3%        1%         0.0%
Band        26%        10.4%       16%        1.9%
=========== ========== =========== ========== ===========

Channels A to C carry too much east-west wiring: channel A is over the 60%
limit on average, and B and C over it in a third of their gcells. The road
builder's matchers spread into the strips beside the spine, and the
channels carry their wires across. Channel D is almost empty, since the
placer put the matcher of hit SRAM 3y into the strips as well. The strips
stay below 60% on average, with hot spots along the spine's edges.

4 After the clock tree
======================

The clock tree was then built on this database (flow constraints, scan
inputs free), and the repair after it was stopped after 2,940 of
3,826 failing endpoints. With the tree, setup at the slow corner read
-2.27 ns and an endpoint TNS of -1,872 ns before repair, and -1.76 ns and
-899 ns when it was stopped. The worst path by then was the tile's own
reset input (u_tile_1/rst_n), whose setup in the tile's timing view of
17:19 comes from the tile's clock-gate enable. Later tile RTL takes the
reset out of that enable.

5 Not checked
=============

Timing repair to the end, detailed routing and every sign-off check were
not run on this database. The early sign-off run could not start,
because the sign-off configuration has no macro entry for vtx_tile. The
guide count is a coarse measure: a guide marks a gcell as used on its
layer, so short pin-access guides count as whole tracks. The RTL changed
again after synthesis.

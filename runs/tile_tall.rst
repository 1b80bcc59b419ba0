.. ============================================================================
.. tile_tall.rst   Fit tile at the outline for two tiles a column
.. ============================================================================

############################
Run tile_tall: fit tile, cts
############################

1 Setup
=======

With four tiles in two columns of two, a tile must be about as tall as half
the SRAM spine. The aspect (height over width) went from 0.71 to 1.2, and
the same netlist as in run tile_cts was placed and given its clock tree
again. The floorplan hook made the core 850.08 x 1,020.60 um, and the 454
signal pins moved to a pitch of 2.10 um on the east edge.

2 Result
========

The two outlines compare as follows (func constraints, slow corner for
setup, fast for hold).

=============================== ================ ================
Figure                          tile_cts (0.71)  tile_tall (1.2)
=============================== ================ ================
Setup WNS, placed, ideal        +0.564 ns        +0.795 ns
Setup WNS, tree built           -0.477 ns        -0.948 ns
Setup WNS without the tile gate +0.35 ns         +0.12 ns
Hold WNS, fast, tree built      +0.019 ns        +0.023 ns
Cells, tree built               38,466           38,664
Cell area, tree built           572,926 um2      577,917 um2
Utilization, tree built         66.1%            66.6%
Global route at placement       not run          no overflow
=============================== ================ ================

The logic paths gained from the taller outline, and the only failure is
still the enable of the tile clock gate, which got worse::

    Startpoint: pair_in_valid (input port clocked by clk)
     1    0.126    0.159    0.193    6.730 v pair_in_valid (in)
     1    0.117    0.575    0.496    7.846 v _30_/Y (sg13g2_nand2_2)
                                    -0.948   slack (VIOLATED)

``pair_in_valid`` is the first pin at the north end of the east edge, and
the gate sits near the middle of the tile, so both the port net (126 fF)
and the last gate's net (117 fF) are long. The stage-1 gate, enabled by the
same port, kept +0.12 ns. The second path behind the gates starts at the
input registers (``positron[2]`` into the track sums of stage 2, +0.69 ns).

3 Other checks
==============

The landing gate passed in both modes on the globally placed database, and
the early sign-off run on the placed database gave SIGNOFF PARTIAL with
lock, sdc, constrained and exceptions passing. The four scan chains were
traced on the database after the tree: 879, 880, 879 and 880 flops from
``scan_in[k]`` to ``scan_out[k]``, all 3,518 flops in exactly one chain.
Shift mode has +12.1 ns of setup and +0.023 ns of hold slack.

4 Not checked
=============

The path to the tile gate needs an RTL change. Routing, extraction, IR drop
and power were not run.

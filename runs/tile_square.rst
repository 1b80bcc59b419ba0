.. ============================================================================
.. tile_square.rst   Fit tile at aspect 1.05, reset out of the gate enable
.. ============================================================================

#################################
Run tile_square: fit tile, cts
#################################

1 Setup
=======

Two changes since run tile_input_gate. The tile gate's enable no longer
takes the raw ``rst_n`` pin: ``reset_pending`` is the inverse of the tile's
registered reset, so the gate opens one cycle after the reset register
falls, which is still inside reset. The outline moves to an aspect of 1.05
(core 907 x 956 um at 58%), because two tile rows and the south band set
the top's height, and the top's own cells reach their 52% start only with
a nearly square tile.

2 Result
========

The figures compare as follows (func constraints, tree built, slow corner
for setup and fast for hold, from ``make report-vtx_tile
REPORT_STAGE=4_cts``).

================================= ================ =================
Figure                            tile_input_gate  tile_square
================================= ================ =================
Die                               870 x 1,043 um   927 x 979 um
Setup WNS                         -0.296 ns        +0.585 ns
Setup TNS                         -0.296 ns        0.000 ns
Hold WNS, fast                    +0.031 ns        +0.010 ns
Cells                             38,687           38,617
Cell area                         579,374 um2      577,984 um2
Utilization                       66.8%            66.7%
================================= ================ =================

The worst setup paths are now the scan output port (+0.59 ns, a fanout
buffer of 1.0 ns on the stage-1 register that also starts chain 3), the
reset clears of the valid bits (+0.62 ns) and the input gate's enable
(+0.68 ns). The tile meets 7.30 ns at the slow corner after the tree with
estimated parasitics. Routing and extraction were not run.

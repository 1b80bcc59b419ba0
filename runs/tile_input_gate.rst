.. ============================================================================
.. tile_input_gate.rst   Fit tile with the input clock gate split off
.. ============================================================================

##################################
Run tile_input_gate: fit tile, cts
##################################

1 Setup
=======

The tile RTL now gives the input registers a gate of their own on the free
clock, enabled by ``pair_in_valid`` alone, and builds the tile gate's enable
from the stage valids and the pending reset. The flow and the outline
(aspect 1.2, core 850.08 x 1,020.60 um) are as in run tile_tall.

2 Result
========

The two RTL revisions compare as follows (func constraints, slow corner for
setup, fast for hold, tree built unless noted).

================================= ================ =================
Figure                            tile_tall        tile_input_gate
================================= ================ =================
Setup WNS, placed, ideal          +0.795 ns        +0.954 ns
Setup WNS                         -0.948 ns        -0.296 ns
Failing endpoints                 1                1
Worst enable of the input gate    +0.12 ns         +0.60 ns
Worst register-to-register path   +0.69 ns         +0.76 ns
Hold WNS, fast                    +0.023 ns        +0.031 ns
Shift mode, setup and hold        +12.1, +0.023 ns +12.8, +0.031 ns
Cells                             38,664           38,687
Cells without buffers             35,279           35,254
Cell area                         577,917 um2      579,374 um2
Utilization                       66.6%            66.8%
Global route at placement         no overflow      no overflow
================================= ================ =================

3 Remaining failure
===================

The tile gate still has a port in its enable. With one reset stage,
``rst_n_early`` is the ``rst_n`` pin itself, and ``reset_pending`` ORs it
in::

    Startpoint: rst_n (input port clocked by clk)
                            2.127    2.127   clock network delay (propagated)
                            4.380    6.507 ^ input external delay
                   0.257    0.015    7.395 v u_tile_gate/u_gate/GATE (sg13g2_slgcp_1)
                            0.293    7.593   clock network delay (propagated)
                                    -0.296   slack (VIOLATED)

Taking ``reset_pending`` from the registered ``reset_released`` alone would
leave only registers in front of the gate. The next worst paths run from
the input registers into the operand sums of stage 2 (+0.76 ns) and
between divider stages (+0.82 ns).

4 Other checks
==============

The landing gate passed in both modes on the globally placed database, the
four chains traced to 879, 880, 879 and 880 flops with none left out, and
Metal2, Metal3 and Metal4 were 64%, 29% and 10% used by the global route of
the placed database. The early sign-off run on the placed database gave
SIGNOFF PARTIAL, with lock, sdc, constrained and exceptions passing.
Routing and sign-off timing were not run.

.. ============================================================================
.. tile_scan_budget.rst   Fit tile placed with static scan inputs relaxed
.. ============================================================================

#####################################
Run tile_scan_budget: fit tile, place
#####################################

1 Setup
=======

The flow SDC gives ``scan_en`` and ``test_mode`` an input delay of 0.0
instead of 4.38 ns, since every sign-off mode holds both by case analysis.
Everything else is as in run tile_first_place, on a later revision of the
tile RTL (3,518 flops).

2 Result
========

The flow and func constraints now agree. The two runs compare as follows.

=============================== ================ ================
Figure                          tile_first_place tile_scan_budget
=============================== ================ ================
Setup WNS, flow SDC, slow       -0.521 ns        +0.381 ns
Setup TNS, flow SDC, slow       -98.9 ns         0.0 ns
Setup WNS, func SDC, slow       +0.715 ns        +0.381 ns
Hold WNS, fast, ideal clocks    +0.087 ns        +0.087 ns
Cells placed                    34,397           33,716
Cells placed, without buffers   32,728           31,961
Buffers                         1,669            1,755
Cell area                       495,612 um2      488,723 um2
Core                            832,439 um2      820,613 um2
Utilization                     59.5%            59.6%
Global route overflow           0                0
=============================== ================ ================

3 Worst paths
=============

The worst paths at the slow corner, with ideal clocks, lie in two stages of
the tile pipeline. They are listed in the following table.

================================== ============================================= =======
Start                              End                                           Slack
================================== ============================================= =======
electron[18] (stage 1 input)       u_fit/g_scale[0].bend_sum_t[16] (stage 2)     +0.38
electron[48] (stage 1 input)       u_fit/g_operand[0].slope_sum_e[17] (stage 2)  +0.39
u_divider ... g_stage[2] divisor   u_divider ... g_stage[3] remainder_out[5]     +0.60
================================== ============================================= =======

The first path is a chain of 27 gates through ``u_fit/g_track[0].u_track``
behind an unbuffered input register driving five loads (0.57 ns slew)::

     5    0.090    0.574    0.686    0.686 ^ electron[18]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     1    0.050    0.671    0.576    5.942 ^ u_fit/g_track[0].u_track/_2977_/Y (sg13g2_xnor2_1)
                                     0.381   slack (MET)

The early sign-off run on this database gave SIGNOFF PARTIAL, with lock,
sdc, constrained and exceptions passing in both modes.

4 Not checked
=============

The slack is with ideal clocks. The clock gates put 16 gated branches
beside the free one, and the tree builder balances them coarsely, so the
margin of 0.38 ns can shrink after the tree.

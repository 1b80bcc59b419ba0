.. ============================================================================
.. tile_first_place.rst   First placement of the fit tile
.. ============================================================================

#####################################
Run tile_first_place: fit tile, place
#####################################

1 Setup
=======

The first complete RTL of the fit tile was taken through synthesis,
floorplan and placement at 7.30 ns with the flow as committed: ABC_AREA,
hierarchical synthesis, the ABC buffers removed at the floorplan, every flop
swapped for its scan twin before the power grid, four chains stitched after
global placement, 58% utilization and signals on Metal2 to Metal4. Timing
was read on the placed database at the slow corner with ideal clocks and
placement parasitics.

2 Result
========

The placed tile gave the following figures.

=============================== ======================
Figure                          Value
=============================== ======================
Cells after ABC buffer removal  29,217
Flops (scan twins)              3,510
Cells placed                    34,397
Cells placed, without buffers   32,728 (3,550 tie cells)
Cell area                       495,612 um2
Core                            1,079.5 x 771.1 um (832,439 um2)
Utilization                     59.5%
Setup WNS, flow SDC, slow       -0.521 ns (TNS -98.9 ns)
Setup WNS, func SDC, slow       +0.715 ns
Hold WNS, fast, ideal clocks    +0.087 ns
Global route overflow           0 (Metal2 57%, Metal3 36%, Metal4 4%)
=============================== ======================

3 Cause and fix
===============

Every failing endpoint in the flow constraints was a scan enable pin. The
flow SDC leaves ``scan_en`` free at the mission period with the 4.38 ns input
budget, so the enable has 2.3 ns, after setup and uncertainty, to reach 3,510
SCE pins, and the placer's design repair built its tree for slew alone::

    scan_en (input)          positron[108]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)   -0.52
     8    0.119    0.749    0.635    5.871 ^ fanout7821/X (sg13g2_buf_1)
     8    0.048    0.308    0.412    7.174 ^ place7147/X (sg13g2_buf_1)

No sign-off mode times these paths, because func and shift hold
``scan_en`` and ``test_mode`` by case analysis. The flow SDC now gives both
inputs an input delay of 0.0, so that repair spends nothing on them
(run tile_scan_budget). The func constraints showed the logic itself met
7.30 ns with 0.72 ns to spare, the worst path running from divider stage 2
to stage 3.

4 Gate and early sign-off
=========================

The landing gate passed in both modes on the globally placed database. Run
with a copy of the func SDC that names ``scan_enable`` in place of
``scan_en``, it failed as intended::

    GATE FAIL: build/flow_dev/vtx_tile_func_bad.sdc: [WARNING STA-0366] port 'scan_enable' not found.
    GATE FAIL

A copy without output delays failed on check_setup ("There are 119
unconstrained endpoints"). The early sign-off run failed sdc on this
database, because the sign-off configuration had no port budgets yet.

5 Not checked
=============

The clock tree, hold with propagated clocks, routing, power and IR drop
were not part of this run. The tile RTL changed again before the next run,
so the two runs differ in RTL as well as in constraints.

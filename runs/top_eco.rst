.. ============================================================================
.. top_eco.rst   Timing repair on the routed top
.. ============================================================================

##########################
Run top_eco
##########################

1 Cause
=======

The routed top read -3.70 ns of setup slack and -0.73 ns of hold slack at
global route (flow constraints, both corners loaded), and -5.555 ns and
-0.632 ns in its first sign-off run. The repair after the clock tree had
seen only placement estimates, which miss the detours around the spine
SRAMs (runs/top_signoff.rst).

2 Stage
=======

The ECO stage (eco-vtx_top) runs before the fill cells on the routed
database. Three attempts were made on the top:

================================ =============================================
Attempt                          Outcome
================================ =============================================
timing repair only               hold repair on 2,230 endpoints still ran
                                 after 12 minutes, held by single endpoints;
                                 stopped by hand
with repair_design first         repair_design legalizes as it inserts and
                                 stopped the stage on 15 buffers over a tile
                                 (DPL-0036)
timing repair, bounded hold      ran through (figures below)
================================ =============================================

The third attempt, on global-route parasitics:

=============================== ============== ==============
Figure                          Before          After
=============================== ============== ==============
Setup WNS, func, flow corners   -3.70 ns        -1.226 ns
Setup endpoints failing         2,106           1,767
Hold WNS / TNS, func            -0.733 / -260.4 -0.682 / -20.7
Hold WNS / TNS, shift           n/a             -0.675 / -1.66
Buffers / resized cells         n/a             309 / 452
Nets routed again               n/a             4,042
=============================== ============== ==============

The hold endpoints that stay are the road builder's configuration copies
(conv_x, conv_y), whose capture clock comes late. Detailed routing of the
4,042 nets started from 54,992 violations, because legalization moved
cells under existing wires, and reached none after about 55 minutes at
eight threads. The antenna check then found 152 nets, 292 diodes went in,
and the router ran again from 17,215 violations.

3 Result
========

The router's pass after the diodes was down to 78 violations about 45
minutes in when this record was written, and the stage had not ended. The
repaired top therefore has no final database, GDS or sign-off run yet, and
its figures above are global-route estimates. Two things are learned for
the next run. Repair belongs before the first detailed route, on the
global route, where buffers cost no rerouting. Legalization after an ECO
moves cells under existing wires, which costs the router more than the
repair saves; a repair that only resizes in place, or one that leaves room
beside long nets, avoids it.

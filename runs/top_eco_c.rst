.. ============================================================================
.. top_eco_c.rst   ECO stage in the flow, and the stale guides it routed on
.. ============================================================================

##################
Run top_eco_c
##################

1 Run
=====

The ECO stage without clock buffer splits or clock buffer sizing (commit
5fd3a38) ran in the flow on the routed layout of top_route_d, at 8
threads::

    make eco-vtx_top TOP_ECO=1

The repair repeated the figures of eco_noclock_trial, as read on the
extraction at the sign-off scale before the new wires:

=================================== ==================
Step                                Setup WNS / TNS
=================================== ==================
As routed                           -2.302 / -828.3 ns
Slew, load and fanout repair        -2.372 / -691.4 ns
Driver buffers (92 nets)            -1.970 / -439.1 ns
Setup repair                        -1.039 / -98.5 ns
=================================== ==================

7,083 nets lost their wires. Detailed routing went from 32,675
violations after its first pass to 83 after the 13th, and then stayed
between 69 and 117 up to its 32nd pass, when the run was stopped.

2 Cause
=======

The router's report after the 25th pass held 114 violations, 112 of them
on two nets, ``_071339_`` and ``_071362_``: shorts and spacing against
VDD and VSS on Metal4 inside the hit SRAMs of the fourth spine row. Each
net runs from an inverter beside tile 0 to a buffer that repair_design
had added in the spine channel below those SRAMs (``wire62388`` at
1,564.8 / 1,810.6 um), which now drives the net's old loads beyond the
spine. The nets' guides in the database still ran over the SRAMs to the
old loads at x = 2,515 um and did not reach the new buffer. The stage ran
its whole global route before it removed the wires of the changed nets,
and the global route kept the guides of every net that still held a wire.
With the wires removed first, the same global route (38 s) gave both nets
guides along the channel to the buffer.

3 Fix
=====

The stage now removes the wires of the changed nets before its global
route (commit 65deba8). A repeat of detailed routing on the old layout
from the new guides was stopped in its first pass to free the machine
for the next layout, so the fix is first judged there.

.. ============================================================================
.. top_clock_tree.rst   Top clock tree buffers and spacing
.. ============================================================================

##########################
Runs top_cts_b to top_cts_f
##########################

1 Cause
=======

On the final netlist of top_signoff_base the clock tree took 31.0 of the
34.1 mW at idle and 54.5 of the 101.0 mW at full load. The tree step had
built it from sg13g2_buf_16 alone, the largest buffer that it found, with
a buffer every 100 um: 7,174 buffers, 15 to 16 levels on the tree to the
macros and clock gates and 17 to 18 on the tree to the ungated registers.
A buf_16 switches about four times the internal energy of a buf_4 at the
same load.

2 Runs
======

Five trees were built on the placement of run top_place_e, each followed
by the block's clock script (slew, load and timing repair on placement
parasitics). The clock power below is an estimate of the tree database
at the typical corner, with every clock branch switching and an activity
of 0.1 on data, so it compares the trees and is not a sign-off figure.

The following table compares the trees.

========== ============================ ======== ====== ============ ==========
Run        Buffers                      Spacing  Levels Clock power  Setup WNS
========== ============================ ======== ====== ============ ==========
top_cts    buf_16                       100 um   15-16  215 mW       -0.09 ns
top_cts_b  buf_2/4/8, root buf_16       100 um   15-16  160 mW       -0.80 ns
top_cts_c  buf_4/8, root buf_8, leaf 4  100 um   15-16  125 mW       -0.02 ns
top_cts_d  as b, macro clusters 300 um  100 um   16-17  160 mW       -0.86 ns
top_cts_e  as b                         200 um   10-11  154 mW       -0.03 ns
top_cts_f  as c                         200 um   10-11  111 mW       -0.59 ns
========== ============================ ======== ====== ============ ==========

Levels are those of the tree to the macros and clock gates. The slack is
the func slow setup after the clock script, with placement parasitics.
It spreads by 0.8 ns between trees of the same structure (b and c), so it
reads as the spread of the repair and not as a property of the tree.

3 Result
========

The flow now builds the tree of top_cts_f (CTS_ARGS in the top's
config.mk): trunks of sg13g2_buf_8 every 200 um and leaves of
sg13g2_buf_4. Its database at eight threads equals that of the trial run
at four (the same hash). The tree holds 5,149 buf_8 and 1,066 buf_4, and
its estimated power is half that of the stock tree. The tree step's
latency balancing still adds its delay buffers (now buf_8), and the tree
to the clock gates still runs at full rate at idle. Idle and quarter-rate
power are measured again on the final netlist of the next layout.

The clock report on the tree database (``make clock-report FLAT_DEBUG=1``
with FLAT_TOP_ODB set to its 4_cts.odb, placement estimates) compares it
with the stock tree of top_cts as follows.

=========================================== ================ ================
Figure at func, slow                        top_cts          top_cts_f
=========================================== ================ ================
Top register insertion, min to max          2.95 to 3.84 ns  2.27 to 3.44 ns
Tile mean against top mean                  -111 to +67 ps   -53 to +151 ps
SRAM clock pins beyond 150 ps of capture    4 of 20          7 of 20
Worst SRAM clock pin                        224 ps           384 ps
=========================================== ================ ================

The shallower tree shortens insertion, but it spreads the register
arrivals over 1,170 ps against 885 ps and balances the SRAM clock pins
worse, because the tree builder still hangs them on its macro tree beside
the tiles and clock gates.

The power script on the two tree databases (``make power-vtx_top
SCRIPTS_STAGE=4_cts``, placement parasitics, the same three bench runs)
measures the change on the specification's own ratios.

=========================== ================ ================
Figure                      top_cts          top_cts_f
=========================== ================ ================
Full load                   90.3 mW          65.1 mW
Quarter rate                44.5 mW (49.2%)  27.5 mW (42.2%)
Idle                        29.4 mW (32.6%)  15.1 mW (23.2%)
Clock tree at full load     45.7 mW          20.6 mW
Clock tree at idle          26.3 mW          12.0 mW
=========================== ================ ================

Both ratios still miss their limits of 15% and 40%. At idle the clock
tree is 12.0 of the 15.1 mW, in the part of the tree above the 329 clock
gates, the latency-balancing delay buffers and the ungated registers.

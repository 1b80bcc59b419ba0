.. ============================================================================
.. top_timing_fixes.rst   Top placement after the RTL timing fixes
.. ============================================================================

######################################
Runs top_place_b and top_place_c
######################################

1 Cause
=======

Run top_square_place read -1.75 ns of setup slack at the slow corner after
placement, on paths that crossed between units or carried too much logic
in one cycle. The worst were the alignment add in ingest (``p5_scale_low``
to ``p6_aligned``, -1.75 ns), the road window fanning out to 128
comparators (-0.82 ns), the hit-buffer read data into the distance stage
(-0.63 ns), the seed pairing tree (-0.55 ns), the direction divider
(-0.52 ns) and the road builder to feeder hand-off (-0.42 ns).

2 Fix
=====

Every cross-unit path now starts and ends at a register: the result-chain
inputs, the hit-buffer read data, the road builder to feeder hand-off and
the feeder's per-tile controls. The road window and converter positions are
copied per lane, the seed pairing tree and the distance stage are split,
the aligned position takes one carry chain through a carry-save level, and
the direction divider takes its two bits from three parallel trial
subtractions. Run top_place_b placed this RTL. Its worst path was the
storage-full test of ingest's hit counters (-0.43 ns), which then moved to
flags of the counters; with the extra registers the top's cells started at
58.5%, so the outline grew at 3:2 to 3,568.80 x 2,379.26 um for run
top_place_c.

3 Result
========

The runs compare as follows (func constraints, slow corner, ideal clocks,
placement parasitics, before timing repair, from ``make report-vtx_top
REPORT_STAGE=3_place REPORT_MODE=func``).

============================ ================= ============= =============
Figure                       top_square_place  top_place_b   top_place_c
============================ ================= ============= =============
Die (um)                     3,484 x 2,323     3,484 x 2,323 3,569 x 2,379
Cells at floorplan           1.70 mm2 placed   58.5%         53.4%
Utilization, placed          56.0%             62.0%         56.8%
Setup WNS                    -1.745 ns         -0.431 ns     -0.875 ns
Setup TNS                    -173.8 ns         -18.88 ns     -18.98 ns
Hold WNS (no repair)         -0.689 ns         -0.665 ns     -0.667 ns
Scan chains                  8, top flops only 8 x 3,976-77  8 x 3,976-77
============================ ================= ============= =============

The worst paths of top_place_c are in the road builder's match stage::

    u_road_builder.road_window[0][62] -> g_road[1].g_lp[5].found_q   -0.88
    u_feeder.active -> u_ingest.gain_men_q                            -0.64
    u_road_builder.g_stage_1[4].position[13] -> dist_q                -0.50

The window and best-distance compares of the match stage sit behind the arm
selection of the best distance, and the distance stage forms two 19-bit
differences from a position that fans out to sixteen subtractors. The drain
flags behind the second path were registered in vtx_config after this run.

4 Not checked
=============

Neither run had the clock tree, timing repair or routing. Global routing
was not repeated, so the channel figures of run top_square_place (channels
A to C at 63 to 70% of their horizontal tracks) are the latest. The top's
placed setup slack stays outside the aim of -0.37 ns.

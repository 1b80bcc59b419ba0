..
   ===========================================================================
   top_first_place.rst : first placement of vtx_top, six tiles
   ===========================================================================

##########################################
Run top-first-place
##########################################

The first complete top RTL was synthesized with N_TILES = 6, floorplanned
and placed at 3,767.04 x 2,511.36 um, with the tiles read from a stand-in
abstract of 1,146.72 x 676.62 um. The run decided the outline rule of the
Newberg-VTX Top-Level Floorplan, section 1, and showed that the top as
written does not fit its routing.

1 Synthesis and outline
=======================

The top came out far larger than planned. After the removal of synthesis
buffers and the scan swap it had 85,515 cells and 1.71 mm2, against the
planned 14,000 to 25,000 cells. Most flip-flops sit in two units, as listed
in the following table.

=============== ==========
Unit            Flip-flops
=============== ==========
u_road_builder  8,126
u_feeder        3,985
u_ingest        2,828
u_collector     694
u_hit_buffer    584
u_output        567
result stages   6 x 107
=============== ==========

The smallest die that holds the tile columns (3,636 x 2,424 um, 2.64 mm2
free) would have started at 65%. The outline was therefore grown at 3:2
to 3.28 mm2 free, into a taller band (389.34 um) and wider strips
(365 um). The netlist that was then placed (81,400 cells, 1.59 mm2) starts
at 48.5%.

2 Placement
===========

Global placement took 25 minutes and stopped its routability loop without
reaching its target ("Routability final weighted congestion: 1.4621"). One
tie cell was left inside a tile, 254 um from the nearest row, so detailed
placement failed (DPL-0036). It passed once its search was widened to
1,000 x 200 um (DETAIL_PLACEMENT_ARGS). The scan chains were stitched into
8 chains of 2,004 or 2,005 flops, and the floorplan check passed on the
placed database, with the top's cells at 53.1% after repair buffers.

Timing was read with the mission-mode constraints, ideal clocks and placement
parasitics, before any timing repair. The worst paths are grouped by unit
in the following table.

======== ========= =============================== ===================================================
Slack    Endpoints From -> to                      Worst path
======== ========= =============================== ===================================================
-18.73   106       tile 3 -> result stage          u_tile_3/result_out_index[3] -> g_chain[3] out_residual
-12.63   106       tile 2 -> result stage          u_tile_2/result_out_index[0] -> g_chain[2] out_index
-8.87    859       u_hit_buffer -> u_road_builder  read_data -> g_stage_1[1].dist_q
-6.47    307       u_ingest -> u_ingest            p6_arm_projection -> g_energy[1].g_arm[1].sum
-6.29    774       u_road_builder internal         pair_a_dist -> pair_b_y
-4.63    78        result stage -> result stage    g_chain[2] out_index -> g_chain[4] out_slope
-4.62    291       u_road_builder -> u_feeder      ev_road -> g_tile[0].pos_q
-4.55    141       u_feeder internal               tick -> g_tile[2].pos_q
-3.67    58        u_output internal               g_queue[0].read_ptr -> trig_out_data
-2.19    87        u_collector internal            quotient -> dir_x
-1.96    425       u_config -> u_road_builder      cfg_road_window -> g_road[7].g_lp[3].found_q
======== ========= =============================== ===================================================

The slow corner read WNS -18.73 ns and TNS -5,836 ns over 3,305
endpoints. Hold, with ideal clocks, read -0.27 ns at the fast corner and
-0.67 ns at the slow one. The result-stage paths
run through about twenty gates of the key comparison, behind a tile output
that the stand-in gave a clock-to-output of 0.70 ns.

3 Congestion
============

Global routing with five congestion iterations ended with 294,626 overflows
at 80% of the derated resources, Metal2 at 105% and Metal4 at 90%. Counted
against the raw tracks, 51,196 of 182,004 gcells exceed 60% horizontally
and 50,220 of 76,003 vertically. Both side strips and the centre of the band
are over 100% over their whole length, and the spine channels' mouths over
80%.

4 Not checked
=============

No clock tree, timing repair or detailed routing was run, and the tile's
real abstract was not yet used. The RTL changed during the run (N_TILES = 4
and a serial candidate hand-off followed), so the paths above locate the
problems but are not those of the current RTL.

..
   ===========================================================================
   top_trial_floorplan.rst : trial floorplan of vtx_top on a stand-in netlist
   ===========================================================================

##########################################
Run top-trial-floorplan
##########################################

The top's floorplan scripts were first run on a stand-in netlist, before the
top's RTL existed. The netlist held the twelve SRAMs under their real
hierarchy names (u_hit_buffer.u_hit_buffer_<layer><x|y>, u_ingest.u_align_<c>,
u_ingest.u_gain_<c>), six tile instances and 1,690 cells. The tile was read
from a stand-in abstract with the tile's ports on its east edge.

1 Result
========

Synthesis, floorplan, macro step, row cutting and the power grid ran
through. Every macro and tile was placed by name with the orientation of
the floorplan, the macro placer found all of them fixed ("No unfixed
macros. Skipping macro placement."), and the 152 pins were placed on the
south edge in the derived order. The picture showed the spine of four
back-to-back pairs with every pin edge facing a channel, the two tile
columns, the tables in the band with their pins north, and the Metal5
stripes of the SRAM grid meeting the TopMetal1 stripes over every SRAM.

Three faults were found and fixed on the way:

- place_macro moves a macro so that a few of its pins meet a track, which
  pushed the east table SRAM 0.16 um out of the core. Macros are now placed
  with -exact on positions that the script snaps to the site grid itself.
- initialize_floorplan moved the core's south edge from 20.16 to 22.68 um,
  onto the row grid, so the core is now given on that grid.
- The stand-in's tile names (g_tile[k].u_tile) came out escaped, which the
  name patterns now allow.

Global placement of the 1,690 cells was stopped after 510 iterations with
its overflow still near 0.68, so the trial gave no placed database.

2 Floorplan check on a bad input
================================

The floorplan check was run on the trial's floorplan and on a copy with one
hit SRAM turned to R0, one tile moved 20 um south and the clock pin moved to
the north edge. The results are given in the following table.

================ ================================ ==========================================
Item             Trial floorplan                  Bad copy
================ ================================ ==========================================
utilization      FAIL, 1,680 cells not placed     FAIL, 1,680 cells not placed
orientation      PASS                             PASS
pin-edges        PASS                             FAIL, u_hit_buffer_1y pins south
keep-outs        PASS                             FAIL, rows within 10 um of the moved macros
pin-side         PASS, 152 ports south            FAIL, clk off the south edge
routing-layers   PASS, Metal5                     PASS
tile-channels    PASS, widest 30.24 um            FAIL, widest 50.24 um
scan-chains      FAIL, not stitched yet           FAIL, not stitched yet
verdict          CHECK FAIL, exit 1               CHECK FAIL, exit 1
================ ================================ ==========================================

The trial's own failures are those expected of a floorplan database: its
cells are not placed and its scan chains are not stitched.

3 Not checked
=============

Placement, timing and routing were not judged on the stand-in, and the
picture was taken at the earlier outline of 3,636 x 2,424 um.

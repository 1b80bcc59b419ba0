..
   ===========================================================================
   floorplan.rst : outline, macros, pins and grid of the vtx_top level
   ===========================================================================

##########################################
Newberg-VTX Top-Level Floorplan
##########################################

The top level of Newberg-VTX holds twelve SRAM macros, the hardened fit
tiles and its own standard cells on a die of 3,767.04 x 2,511.36 um. Its
signal pins all lie on the south edge, facing the link block. A band along
the south edge holds the stream interface, the table SRAMs and the ingest,
configuration, collector and output logic. North of it the eight hit-buffer
SRAMs form a spine of back-to-back pairs, with a logic channel in front of
every pin edge, and the tiles stand in two columns on either side of the
spine. Coordinates below are in um from the die's lower left corner, and
every value assumes N_TILES = 6.

1 Outline derivation
====================

The outline is a 3:2 rectangle with its long edge south. Two conditions set
its size: the tile columns must fit beside the spine, and the top's own
cells must start at 52% of the free area, which is the core less macros,
tiles, keep-outs and plain tile channels. The geometry is described by the
following equations:

- width: ``W = 2 m + 2 w_t + 2 s + w_h``, with the core margin m, the tile
  width w_t, the side strip s (section 4) and the hit SRAM width w_h
- height: ``H = m_s + m_n + B + 3 h_t + 2 g``, with the band height B, the
  tile height h_t and the channel g between tiles
- shape: ``W = 1.5 H``

The tile's first synthesis gave 428,318 um2 of cells, which makes a core of
738,480 um2 at 58%. With the tile's own margins and a height that keeps
the die 3:2, the tile becomes 1,146.72 x 676.62 um (58.1%). Three tiles and
two channels of g = 30.24 um then take 2,090.34 um of height, which also
sets the spine. With the smallest band (B = 302.40 um) and strips
(s = 300 um) the die would be 3,636 x 2,424 um with 2.64 mm2 free.

The top's first synthesis gave 85,515 cells with 1.71 mm2 of area, after
the removal of synthesis buffers and the scan swap. At 52% this needs
3.29 mm2 free, so the smallest die is too small by 0.65 mm2. The outline
grows at 3:2 until the free area is reached, and the extra area goes to the
band (B = 389.34 um, 103 rows) and to the strips (s = 365 um), where most
of the top's own logic sits. The result is a die of 3,767.04 x 2,511.36 um
with a core from (20.16, 22.68) to (3,746.88, 2,502.36). The core's edges
fall on the site and row grid, and the top tile row ends flush with the
core's north edge. The free area is 3.28 mm2.

The synthesized top is more than three times the estimate of 14,000 to
25,000 cells, mostly in the road builder (8,126 flip-flops) and the feeder
(3,985 flip-flops). A later netlist of 82,397 cells (1.59 mm2) starts at
48.6%. The outline is derived again from the synthesis of the frozen RTL
and is fixed from then on.

2 South band
============

The band spans the full core width and is 389.34 um (103 rows) tall, from
y = 22.68 to 412.02. The four table SRAMs sit flush with the core's south
edge in orientation MX, so that their pins face north into the band. Lane 0
(word 0 of a beat) is served from the west half and lane 1 from the east
half. The gain tables take the corners and the alignment tables stand next
to them, towards the pins, because the alignment datapath is the longer of
the two. The table placement is listed in the following table.

================ ================================ ====== ===================
Table SRAM       Macro                            Orient x range
================ ================================ ====== ===================
u_gain_0         RM_IHPSG13_1P_256x16_c2_bm_bist  MX     20.16 - 256.96
u_align_0        RM_IHPSG13_1P_256x48_c2_bm_bist  MX     276.96 - 873.44
u_align_1        RM_IHPSG13_1P_256x48_c2_bm_bist  MX     2,893.44 - 3,489.92
u_gain_1         RM_IHPSG13_1P_256x16_c2_bm_bist  MX     3,509.76 - 3,746.56
================ ================================ ====== ===================

Between the tables, 2,020 um of rows reach down to the core edge. Above the
tables 251 um of rows run across the whole band. The input register,
ingest lanes, configuration registers, collector, output queues and the
reset tree are placed there, and so are the output register and road
matcher of the hit SRAM 0x, whose pins face the band.

3 Spine and channels
====================

The eight hit SRAMs (RM_IHPSG13_2P_256x32_c2_bm_bist, 702.83 x 136.97 um)
are centred on the die at x = 1,532.16 to 2,234.99. They stand in four
back-to-back pairs with 3.78 um between the backs. Each x buffer is placed
R0, with its pins facing south, and each y buffer MX, with its pins facing
north, so that every pin edge faces a logic channel. The four channels are
244.87 um tall from pin edge to pin edge. The stack is listed in the
following table, from south to north.

================ ====== ===================== ==================================
Instance         Orient y range               Pin edge faces
================ ====== ===================== ==================================
u_hit_buffer_0x  R0     412.02 - 548.99       south band
u_hit_buffer_0y  MX     552.77 - 689.74       channel A (689.74 - 934.61)
u_hit_buffer_1x  R0     934.61 - 1,071.58     channel A
u_hit_buffer_1y  MX     1,075.36 - 1,212.33   channel B (1,212.33 - 1,457.19)
u_hit_buffer_2x  R0     1,457.19 - 1,594.16   channel B
u_hit_buffer_2y  MX     1,597.94 - 1,734.91   channel C (1,734.91 - 1,979.78)
u_hit_buffer_3x  R0     1,979.78 - 2,116.74   channel C
u_hit_buffer_3y  MX     2,120.53 - 2,257.49   channel D (2,257.49 - 2,502.36)
================ ====== ===================== ==================================

Each channel holds the output registers and road matchers of the two SRAMs
that face it, and channel D also carries the feeder ring from the west
strip to the east strip. After the keep-outs a channel has 225 um of rows
across the 703 um spine, which gives about 82,000 um2 of cells at 52%.
A 40 um soft blockage over each end of every channel keeps the placer's
first pass out of the mouths, where the channel's wires turn into the side
strips.

The SRAMs obstruct Metal1 to Metal4, so no north-south wire can cross the
spine. Wires between the band and the channels run in the side strips.

4 Tile columns
==============

The tiles stand in two columns of three on the band, tiles 0, 2 and 4 west
in orientation R0 with their pins east, and tiles 1, 3 and 5 east in
orientation MY with their pins west. Tiles 0 and 1 form the north row, so
that the result chains run from north to south and end in the band next to
the collector. The plain channel between two tiles of a column is 30.24 um
(8 rows) and carries no cells.

================ ====== ======================= =====================
Tile             Orient x range                 y range
================ ====== ======================= =====================
u_tile_0         R0     20.16 - 1,166.88        1,825.74 - 2,502.36
u_tile_1         MY     2,600.16 - 3,746.88     1,825.74 - 2,502.36
u_tile_2         R0     20.16 - 1,166.88        1,118.88 - 1,795.50
u_tile_3         MY     2,600.16 - 3,746.88     1,118.88 - 1,795.50
u_tile_4         R0     20.16 - 1,166.88        412.02 - 1,088.64
u_tile_5         MY     2,600.16 - 3,746.88     412.02 - 1,088.64
================ ====== ======================= =====================

The side strips between the spine and the tile columns are 365.28 um
(west) and 365.17 um (east) wide. They hold each tile's feeder registers
and result stage and carry the ring, the chains and the spine buses. The
ring runs up the west strip past tiles 4, 2 and 0, crosses in channel D,
comes down the east strip past tiles 1, 3 and 5, and closes in the band.
Vertical wires in a strip can use only Metal2 and Metal4, which give 1,250
tracks across 300 um, the narrowest strip that the wiring allows. The following table gives the through wires at the
band end of one strip, where they are most.

========================================= ======
Bundle                                    Wires
========================================= ======
Positron ring (position, road, valid)     132
Electron load bus, one tile per cycle     135
Result chain                              114
Cut configuration                         60
Tag, reset, scan and gate enables         14
Hit-buffer write bus, half                44
Candidate return from the channels        128
Seeds and road centres to the channels    70
Read control and hit counts               40
Total                                     737
========================================= ======

At 300 um the through wires would take 59% of the vertical tracks at the
band end. The strips of 365 um that the utilization asks for bring this to
48%, which leaves 12% for the strip's own logic below the 60% limit. The load bus and
candidate return assume that the candidates are handed over one road per
cycle; a one-cycle hand-off of all 2,048 candidate bits would need strips
three times as wide. The global-route congestion map of each run is read
against this limit.

5 Pin order and its derivation
==============================

Every signal pin lies on the south edge on Metal2, at a pitch of 4.80 um
(10 tracks), from x = 1,513.92 to 2,238.72, which is below the spine. The
link block lies south of the top with its north edge against this edge,
so its pins run in the same order from west to east and every net crosses
the boundary straight. The order follows the top's data flow:

- hit_in_data[31:0] feeds lane 0 and lies west, hit_in_data[63:32] feeds
  lane 1 and lies east, each next to its own tables
- trig_out_data comes from the output queue in the centre of the band and
  lies inside the two hit lanes, split at the clock
- the handshakes sit between their buses and the centre, where ingest
  and output control are placed
- clk enters at the spine's centre line (x = 1,883.52), so that the clock
  tree starts under the spine, with rst_n, test_mode and scan_en beside it
- each end of the row holds four scan inputs and four scan outputs, next
  to the band corners where the chains start and end

The pins are listed in the following table from west to east.

=========== =============================== ===================
Position    Pins                            x of first pin
=========== =============================== ===================
0 - 7       scan_in[0:3], scan_out[0:3]     1,513.92
8 - 39      hit_in_data[0:31]               1,552.32
40 - 41     hit_in_valid, hit_in_ready      1,705.92
42 - 73     trig_out_data[0:31]             1,715.52
74 - 76     scan_en, test_mode, rst_n       1,869.12
77          clk                             1,883.52
78 - 79     trig_out_valid, trig_out_ready  1,888.32
80 - 111    trig_out_data[32:63]            1,897.92
112 - 143   hit_in_data[32:63]              2,051.52
144 - 151   scan_in[4:7], scan_out[4:7]     2,205.12
=========== =============================== ===================

6 Power grid
============

The top's supplies are VDD and VSS. Its supply pins are the TopMetal2
stripes, and the grid is built as listed in the following table.

=============== =========== ======== ======== ======== ================================
Grid            Layer       Width    Pitch    Offset   Connects
=============== =========== ======== ======== ======== ================================
Core            Metal1      0.44     row      rails    standard cell rails
Core            TopMetal1   2.20     75.60    13.60    Metal1 rails, by via stacks
Core            TopMetal2   2.20     75.60    13.60    TopMetal1, supply pins
SRAM            Metal5      2.00     20.00    4.00     Metal4 pins VDD!, VDDARRAY!, VSS!
SRAM            (via)       -        -        -        Metal5 to TopMetal1
Tile            (via)       -        -        -        TopMetal1 to the tile's Metal5
=============== =========== ======== ======== ======== ================================

The SRAMs bring their supplies up only on Metal4, on upright straps near
one end of the macro. Metal5 stripes across each SRAM, a VDD and a VSS
stripe in every 20 um, cross those straps and meet the TopMetal1 stripes
that pass over the spine. VDD! and VDDARRAY! both join VDD. A tile's supply
pins are its own horizontal Metal5 straps, joined to the TopMetal1 stripes
that cross it. The rows in the channels are fed through the same Metal1 to
TopMetal1 via stacks as every other row, and carry no Metal5 stripes of
their own, so that Metal5 stays free for the crossing in channel D.

The static drop of the top, from its TopMetal2 pins to any cell or macro
pin, must stay within 1.5% of the supply (18 mV).

7 Routing layers
================

The top routes signals on Metal1 to Metal5 and power on TopMetal1 and
TopMetal2. The layers are used as listed in the following table.

=========== ====== ======== ========== =============================================
Layer       Dir    Pitch    GR reserve Use
=========== ====== ======== ========== =============================================
Metal1      H      0.42     -          cell pins and rails
Metal2      V      0.48     65%        signals, signal pins
Metal3      H      0.42     50%        signals
Metal4      V      0.48     15%        signals, SRAM supply straps (inside SRAMs)
Metal5      H      0.42     15%        signals, SRAM supply stripes over the spine
TopMetal1   V      2.28     -          supply
TopMetal2   H      4.00     -          supply, supply pins
=========== ====== ======== ========== =============================================

Tracks are laid at 0.48 um across and 0.42 um along on Metal1 to Metal5,
from the die origin, which matches the cell grid because the core origin is
a multiple of both. The global-route reserve is the share of each layer's
tracks that the global router leaves free, most on Metal2, which also
carries the cells' own wiring. Over the tiles only Metal5 between the
tile's straps is free, and over the SRAMs only Metal5 between the SRAM
stripes.

8 Sizes and their sources
=========================

Every size of the floorplan is listed in the following table with its
source.

=============================== ================ ==========================================
Size                            Value (um)       Source
=============================== ================ ==========================================
Die                             3,767.04 x       section 1, 3:2, 52% at first synthesis
                                2,511.36
Core margin W, E / S / N        20.16 / 22.68 /  site grid (42 x 0.48), row grid (6 x 3.78),
                                9.00             north: remainder of the 3:2 height
Hit SRAM                        702.83 x 136.97  RM_IHPSG13_2P_256x32_c2_bm_bist LEF
Alignment table SRAM            596.48 x 118.78  RM_IHPSG13_1P_256x48_c2_bm_bist LEF
Gain table SRAM                 236.80 x 118.78  RM_IHPSG13_1P_256x16_c2_bm_bist LEF
Tile                            1,146.72 x       section 1, tile's first synthesis at 58%
                                676.62
South band                      389.34           103 rows, tables plus 251 um of logic
Gap between table SRAMs         20.16            42 sites, routing between the tables
SRAM back-to-back gap           3.78             one row, no cells (inside the keep-out)
Spine channel                   244.87           tile column height less SRAMs, in four
Side strip                      365.28           section 1 (at least 300 for 737 wires)
Tile channel                    30.24            8 rows, at most 40
Macro keep-out                  10.00            rows cut around every macro
Channel mouth soft blockage     40.00            centred on each end of each channel
Pin pitch                       4.80             10 Metal2 tracks
SRAM Metal5 stripe              2.00 at 20.00    crosses each Metal4 supply strap 3 times
TopMetal1, TopMetal2 stripe     2.20 at 75.60    kit's standard grid
=============================== ================ ==========================================

..
   ===========================================================================
   floorplan.rst : outline, macros, pins and grid of the vtx_top level
   ===========================================================================

##########################################
Newberg-VTX Top-Level Floorplan
##########################################

The top level of Newberg-VTX holds twelve SRAM macros, four hardened fit
tiles (N_TILES = 4) and its own standard cells on a die of 3,568.80 x
2,379.26 um. Its signal pins all lie on the south edge, facing the link
block. A band along the south edge holds the stream interface, the table
SRAMs and the ingest, configuration, collector and output logic. North of
it the eight hit-buffer SRAMs form a spine of back-to-back pairs, with a
logic channel in front of every pin edge, and the tiles stand in two
columns on either side of the spine. Coordinates below are in um from the
die's lower left corner.

1 Outline derivation
====================

The outline is a 3:2 rectangle with its long edge south. Two conditions set
its size: the tile columns must fit beside the spine, and the top's own
cells should start at 52% of the free area, which is the core less macros,
tiles, keep-outs and plain tile channels. The geometry is described by the
following equations, with N_TILES / 2 tiles in a column:

- width: ``W = 2 m + 2 w_t + 2 s + w_h``, with the core margin m, the tile
  width w_t, the side strip s (section 4) and the hit SRAM width w_h
- height: ``H = m_s + m_n + B + (N_TILES / 2) h_t + (N_TILES / 2 - 1) g``,
  with the band height B, the tile height h_t and the channel g between
  tiles
- shape: ``W = 1.5 H``
- utilization: ``A_top = 0.52 F``, with the top's cell area A_top and the
  free area F

Two tiles in a column set the die height, so the tile's shape decides the
free area. The tile's own flow sizes it at 58% of 502,983 um2 of cells,
and the aspect that meets the top's 52% is 1.05. The tile is then
926.88 x 979.02 um. Two tiles and one channel of g = 30.24 um take
1,988.28 um of height. With the smallest band (B = 302.40 um) the tiles
alone would end the core at y = 2,313.36, a die of 3,483.84 x 2,322.56 um
and 3.04 mm2 free. The top's netlist after its timing fixes (1.78 mm2 of
cells after the removal of synthesis buffers and the scan swap) would start
there at 58.5%, so the outline grows at 3:2 by 15 rows to give 52%. The
core runs from (20.16, 22.68) to (3,548.64, 2,370.06), on the site and row
grid, the die is 3,568.80 x 2,379.26 um, and the north tile row ends
56.70 um below the core's north edge, where rows run across the full width.

The free area is 3.33 mm2, and the netlist starts at 53.4% (floorplan
check on the floorplan database). For comparison, the taller tile of
aspect 1.2 (870.24 x 1,043.28 um) gave a die of 3,676 x 2,451 um and 39.8%
with the netlist before the timing fixes. The synthesized top
is about three times the planned 14,000 to 25,000 cells, mostly in the
road builder (8,201 flip-flops), so the outline is derived again from the
frozen RTL and the final tile size, and is fixed from then on.

2 South band
============

The band spans the full core width and is 302.40 um (80 rows) tall, from
y = 22.68 to 325.08. The four table SRAMs sit flush with the core's south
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
u_align_1        RM_IHPSG13_1P_256x48_c2_bm_bist  MX     2,695.20 - 3,291.68
u_gain_1         RM_IHPSG13_1P_256x16_c2_bm_bist  MX     3,311.52 - 3,548.32
================ ================================ ====== ===================

Between the tables, 1,822 um of rows reach down to the core edge. Above the
tables 164 um of rows run across the whole band. The input register,
ingest lanes, configuration registers, collector, output queues and the
reset tree are placed there, and so are the output register and road
matcher of the hit SRAM 0x, whose pins face the band.

3 Spine and channels
====================

The eight hit SRAMs (RM_IHPSG13_2P_256x32_c2_bm_bist, 702.83 x 136.97 um)
are centred on the die at x = 1,432.80 to 2,135.63. They stand in four
back-to-back pairs with 3.78 um between the backs. Each x buffer is placed
R0, with its pins facing south, and each y buffer MX, with its pins facing
north, so that every pin edge faces a logic channel. The four channels are
233.53 um tall from pin edge to pin edge. The stack is listed in the
following table, from south to north.

================ ====== ===================== ==================================
Instance         Orient y range               Pin edge faces
================ ====== ===================== ==================================
u_hit_buffer_0x  R0     325.08 - 462.05       south band
u_hit_buffer_0y  MX     465.83 - 602.80       channel A (602.80 - 836.33)
u_hit_buffer_1x  R0     836.33 - 973.29       channel A
u_hit_buffer_1y  MX     977.08 - 1,114.05     channel B (1,114.05 - 1,347.57)
u_hit_buffer_2x  R0     1,347.57 - 1,484.54   channel B
u_hit_buffer_2y  MX     1,488.32 - 1,625.29   channel C (1,625.29 - 1,858.82)
u_hit_buffer_3x  R0     1,858.82 - 1,995.79   channel C
u_hit_buffer_3y  MX     1,999.57 - 2,136.53   channel D (2,136.53 - 2,370.06)
================ ====== ===================== ==================================

Each channel holds the output registers and road matchers of the two SRAMs
that face it, and channel D also carries the feeder ring from the west
strip to the east strip. After the keep-outs a channel has 213 um of rows
across the 703 um spine, which gives about 73,000 um2 of cells at 52%.
A 40 um soft blockage over each end of every channel keeps the placer's
first pass out of the mouths, where the channel's wires turn into the side
strips.

The SRAMs obstruct Metal1 to Metal4, so no north-south wire can cross the
spine. Wires between the band and the channels run in the side strips.

4 Tile columns
==============

The tiles stand in two columns on the band, tiles 0 and 2 west in
orientation R0 with their pins east, and tiles 1 and 3 east in orientation
MY with their pins west. Tiles 0 and 1 form the north row, so that the
result chains run from north to south and end in the band next to the
collector. The plain channel between the two tiles of a column is
30.24 um (8 rows) and carries no cells.

================ ====== ======================= =====================
Tile             Orient x range                 y range
================ ====== ======================= =====================
u_tile_0         R0     20.16 - 947.04          1,334.34 - 2,313.36
u_tile_1         MY     2,621.76 - 3,548.64     1,334.34 - 2,313.36
u_tile_2         R0     20.16 - 947.04          325.08 - 1,304.10
u_tile_3         MY     2,621.76 - 3,548.64     325.08 - 1,304.10
================ ====== ======================= =====================

The side strips between the spine and the tile columns are 485.76 um
(west) and 486.13 um (east) wide. They hold each tile's feeder registers
and result stage and carry the ring, the chains and the spine buses. The
ring runs up the west strip past tiles 2 and 0, crosses in channel D, comes
down the east strip past tiles 1 and 3, and closes in the band. Vertical
wires in a strip can use only Metal2 and Metal4. The following table gives
the through wires at the band end of one strip, where they are most, with
the candidates handed over one road per cycle.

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

At the 60% limit these wires alone need 295 um of strip, since Metal2 and
Metal4 give 4.17 tracks per um. Any strip of 300 um or more therefore
carries them, and the remainder is left for the strip's own logic. The
global-route map of each run is read against the limit.

5 Pin order and its derivation
==============================

Every signal pin lies on the south edge on Metal2, at a pitch of 4.80 um
(10 tracks), from x = 1,415.04 to 2,139.84, which is below the spine. The
link block lies south of the top with its north edge against this edge,
so its pins run in the same order from west to east and every net crosses
the boundary straight. The order follows the top's data flow:

- hit_in_data[31:0] feeds lane 0 and lies west, hit_in_data[63:32] feeds
  lane 1 and lies east, each next to its own tables
- trig_out_data comes from the output queue in the centre of the band and
  lies inside the two hit lanes, split at the clock
- the handshakes sit between their buses and the centre, where ingest
  and output control are placed
- clk enters at the core's centre on the site grid (x = 1,784.64), under
  the spine's centre line, so that the clock tree starts under the spine,
  with rst_n, test_mode and scan_en beside it
- each end of the row holds four scan inputs and four scan outputs, next
  to the band corners where the chains start and end

The pins are listed in the following table from west to east.

=========== =============================== ===================
Position    Pins                            x of first pin
=========== =============================== ===================
0 - 7       scan_in[0:3], scan_out[0:3]     1,415.04
8 - 39      hit_in_data[0:31]               1,453.44
40 - 41     hit_in_valid, hit_in_ready      1,607.04
42 - 73     trig_out_data[0:31]             1,616.64
74 - 76     scan_en, test_mode, rst_n       1,770.24
77          clk                             1,784.64
78 - 79     trig_out_valid, trig_out_ready  1,789.44
80 - 111    trig_out_data[32:63]            1,799.04
112 - 143   hit_in_data[32:63]              1,952.64
144 - 151   scan_in[4:7], scan_out[4:7]     2,106.24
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
pins are its own horizontal Metal5 straps (2.4 um wide every 75.6 um),
joined to the TopMetal1 stripes that cross it. The rows in the channels are
fed through the same Metal1 to TopMetal1 via stacks as every other row, and
carry no Metal5 stripes of their own, so that Metal5 stays free for the
crossing in channel D.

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
carries the cells' own wiring. The tiles' abstracts obstruct Metal1 to
Metal5, so no signal crosses a tile, and over the SRAMs only Metal5 between
the SRAM stripes is free.

8 Sizes and their sources
=========================

Every size of the floorplan is listed in the following table with its
source.

=============================== ================ ==========================================
Size                            Value (um)       Source
=============================== ================ ==========================================
Die                             3,568.80 x       section 1, 3:2, 52% at the current netlist
                                2,379.26
Core margin W, E / S / N        20.16 / 22.68 /  site grid (42 x 0.48), row grid (6 x 3.78),
                                9.20             north: remainder of the 3:2 height
Hit SRAM                        702.83 x 136.97  RM_IHPSG13_2P_256x32_c2_bm_bist LEF
Alignment table SRAM            596.48 x 118.78  RM_IHPSG13_1P_256x48_c2_bm_bist LEF
Gain table SRAM                 236.80 x 118.78  RM_IHPSG13_1P_256x16_c2_bm_bist LEF
Tile                            926.88 x 979.02  tile flow, 58% of its cells, aspect 1.05
South band                      302.40           80 rows, tables plus 164 um of logic
Gap between table SRAMs         20.16            42 sites, routing between the tables
SRAM back-to-back gap           3.78             one row, no cells (inside the keep-out)
Spine channel                   233.53           core height above the band less SRAMs, in four
Side strip                      485.76           section 1 (at least 295 for 737 wires)
Tile channel                    30.24            8 rows, at most 40
Macro keep-out                  10.00            rows cut around every macro
Channel mouth soft blockage     40.00            centred on each end of each channel
Pin pitch                       4.80             10 Metal2 tracks
SRAM Metal5 stripe              2.00 at 20.00    crosses each Metal4 supply strap 3 times
TopMetal1, TopMetal2 stripe     2.20 at 75.60    kit's standard grid
=============================== ================ ==========================================

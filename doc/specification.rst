..
   ===========================================================================
   specification.rst : design specification of Newberg-VTX
   ===========================================================================

##################################
Newberg-VTX Design Specification
##################################

1 Design
========

Newberg-VTX is the photon-conversion vertex trigger of one sector ASIC of
the pair spectrometer. Each of the eight sectors of the converter is read out
by one trigger ASIC, and this block is the whole trigger core of that chip.
Its only neighbour is the chip's link block to the south, which delivers
hits and configuration packets on a 64-bit stream and takes trigger
primitives and read-back words on another. The port behaviour, the number
formats and every result are given in the Newberg-VTX Interface
Specification, which is binding for the testbench and the reference model.

The core runs on one clock at 137 MHz (7.30 ns) on IHP SG13G2. It has two
levels. The top level, vtx_top, holds the stream logic, the twelve SRAM
macros, the road builder, the feeder and the collector. The fit tile,
vtx_tile, is hardened once and placed N_TILES times. N_TILES is a parameter
of the top between 4 and 6. It is set from the first synthesis so that
N_TILES times the tile's cells plus the top's own cells comes nearest to the
planned 116,000 cells.

2 Units
=======

The units of the design are listed in the following table with their
first cell estimates. About half of the top's cells are flip-flops (seed,
road and match registers, the candidate store and ring, the SRAM output
registers and the result chains).

================== ===== ==================================================== ========
Unit               Level Function                                             Cells
================== ===== ==================================================== ========
vtx_ingest         top   word decode, lookup, alignment, time window, seeds,  2,000
                         energy sums, event regions, hit-buffer writes
vtx_config         top   control words, registers, table access, read-back,   1,500
                         drains
vtx_hit_buffer     top   eight SRAM wrappers, port use, output registers      1,000
vtx_road_builder   top   seed pairing, road centres, matching in all layers   4,500
vtx_feeder         top   candidate store, positron ring, pair issue, credits  2,500
vtx_result_stage   top   best-so-far result chain, one stage per tile         (feeder)
vtx_collector      top   best vertex, direction divider, primitive            2,000
vtx_output         top   output queues and arbitration                        300
wrappers           both  vtx_clock_gate, vtx_reset, vtx_sram_*                200
vtx_tile           tile  track fits, two dividers, vertex and angle cuts      17,000
================== ===== ==================================================== ========

3 Event flow
============

3.1 Regions
-----------

Ingest writes event n into region n mod 2 (address bit 7) of the eight hit
buffers, while the road builder reads the other region. Every event, an
empty one included, claims its region and its event record before its first
word is accepted, and ``hit_in_ready`` stays low until the road builder has
released that region. The record of a region holds the event number, the
two arm energy sums, the seeds and the hit count of each layer and
projection.

3.2 Hit buffers
---------------

Port A of a hit buffer writes. When both words of a beat are hits of the
same layer and projection, port B writes the second word and the road
builder's read of that SRAM waits one cycle. The road builder reads each
SRAM as its own stream. An input sorted by layer (32 hits of one layer and
projection in 16 beats) delays that stream by at most 16 cycles, so its 32
reads end within 48 cycles, and each beat double-writes at most one SRAM.

3.3 Back pressure and drains
----------------------------

The tiles and the result chains form a fixed-latency pipe with no flow
control. The feeder starts an event only when the collector has a free
accumulator, and it passes the collector the event's number, energy sums
and pair count, which can be zero. The collector closes the event a fixed
number of cycles after its last pair was issued. It has two accumulators,
so it gathers event n+1 while its divider works on event n. A full output
queue withholds the credit, which stops the feeder, then the road builder,
then ingest, and finally lowers ``hit_in_ready``. No accepted hit, event or
request is lost.

A register write or read drains the pipeline: ``hit_in_ready`` is held low
until every earlier event has left the collector. A table write and a
read-back read use the lookup slot of their own control word and no other,
so a lookup and a table access never meet on a single-port macro. An
assertion in vtx_ingest checks this in every simulation. A read request is
accepted only while the output queue has an entry reserved for its reply.

4 Road builder, feeder and collector
====================================

Seeds are captured after the alignment lookup, in aligned positions, from
accepted layer-0 hits. A road thus exists as soon as its event ends, and no
buffer read is spent on seeding. The road builder pairs each x seed with the
y seed of its arm that has the nearest energy, since both sides of a
double-sided sensor see one charge. It then reads all eight buffers in
parallel and compares each aligned hit with every road of its arm. Each road
keeps the nearest hit within the road window in every layer, layer 0
included. A road with a hit in all four layers of both projections becomes a
candidate of eight aligned positions (128 bits).

The feeder is systolic. Each tile has one electron candidate in a register
at its pin edge, and the positron candidates circulate through a ring of
eight registers that runs past every tile, so each tile sees a new pair in
every cycle. The eight electron candidates take ceil(8/N_TILES) rounds of 8
cycles, which is 16 cycles for 4 to 6 tiles, plus 8 cycles to load the
ring. The pair bus of a tile (electron register, ring stage, pair index and
event tag) is 267 bits.

Tile results run towards the collector as a registered best-so-far chain
along each tile column. The collector keeps the event's best passing vertex
and forms the energy-weighted direction from the two arms' energy sums and
the best pair's slopes with one shared sequential divider.

5 Fit tile
==========

The tile accepts a pair in every cycle and never stalls. Its latency, from
the cycle in which ``pair_in_valid`` is high to the cycle in which
``result_out_valid`` is high, is exactly 16 cycles, allocated as follows.

========================================================== ======
Stage                                                      Cycles
========================================================== ======
input register                                             1
position sums and second differences                       1
slopes (14 fraction bits), division operands, range check  2
division, two quotient bits a cycle, both projections      9
vertex positions, agreement and angle cuts                 2
output register                                            1
========================================================== ======

The residual sum and the opening-angle measure are computed beside the
division. Every tile port is registered at the tile edge. Pipeline
registers are clock-gated by their valid bits, and the divider operands are
held while no pair is valid. A tile-level gate stops the pipeline's clock
when no pair is in flight. The tile's reset register, its port registers
and the gate's enable logic stay on the ungated branch, and the gate opens
for a valid ``pair_in``, any stage valid or a pending reset.

6 Memories
==========

The twelve macros are the kit's, each behind a wrapper that ties A_DLY and
B_DLY to 1 and holds the BIST inputs inactive. Every SRAM output is
registered next to its macro with no logic in between, because the
macros' clock-to-output is 5.0 to 5.3 ns at the slow corner against a
7.30 ns period. The following table lists them.

============================== ================================== ===== =====================================
Instance                       Macro                              Count Use
============================== ================================== ===== =====================================
u_hit_buffer_<layer><x|y>      RM_IHPSG13_2P_256x32_c2_bm_bist    8     hits, two event regions of 128 words
u_align_<copy>                 RM_IHPSG13_1P_256x48_c2_bm_bist    2     sensor alignment, copy c serves word c
u_gain_<copy>                  RM_IHPSG13_1P_256x16_c2_bm_bist    2     energy gains, copy c serves word c
============================== ================================== ===== =====================================

A table write goes to both copies in one cycle, and a read-back reads copy
0. Table contents survive reset. The table macros' enables, write enables
and addresses come from registers without an asynchronous clear, which are
forced inactive synchronously one cycle before the reset's clear reaches
any logic that feeds them, so that a reset during a table write or lookup
cannot corrupt an entry.

A TABLE_WRITE can wait in the input queue behind a blocked word for any
length of time: a register access before its drain, a read without
read-back room, or an event start without a free region. In the cycle
between the early reset and the clear, the ingest marks the TABLE_DATA and
TABLE_WRITE words still in the control slot and the queue, copies the
staging register, and then writes them out in stream order, one of the
five word positions a cycle, while ``hit_in_ready`` stays low. The queue
entries and the slot word have no reset, so the clear leaves them intact.
With a one-cycle reset, ``hit_in_ready`` then rises at most 7 cycles after
the first edge that samples ``rst_n`` high. Test mode has no cycle between
the two resets, so there a reset drops the queued table words.

7 Clocking
==========

There is one clock, ``clk``, and no asynchronous clock. It enters at the
south edge below the spine. The functional mode (func) runs it at 7.30 ns
and the scan shift mode (shift) at 40.0 ns. Clock uncertainty is 0.22 ns
for setup and 0.05 ns for hold in both modes, with 5% on-chip variation on
cells and nets, at the slow corner (1.08 V, 125 C) for setup and the fast
corner for hold.

The top's tree drives each tile's clock pin early by the tile's own
insertion delay, taken from the tile's Liberty, so that tile and top
registers are clocked within 150 ps of each other. SRAM clock pins are
balanced to the same 150 ps with the registers that capture their outputs.
The tree builder's own balance leaves the branches behind the clock gates
apart, so the flow times the built tree and puts delay cells in front of
each tree node whose sinks all come early, once on the tree and once on
the global routes; a tile counts there at its clock pin plus its insertion
delay.

Each tile's clock passes a clock gate in the top, placed beside the
tile's clock pin at the end of the tile's feed. The gate opens while the
feeder offers the tile a pair, for 18 cycles after it (the tile's 16
register stages and its port register, with one to spare) and throughout
reset, so an idle tile draws no clock power. A buffer between the gate and
the pin drives the pin, so that the pin sees at most 0.10 ns of transition
at every corner. The tile's timing views
used at the top are written with that transition at the clock pin and
with the parasitics scaled as the sign-off tool scales each corner.

Clock gates are the wrapper vtx_clock_gate around sg13g2_slgcp_1, whose
scan enable is ``scan_en``, so every gated register shifts in scan mode. At
least 90% of the flip-flops of each level sit behind a gate.

8 Reset
=======

``rst_n`` is registered at the port and distributed through a pipelined
reset tree (vtx_reset), with one more register in every tile. It drives
the asynchronous clear of the registers that need a reset, and its release
is timed as recovery and removal in func. In test mode the internal reset
follows the ``rst_n`` pin, so that shifting never clears a register.
``hit_in_ready`` stays low until every reset stage, those in the tiles
included, has been released.

9 Test
======

Scan is full. The top has eight chains, and each tile carries four chains
through its own ports. The 4 x N_TILES tile chains and the top's own
flip-flops are spread over the eight top chains so that no chain is more
than 10% longer than the mean. A lockup latch sits where a chain crosses
between a tile and the top.

10 Floorplan
============

The outline is a 3:2 rectangle with its long edge south. A full-width band
along the south edge holds the stream, reset and test pins, the four table
SRAMs and the ingest, configuration, collector and output logic. North of
the band, the eight hit SRAMs form a central spine of back-to-back pairs,
and the tiles stand in two columns on either side of it with their pins on
the edge that faces the spine. The Newberg-VTX Floorplan document derives
every size, the pin order and the power grid.

11 Power and IR drop
====================

The top carries power on TopMetal2 (its supply pins) and TopMetal1, with
Metal5 stripes over the spine's rows and across the SRAMs' Metal4 supply
pins. The tile's grid is its Metal1 rails, Metal4 straps and Metal5 straps,
and the Metal5 straps are its supply pins, which the top joins from
TopMetal1. Signals route on Metal1 to Metal4 in the tiles and on Metal1 to
Metal5 at the top. The static drop limit of 3% (36 mV) is shared out as
1.5% inside the tile and 1.5% in the top, because the two drops add.

Power is measured on the final netlists of the whole block, the top's
standard cells and those of every tile instance together, from three runs
of the top-level testbench: the sustained workload (full load), a quarter
of the full event rate, and idle (configured, no hits). Idle must be at
most 15% and quarter rate at most 40% of full load.

12 Timing budgets
=================

The port budgets below count from the mean clock arrival at the port
registers and hold in every mode that names them.

=========================== ========== =============== ================
Ports                       Modes      Input delay     Output delay
=========================== ========== =============== ================
hit_in_*, trig_out_*        func       0.0 to 2.9 ns   0.0 to 2.6 ns
rst_n, scan_*, test_mode    func,shift 0.0 to 3.6 ns   0.0 to 3.6 ns
=========================== ========== =============== ================

The tile's own constraints give every tile port 60% of the period
(4.38 ns) outside the tile, since every tile port is registered at the tile
edge. The top's share of it is the feeder register and the wire to the
tile edge, less the tile's clock insertion delay.

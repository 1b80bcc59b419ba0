# Newberg-VTX

Newberg-VTX is the photon-conversion vertex trigger core of one sector ASIC of
a pair spectrometer, implemented on IHP SG13G2 at 137 MHz (7.30 ns). Hits
arrive on a 64-bit stream, are aligned and calibrated through table SRAMs,
buffered by layer and projection, and grouped into roads from layer-0 seeds.
Every electron-positron candidate pair is fitted in a hardened fit tile
(vtx_tile, placed four times), which finds the vertex by fixed-point division
and applies residual, agreement and opening-angle cuts. The top level
(vtx_top) keeps each event's best vertex and sends one 64-bit trigger
primitive per event.

![vtx_top after routing](doc/img/vtx_top_routed.png)

The picture shows vtx_top after routing and the repairs on its routed
layout, with fill, of the finished top layout (RTL of commit `bcc4a94`,
flow of commit `78b7668`; runs top_place_s, top_cts_t, top_route_t,
top_eco_t, top_closure_t, top_touchup_t, top_wires_v, top_limits_v,
top_mend_x, top_settle_x and top_final_x):
the four tiles in two columns, the spine of eight hit SRAMs between them,
and the south band with the four table SRAMs and the stream pins. The
placed layout of run top_place_g is in `doc/img/vtx_top_placed.png`.

## Status

The design is **not signed off**. The RTL and the testbench are complete
and pass. The fit tile is routed and gives **SIGNOFF PASS** at its own
level (`signoff run signoff/vtx_tile.toml`: 29 checks passed, DRC and LVS
included; run tile_rebuild_q, rebuilt from the committed files with the
figures of tile_rebuild_p to the last digit: setup +0.457 ns, hold
+0.0459 ns, with 0.10 ns of hold margin in its flow).

The top's finished layout is built from the RTL of commit `bcc4a94` by
the flow of commit `78b7668`, with the tile of tile_rebuild_q
(`make final-vtx_top`; records in `runs/top_rebuild_s.rst` up to the
touch-up, `runs/top_rebuild_w.rst` for the tree, `runs/top_wires_v.rst`
for the wire round and the limits stage, and `runs/top_mend_x.rst` for
the mend and settle stages and the figures below). In this RTL:

- TABLE_DATA and TABLE_WRITE words that still wait in the ingest's
  control slot or input queue when a reset comes are written out, in
  stream order and with a copy of the staging register, in the cycles
  after it, so a table write taken 9 or more cycles before the reset
  always takes effect (Newberg-VTX Design Specification, section 6). The
  bench run reset_wait gives 112 resets 9 to 200 cycles after such a
  write: it passes on this RTL and fails with 32 mismatches on the RTL
  before it (commit `bb8ff36`). In test mode a reset still drops queued
  table words, as the Interface Specification, section 7, says.
- Each tile's clock pin is driven by a clock gate in the top, open while
  the feeder offers the tile a pair, for 18 cycles after it and during
  reset, so an idle tile draws 8 uW. The tree stage places the gate with
  a buf_16 beside the tile's pin.

The layout's last repairs are the wire round (`flow/vtx_top/wires.tcl`) on
the touch-up's routed result, the limits stage
(`flow/vtx_top/limits.tcl`) on the wire round's, the mend stage
(`flow/vtx_top/mend.tcl`) on the limits stage's and the settle stage
(`flow/vtx_top/settle.tcl`) on the mend stage's. The wire round buffers
weak cells that drive long wires, takes out runs of repair buffers,
delays port registers that come early against the port budgets' mean and
SRAM clock pins that lie off their capture registers, gives the
registers behind the tiles' outputs 0.12 ns of hold and mends the hold
pins that the tool's repair leaves (top_wires_v). It times the nets that
it makes on their placement estimates (`flow/vtx_top/spef_merge.py`):
the timer's `read_spef` drops the estimates that came before it, so the
earlier rounds had timed those nets with no wire, and saw +0.117 ns where
their route gave -0.616 ns; this round saw -0.466 ns and its route gave
-0.567 ns. The limits stage then sizes or buffers the drivers that the
route left over the load and slew limits (top_limits_v). The mend stage
gives a load at the end of a deep run of repair buffers a direct chain
from the run's root (the read clock gate's enable passed twelve buffers
in 2.38 ns for a load 534 um away), sizes cells on failing paths, delays
the ingest's group-0 counter gate, judges each SRAM clock pin at its
worst capture register, as the clock report does, and sizes up drivers
of the smallest drive (300 fF library limit) over 85% of it, since each
ECO route lays the nets on tile, macro and port pins again. Its route
gave -0.387 ns and hold -0.024 ns (top_mend_x): the buffers that it had
put on two long wires came out slower as routed than on their
estimates. The settle stage makes no setup repair but one sizing pass,
and mends the SRAM clocks, the limits and hold (0.045 ns under func) on
the mend stage's routed result (top_settle_x). The tree itself is the one of top_cts_t: its latency
trim stops where the earliest top register meets the latest tile
register, so the balance target, a high percentile of the registers,
stands about 0.8 ns above the tiles and the whole tree that much later
than it need be. A trim to the floor at which the target meets the tiles
(commit `194dd1a`) put the target at 3.910 ns in place of 4.633 ns
(top_cts_w), but its routing stage ended with congested global routes
and was not finished (top_route_w); the flow went back (commit
`5872bf3`).

Sign-off of this layout, one run of every check, drc and mutants
included (top_signoff_x, `-j 8`, 2 h 01 min, drc alone 7,222 s): `SIGNOFF OPEN vtx_top (not signed off): 27 passed; open: size, slack, electrical, record; not applicable: frozen, rebuilt, faults`.
LVS (13 of 13), drc (3 of 3), clocks (clock-pin slew, port register skew), antenna, rtl, equiv, gatesim, routing, placement, power, IR drop, parasitics, grid, macros, structure, crossings, corners, levels, goals, mutants and the constraint checks pass. Open, each under its pending row: setup -0.161 ns at
func slow on 17 of 39,058 endpoints (TNS -0.743 ns), 7 from the ingest's
`p5_lp[0][3]` into its event counters, 9 from the road builder's
`conv_y[2]` into `pair_d_centre` and one road's clock gate enable; 2
drivers over the 300 fF load limit at slow (346 and 308 fF) and one at
typ (the same flip-flop, 310 fF), both on nets to tile inputs, none at
fast, and no pin over the slew limit; and 79,374 cells against 42,000.
Hold is met at every corner (+0.043 ns at fast) and the port register
skew is 0.341 ns at slow.

The scan shift simulation passes on the final netlist, eight chains of
4,056 bits (top_scan_x). Flat timing across both levels (top_flat_x)
gives setup -0.370 ns at func slow (TNS -13.63 ns) and hold +0.002 ns at
fast, met; the tiles' edges meet setup (+0.871 ns) and hold (+0.012 ns at
fast). The clock report (top_clock_x) puts all twelve SRAM clock pins
within 150 ps of their capture registers at slow (worst -90 ps) and at
fast, and three tiles' mean register arrivals within -49 to +74 ps of the
top's at slow; u_tile_1's lies 150 ps after it (as rounded), over the
limit by less than a picosecond, its clock pin 0.08 to 0.2 ns later than the
other tiles' (+111 ps at fast, met). The power of the whole block
(top_power_x) is 89.29 / 31.32 / 12.54 mW at full load, a quarter of the
rate and idle: idle 14.0%, quarter 35.1% and 99.9% of flip-flops gated,
so **the block meets all three power targets**.

`make views` writes the hand-off views that the Chip Integration Notes,
section 1, list, from the final databases (top_views_x).

CI passed 9 of 9 steps on commits `78b7668` and `684840d` in fresh
clones with an empty HOME (about 10 min each).

Unless a row names another run, the figures come from these runs: bench
figures from the top's sign-off run top_signoff_x (its bench, coverage
and mutants checks on the top's RTL), the tile from tile_rebuild_q, and
the top from the runs named in the rows. Earlier layouts and runs are
described in their records. Every run is in `runs/runs.csv`, with records
of the runs that decided something.

The following table gives the targets of the specification against what
has been measured.

| Target                                   | Required            | Measured                             | Source                              |
|------------------------------------------|---------------------|--------------------------------------|-------------------------------------|
| Sustained event rate                     | 64 cycles per event | 64 cycles per event                  | bench run workload                  |
| Tile latency, pair to result             | at most 16 cycles   | 16 cycles                            | tile bench, all runs                |
| Decision latency, empty block            | at most 192 cycles while no layer and projection stores more than 64 of the event's hits, one more per further hit in the fullest one and per beat of the next event with both words in one layer and projection (at most 320) | 142 cycles | bench run workload |
| Tile setup at 7.30 ns, slow corner       | slack >= 0          | +0.457 ns, extracted, every mode     | tile_rebuild_q (as tile_rebuild_p)  |
| Tile hold, fast corner                   | slack >= 0          | +0.0459 ns, extracted                | tile_rebuild_q (as tile_rebuild_p)  |
| Top setup at 7.30 ns, slow corner        | slack >= 0          | **-0.161 ns** extracted (17 endpoints, TNS -0.743 ns) | top_signoff_x |
| Top hold, fast corner                    | slack >= 0          | +0.0430 ns at fast, met, extracted, every corner and mode, tiles by their views at the top's margins | top_signoff_x |
| Clock-pin slew, typical corner           | at most 150 ps      | 108.73 ps, 0 of 18,408 pins over     | top_signoff_x                       |
| Port register skew                       | at most 0.5 ns      | 0.341 ns at slow (0 of 248 registers over), 0.322 typ, 0.299 fast | top_signoff_x |
| Top placed setup, before repair          | about -0.37 ns      | -0.447 ns (TNS -2.303 ns)            | top_place_s                         |
| Tile starting utilization                | 58%                 | 58.0% at floorplan, 59.9% placed     | tile_square, floorplan check        |
| Top starting utilization                 | 52%                 | 53.4% at floorplan                   | top_place_c, floorplan check        |
| Plain channels between tiles             | at most 40 um       | 30.24 um                             | floorplan check                     |
| Scan chains, top                         | 8, within 10% of the mean | 8 chains of 4,056 bits through 16 tile chains; shift simulation passes on the final netlist | scan-sim on the layout of top_settle_x (top_scan_x) |
| Tile registers against top registers     | within 150 ps       | **u_tile_1 +150 ps at slow, over**; the others -49 to +74 ps; +35 to +111 ps at fast (mean arrivals) | clock report on the layout of top_settle_x (top_clock_x) |
| Flat timing, func, slow / fast           | slack >= 0          | **setup -0.370 ns** slow (TNS -13.63 ns), hold +0.013 / +0.002 ns slow / fast; tile edges setup +0.871 ns, hold +0.012 ns at fast | flat-timing on the layout of top_settle_x (top_flat_x) |
| SRAM clock pins against capture registers | within 150 ps      | 12 of 12 within at slow (worst -90 ps) and at fast | clock report on the layout of top_settle_x (top_clock_x) |
| Flip-flops behind clock gates            | at least 90%        | block 99.9% (32,417 of 32,448); tile alone 94.6% | power script on final netlists (top_power_x; tile_rebuild_p) |
| Idle power / full load                   | at most 15%         | block 14.0% (12.54 of 89.29 mW); top cells 12.51 mW, each tile 0.008 mW | power script, whole block, final netlists, extracted (top_power_x) |
| Quarter rate power / full load           | at most 40%         | block 35.1% (31.32 of 89.29 mW)      | power script, whole block, final netlists, extracted (top_power_x) |
| Static IR drop per rail                  | 1.5% per level      | tile within its 1.5%; top 0.751% VDD, 0.696% VSS | tile_rebuild_q; signoff ir, top_signoff_x |
| Mutants caught, top (all / control)      | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 on the finished layout's RTL | signoff mutants (top_signoff_x) |
| Mutants caught, tile (all / control)     | 26 of 30 / 14 of 20 | 30 of 30 / 20 of 20                  | signoff --only mutants              |
| Line and branch coverage                 | 90%                 | pass on both levels                  | signoff --only coverage             |

## Closed and open

Closed:

- Interface and design specifications, floorplan document, review table,
  integration notes, reference model and generated vector cases.
- RTL of both levels (N_TILES = 4, chosen from the first synthesis) and the
  self-checking testbenches; every bench run passes on the RTL, reset_wait
  included, and the four-state check passes.
- Constraints by mode, the flow library, the tile through routing, GDS and
  a whole sign-off run with every applicable check passing, rebuilt with
  the same figures (tile_rebuild_q).
- The top through placement, clock tree, routing, the repairs on its
  routed layout with the wire round, the limits, mend and settle stages,
  finishing and GDS, the hand-off views (`make views`), and the project's
  scan shift, power, flat timing and clock scripts. On the current layout
  (top_settle_x, sign-off run top_signoff_x) drc, LVS, rtl, clock-pin slew,
  port register skew, hold at every corner, levels, goals, equiv,
  gatesim, mutants, placement, routing, antennas, power, IR drop,
  parasitics, grid, macros, structure, crossings, corners and the
  constraint checks pass; the twelve
  SRAM clock pins lie within 150 ps of their capture registers, and flat
  timing meets hold at every corner, with the tiles' edges met.
- The block's three power targets, measured on the whole block
  (top_power_x).

Open (the setup, load limit, size, flat timing and tile clock items
under rows of `signoff/pending`):

- The top's setup on the current layout (top_signoff_x): -0.161 ns at
  func slow on 17 endpoints (TNS -0.743 ns): the ingest's `p5_lp[0][3]`
  into its group-0 and group-1 event counters, over two wires of about
  370 um each down to a `nor3_2` whose other inputs lie beside it and up
  again to the counters; the road builder's `conv_y[2]` into
  `pair_d_centre`, whose clock gate has no hold room (0.066 ns) for a
  delay; and one road's clock gate enable. The buffers that the mend
  stage put on the counters' two long wires came out slower as routed
  than on their estimates (top_mend_x). The previous layouts missed by
  -0.558 ns on 35 endpoints (top_signoff_v) and -0.663 ns on 32
  (top_signoff_r).
- The tree's latency: the trim of the tree step's latency buffers stops
  where the earliest top register meets the latest tile register, so the
  whole tree runs about 0.8 ns later than its tiles need; the trim of
  commit `194dd1a` mends that at the tree stage (top_cts_w) but its
  routing stage ended with congested global routes (top_route_w).
- The top's load limit: 2 drivers over 300 fF at slow
  (`u_feeder.g_tile[2].pos_q[62]` at 346 fF, `place50790` at 308 fF) and
  the same flip-flop at typ (310 fF), none at fast, no pin over the slew
  limit; the previous layouts had 9 (top_signoff_v) and 8 with 4 pins over
  the slew limit (top_signoff_r). Both nets run to tile inputs: each ECO
  route lays again every net on tile, macro and port pins (5,237 nets in
  the settle stage), and these came out longer than the stage's own
  extraction read them before its route, though the stage sizes up
  drivers of the smallest drive over 85% of their limit.
- The closure round and the touch-up timed the nets that they made with
  no wire, since `closure_parasitics` estimates and then reads the
  extraction, and `read_spef` drops the estimates; only the wire round
  and the limits, mend and settle stages read the merged parasitics. Their results are
  used as they were built.
- The top's own cell count: 79,374 cells without buffers and ties against
  the planned 42,000 (sign-off check size), because the road builder
  compares every buffered hit with eight roads in every cycle to keep 64
  cycles an event.
- Flat timing across both levels (top_flat_x): setup -0.370 ns at func
  slow (TNS -13.63 ns); hold is met (+0.002 ns at fast) since the mend and
  settle stages give func hold 0.045 ns of margin at the top, where flat
  timing of the previous layout read 0.041 ns less than the top's own
  timing on four top paths (top_flat_v against top_signoff_v); the cause
  of that difference was not found.
- Tile clock balance at slow (top_clock_x): u_tile_1's mean register
  arrival lies 150 ps after the top's (as the report rounds it), over
  the limit by less than a picosecond; its clock pin comes at 3.686 ns against 3.491 to 3.611 ns
  for the other tiles. The net from the clock buffer beside the pin is
  laid again by each ECO route. At fast all four are within (+35 to +111
  ps).
- In test mode a reset drops the table words that wait in the ingest, as
  the Interface Specification, section 7, states.
- Two top mutants survive and are judged equivalent by reasoning, which
  was not proved: `state == IDLE` in the road builder's `start` reduced
  to the two low state bits (it also asserts `start` in FORM, which clocks
  the event-information and configuration copies once more; the next
  event's `start` overwrites both before any read), and the feeder's
  `head_receiving` left without its reset (its gate's enable holds the
  clock on while reset is low, and the reset synchronizer keeps reset low
  over at least two clock edges, in which the register loads its reset
  value of 1 from `receiving_next`).
- The hand-off timing views cover mission mode only.
- `flow/vtx_top/eco.tcl` still holds its own copies of the snapshot,
  parasitics and routing steps that `flow/vtx_top/eco_lib.tcl` now
  serves to the sizing rounds, and `closure.tcl`, `touchup.tcl`,
  `wires.tcl` and `limits.tcl` repeat the tile-view swap and the
  legalization and routing tail, as `mend.tcl` and `settle.tcl` do, and
  `settle.tcl` repeats `mend.tcl` from the SRAM clock step on;
  `mend_sram_clocks` repeats the register gathering of
  `wires_sram_clocks`; `wires_parasitics` repeats the wire
  settings of `closure_parasitics`, which stays as the closure round and
  the touch-up ran it.
- RTL freeze and the final outline are not declared: the top's setup,
  load limit and tile clock balance are still open on the current layout.
  The outline in use is the die of 3,568.80 x 2,379.26 um (core 20.16,
  22.68 to 3,548.64, 2,370.06) with tiles of 926.88 x 979.02 um.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3.11, and
the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Use

The test command, which CI runs, is

    bash .ci/run

It runs the model's self-tests, regenerates the vector cases and compares
them, the four-state check, `signoff run --only lock,design,bench,coverage,mutants`
on both levels, the tile flow through placement with its gate check,
floorplan check and `signoff run --early`, the tile's clock tree and
abstract, and the top through synthesis and floorplan with its `--early`
run and the floorplan check at the floorplan stage (chains are stitched at
placement, which takes over 30 minutes at the top, so CI judges them on the
tile only).

Other targets:

| Target                   | What it does                                              |
|--------------------------|-----------------------------------------------------------|
| `make bench`             | every bench run of both levels in Verilator                |
| `make xcheck`            | four-state simulation of the top in Icarus                 |
| `make place-vtx_tile`    | tile through placement (also synth-, floorplan-, cts-)     |
| `make place-vtx_top`     | top through placement, with the tile's abstract            |
| `make report-B`          | timing, area and congestion of a block's database          |
| `make final-B`           | a block through routing, fill and GDS                      |
| `make abstract-vtx_tile` | the tile's LEF and Liberty views, plain and at the top's margins |
| `make check-floorplan-B` | the floorplan and scan check of a placed block             |
| `make eco-vtx_top`       | repair of the routed top on its own extraction             |
| `make resize-vtx_top`    | first sizing round on the ECO stage's layout (`resize2-vtx_top` the second); left out of the chain unless `CLOSURE_FROM` names it |
| `make closure-vtx_top`   | closure round on the ECO stage's layout (`CLOSURE_FROM=resize` or `resize2` for a sizing round's), tile views at the top's margins |
| `make touchup-vtx_top`   | repairs after the closure round                            |
| `make wires-vtx_top`     | wire round on the touch-up's result                        |
| `make limits-vtx_top`    | load and slew limits after the wire round                  |
| `make mend-vtx_top`      | last setup repairs, SRAM clocks, limits with room and hold after the limits stage |
| `make settle-vtx_top`    | SRAM clocks, limits and hold after the mend stage, last before finishing; `TOP_LAST_STAGE` names another stage to finish |
| `make cells-check`       | the scripts' cell models against the kit's own             |
| `make scan-sim-B`        | scan shift simulation through every chain                  |
| `make power-B`           | power from the three activity runs; at the top, the whole block with the tiles' cells |
| `make views`             | the hand-off views of the Chip Integration Notes, section 1, into build/views |
| `make flat-timing`       | timing across both levels from the sign-off netlists       |
| `make clock-report`      | utilization, insertion delay, skew and clock balance       |
| `make picture-vtx_top`   | the layout pictures (PICTURE_STAGE, PICTURE_OUT)           |
| `make gate-B`            | constraints, macros and supplies of a placed block         |

Keep `build/` as a link to a folder under `/var/cache` on a development
machine; it is never committed.

## Layout of the repository

| Folder        | Contents                                                        |
|---------------|-----------------------------------------------------------------|
| `rtl/`        | SystemVerilog, one module per file                               |
| `tb/`         | testbenches and their make fragment                              |
| `model/`      | bit-exact reference model and its self-tests                     |
| `tests/cases/`| generated vector cases and their generator                       |
| `constraints/`| SDC by level and mode                                            |
| `flow/`       | flow library and each block's setup, floorplan, grid and clock scripts |
| `designs/`    | design descriptions for the sign-off tool                        |
| `signoff/`    | sign-off configurations and limits                               |
| `doc/`        | specifications, floorplan, review table, integration notes       |
| `runs/`       | table of runs and records of the runs that decided something     |
| `scripts/`    | the project's own checks beside the sign-off tool                |

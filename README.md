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

The picture shows vtx_top after routing and fill (run top_route_d): the
four tiles in two columns, the spine of eight hit SRAMs between them, and
the south band with the four table SRAMs and the stream pins. The placed
layout of run top_place_e is in `doc/img/vtx_top_placed.png`.

## Status

The design is **not signed off**. The RTL and the testbench are complete
and pass. The fit tile is routed and gives **SIGNOFF PASS** at its own
level (`signoff run signoff/vtx_tile.toml`: 29 checks passed, DRC and LVS
included; run tile_rebuild, which rebuilt the tile from the committed
files).

The top is placed, clocked, routed and finished to GDS. Its current
layout is that of run top_route_d (`runs/top_route_d.rst`): the tree of
sg13g2_buf_8 trunks and sg13g2_buf_4 leaves, balanced on timed arrivals
by delay cells (`flow/vtx_top/clock_balance.tcl`), and repaired on
global-route parasitics before detailed routing. On that layout every
check of the sign-off tool has run except the bench-side checks and size,
in partial runs: rtl stays open on its tool row (top_rtl_d), DRC passes (run top_drc_d, 1 h 52 min), and so
do LVS, equiv, placement, routing, antennas, power, IR drop, parasitics,
grid, macros, structure, crossings, gatesim, corners and the constraint
checks (top_signoff_d, top_signoff_d2). Setup (-2.302 ns at func slow),
hold (-0.318 ns slow, -0.229 ns fast), the clock pins' slew and the
electrical limits fail. The bench-side checks (lock, design, bench,
coverage and mutants) pass in CI on the current commit.

The ECO stage now repairs the routed top on its own extraction
(`flow/vtx_top/eco.tcl`, `runs/top_eco_b.rst`). On the layout of
top_route_d the extraction, read at the sign-off tool's capacitance
scale, gives the sign-off setup slack exactly (-2.302 ns); global-route
estimates there read -1.421 ns, which is why the repair before detailed
routing fell short. The stage splits clock buffers over the fanout limit
or with slow sinks into copies near their loads (`clock_fanout.tcl`),
buffers at their drivers the nets whose routed detours break the slew
and load limits, and repairs setup and hold; on the extraction, before
the new wires are routed, setup reaches -0.851 ns (TNS -81.9 ns, from
-836.6 ns). In its first run on the layout of top_route_d (top_eco_b)
the detailed router came down from 45,513 violations to 2,228 after 16
passes, by about 1% a pass at the end, and was stopped; the repaired
layout has no sign-off figures yet. Two thirds of the router's
violations touch the clock nets that the stage split, so the split
belongs in the tree stage, before routing.

Unless a row names another run, the figures come from these runs: bench
figures from `signoff run --only lock,design,bench,coverage,mutants`, the
tile from run tile_rebuild, and the top from the runs named in the rows.
The layout of top_route_d was built by the flow of commit `5264b1b`
(the routing stage of the current commit is the same) and finished with
`make final-vtx_top` at commit `9c80f26`; its partial sign-off runs used
the configuration of commits `9c80f26` (top_signoff_d), `26efa1d`
(top_signoff_d2) and `7234927` (top_drc_d), whose RTL, constraints and
limits are those of the current commit. Earlier layouts and runs are
described in their records. Every run is in `runs/runs.csv`, with
records of the runs that decided something.

The following table gives the targets of the specification against what
has been measured.

| Target                                   | Required            | Measured                             | Source                              |
|------------------------------------------|---------------------|--------------------------------------|-------------------------------------|
| Sustained event rate                     | 64 cycles per event | 64 cycles per event                  | bench run workload                  |
| Tile latency, pair to result             | at most 16 cycles   | 16 cycles                            | tile bench, all runs                |
| Decision latency, empty block            | at most 192 cycles  | 142 cycles                           | bench run workload                  |
| Tile setup at 7.30 ns, slow corner       | slack >= 0          | +0.508 ns, extracted, every mode     | tile_rebuild                        |
| Tile hold, fast corner                   | slack >= 0          | +0.0004 ns, extracted                | tile_rebuild                        |
| Top setup at 7.30 ns, slow corner        | slack >= 0          | -2.302 ns extracted (2,072 endpoints); -5.555 ns on the earlier layout | top_signoff_d; top_signoff_base |
| Top hold, fast corner                    | slack >= 0          | -0.229 ns fast, -0.318 ns slow, extracted; -0.459 / -0.632 ns on the earlier layout | top_signoff_d; top_signoff_base |
| Top placed setup, before repair          | about -0.37 ns      | -0.905 ns (best -0.431 in top_place_b) | top_place_e                       |
| Tile starting utilization                | 58%                 | 58.0% at floorplan, 59.9% placed     | tile_square, floorplan check        |
| Top starting utilization                 | 52%                 | 53.4% at floorplan                   | top_place_c, floorplan check        |
| Plain channels between tiles             | at most 40 um       | 30.24 um                             | floorplan check                     |
| Scan chains, top                         | 8, within 10% of the mean | 8 x 4,009-4,010 bits through 16 tile chains, 32 lockup latches; shift simulation passes on the final netlist | scan-sim on top_signoff_base's layout |
| Tile registers against top registers     | within 150 ps       | -34 to +63 ps (mean arrivals)        | clock report on top_cts_g, placement estimates |
| Flat timing, func, slow / fast           | slack >= 0          | setup -2.427 / +1.995 ns, hold -0.386 / -0.273 ns | flat-timing on top_signoff_d |
| SRAM clock pins against capture registers | within 150 ps      | 17 of 20 within; worst 323 ps        | clock report on top_cts_g, placement estimates |
| Flip-flops behind clock gates            | at least 90%        | tile 94.6%, top 97.2%                | power script on final netlists      |
| Idle power / full load                   | at most 15%         | tile 3.7%; top 26.8% (20.6 of 76.9 mW) | power script on final netlists, extracted (top: top_route_d) |
| Quarter rate power / full load           | at most 40%         | tile 29.1%, interpolated; top 44.9% (34.5 of 76.9 mW) | power script on final netlists, extracted (top: top_route_d) |
| Static IR drop per rail                  | 1.5% per level      | tile within its 1.5%; top 0.75% VDD, 0.69% VSS | tile_rebuild; top_signoff_d (signoff ir) |
| Mutants caught, top (all / control)      | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20                  | signoff --only mutants              |
| Mutants caught, tile (all / control)     | 26 of 30 / 14 of 20 | 30 of 30 / 20 of 20                  | signoff --only mutants              |
| Line and branch coverage                 | 90%                 | pass on both levels                  | signoff --only coverage             |

## Closed and open

Closed:

- Interface and design specifications, floorplan document, review table,
  integration notes, reference model and generated vector cases.
- RTL of both levels (N_TILES = 4, chosen from the first synthesis) and the
  self-checking testbenches; every bench run passes on the RTL, and the
  four-state check passes.
- Constraints by mode, the flow library, the tile through routing, GDS and
  a whole sign-off run with every applicable check passing.
- The top through placement, clock tree, routing, finishing and GDS, and
  the project's scan shift, power, flat timing and clock scripts. On the
  layout of top_route_d, DRC, LVS, equiv, placement, routing, antennas,
  power, IR drop, parasitics, the port register skew, grid, macros,
  structure, crossings, gatesim, corners and the constraint checks pass.

Open, each with a row in `signoff/pending`:

- The top's timing on the layout of top_route_d (top_signoff_d): setup
  -2.302 ns at func slow (2,072 endpoints, TNS -820 ns), hold -0.318 ns
  slow and -0.229 ns fast, recovery -0.676 ns on the reset tree; flat
  timing across both levels gives setup -2.427 ns and hold -0.386 / -0.273
  ns. The worst paths run through weak cells on routed detours around the
  spine SRAMs, which the ECO stage now repairs on the extraction
  (top_eco_b, `runs/top_eco_b.rst`). What remains after that repair is
  set by the clock tree: the registers' clock arrives 5.4 ns after the
  port, so the 5% derate costs about 0.5 ns where launch and capture part
  near the root, and the clock gates' enables are timed against a clock
  up to 2 ns earlier than their registers'. A study of the tree step
  (`runs/top_clock_latency.rst`) cut the mean register latency from 4.56
  to 3.41 ns at placement with a tile clock feed and a trim of the tree
  step's balancing buffers; it is not yet in the flow.
- The top's electrical limits and clocks on the layout of top_route_d:
  151 pins over the slew limit, 129 over the load limit, 21 clock buffers
  with fanout up to 32, and clock slew up to 868 ps on 138 clock pins at
  the typical corner against 150 ps; the ECO stage splits those clock
  buffers and drives the detoured nets. On the balanced tree of top_cts_g
  three of twenty SRAM clock pins lie up to 323 ps from their capture
  registers (placement estimates).
- The RTL check of the top (tool row, tried again with the tool's
  version 1.6d with the same result): 663 road-builder registers and four
  tile inputs are not paired, because Yosys widens the dist_q memories by
  four and ties no-reset index bits that only ever load 1; equiv proves
  every register of the final netlist against synthesis.
- Idle and quarter-rate power of the top: 26.8% and 44.9% of 76.9 mW on
  the final netlist of top_route_d, against 15% and 40%. The clock tree
  takes 17.5 of the 20.6 mW at idle, in the part above the 329 clock
  gates, the tree step's latency-balancing buffers and the balance's delay
  cells, which the latency study would shorten.
- One top mutant survives: `state == IDLE` in the road builder's `start`
  reduced to the two low state bits. It also asserts `start` in FORM, which
  clocks the event-information and configuration copies once more; the next
  event's `start` overwrites both before any read. It is judged equivalent
  by this reasoning, which was not proved.
- The top's own cell count: 76,832 cells without buffers and ties against
  the planned 42,000 (sign-off check size), because the road builder
  compares every buffered hit with eight roads in every cycle to keep 64
  cycles an event.
- RTL freeze and the final outline are not declared, because the timing
  and the idle and quarter-rate power still call for changes to the top's
  clock tree first. The outline in use is the die of 3,568.80 x 2,379.26
  um (core 20.16, 22.68 to 3,548.64, 2,370.06) with tiles of 926.88 x
  979.02 um.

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
| `make abstract-vtx_tile` | the tile's LEF and Liberty views for the top               |
| `make check-floorplan-B` | the floorplan and scan check of a placed block             |
| `make eco-vtx_top`       | repair of the routed top on its own extraction (`TOP_ECO=1` puts it before finishing) |
| `make cells-check`       | the scripts' cell models against the kit's own             |
| `make scan-sim-B`        | scan shift simulation through every chain                  |
| `make power-B`           | power of a netlist from the three activity runs            |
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

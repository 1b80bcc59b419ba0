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

The picture shows vtx_top after routing, the ECO stage, the sizing round
and fill of the current RTL (runs top_cts_m, top_route_h, top_eco_e and
top_resize_b): the four tiles in two columns, the spine of eight hit
SRAMs between them, and the south band with the four table SRAMs and the
stream pins. The placed layout of run top_place_g is in
`doc/img/vtx_top_placed.png`.

## Status

The design is **not signed off**. The RTL and the testbench are complete
and pass. The fit tile is routed and gives **SIGNOFF PASS** at its own
level (`signoff run signoff/vtx_tile.toml`: 29 checks passed, DRC and LVS
included; run tile_rebuild, which rebuilt the tile from the committed
files).

The top is placed, clocked, routed, repaired on its routed layout and
finished to GDS. Its current layout is that of runs top_cts_m,
top_route_h and top_eco_e (`runs/top_route_g.rst`) with the sizing round
top_resize_b after them (`runs/top_resize.rst`), built from the RTL of
commit `9dc9179` by the flow of commit `218dc42` (whose stage inputs
are unchanged since). The tree stage gives
each tile a clock feed of its own, balances branch arrivals by delay
cells and splits slow clock leaf nets; the routing stage repairs setup on
the global routes; the ECO stage repairs the routed layout on its own
extraction and routes the changed nets again; the sizing round
(`flow/vtx_top/resize.tcl`) times that result on its own extraction
(which read sign-off's -1.947 ns to the picosecond), turns the tree
builder's buf_8 latency runs into buf_2 cells within 30 ps of their
times (idle power), takes out the repairs' chains of single-load
rebuffer cells (20 chains, 372 buffers), and mends setup and the
electrical limits by sizing alone before hold repair.

Sign-off of that layout, every check but drc and mutants in one run
(top_signoff_h): 23 checks passed, LVS (13 of 13), levels, goals,
bench, coverage, equiv, gatesim, antenna, placement, routing, power,
IR drop, parasitics, grid, macros, structure, crossings, corners and the
constraint checks among them. Open there: setup -1.331 ns at func slow
on 132 of 38,865 endpoints (TNS -43.26 ns; -1.947 ns on 317 endpoints
before the round, top_signoff_g), worst from the ingest's `clear[1]`
through buf_1 repair buffers on 250 to 280 fF of routed wire; hold met
at slow and typ and -0.025 ns at fast on 17 endpoints (-0.045 ns on 56
before); clock-pin slew 440 ps on 88 pins at typ (585 ps on 97 before);
port register skew 0.677 ns at slow (0.693 ns before); 2 slew and 18
load pins (71 and 61 before); 77,235 cells; and the rtl tool row. The
power script passes on this layout (idle 14.5%, quarter 36.0%), and the
scan shift simulation passes. drc passed on this layout in a run of its
own (3 of 3 items, 7,543 s, top_drc_h). Its verdicts were `SIGNOFF
PARTIAL vtx_top (not signed off): 23 passed; open: size, rtl, slack,
clocks, electrical, record; not applicable: frozen, rebuilt, faults; not
run: mutants, drc` and, for drc alone, `PASS drc 3 of 3 items passed`.

A second sizing round on this layout's own extraction (`make
resize2-vtx_top`, `TOP_RESIZE_ROUNDS=2`; runs top_resize_c and
top_signoff_i) took setup to -0.695 ns on 73 endpoints (TNS -19.36 ns),
but fast hold to -0.083 ns on 332 endpoints at tile inputs and left one
net over the antenna ratio (253.9 against 200), which fails the antenna
check; it is recorded and not the judged layout.

The tile, rebuilt from the committed files, gives SIGNOFF PASS
(tile_rebuild_3), and the top's function checks pass on the current RTL
(top_function_g; lock, design, bench and coverage again in
top_signoff_h). CI passed 9 of 9 steps on commit `772122a`, the last before this
line, in a fresh clone with an empty HOME (11 min 44 s), and on commit
`458a8b8` (33 min 18 s at the lowest priority beside the layout runs).

Unless a row names another run, the figures come from these runs: bench
figures from `signoff run --only lock,design,bench,coverage,mutants`, the
tile from run tile_rebuild, and the top from the runs named in the rows.
Earlier layouts and runs are described in their records. Every run is in
`runs/runs.csv`, with records of the runs that decided something.

The following table gives the targets of the specification against what
has been measured.

| Target                                   | Required            | Measured                             | Source                              |
|------------------------------------------|---------------------|--------------------------------------|-------------------------------------|
| Sustained event rate                     | 64 cycles per event | 64 cycles per event                  | bench run workload                  |
| Tile latency, pair to result             | at most 16 cycles   | 16 cycles                            | tile bench, all runs                |
| Decision latency, empty block            | at most 192 cycles  | 142 cycles                           | bench run workload                  |
| Tile setup at 7.30 ns, slow corner       | slack >= 0          | +0.508 ns, extracted, every mode     | tile_rebuild                        |
| Tile hold, fast corner                   | slack >= 0          | +0.0004 ns, extracted                | tile_rebuild                        |
| Top setup at 7.30 ns, slow corner        | slack >= 0          | -1.331 ns extracted (132 endpoints, TNS -43.26 ns); -1.947 ns before the sizing round | top_signoff_h; top_signoff_g |
| Top hold, fast corner                    | slack >= 0          | -0.025 ns fast (17 endpoints), met at slow and typ, extracted | top_signoff_h |
| Clock-pin slew, typical corner           | at most 150 ps      | 440 ps on 88 of 18,318 pins          | top_signoff_h                       |
| Port register skew                       | at most 0.5 ns      | 0.677 ns at slow (2 of 250 port registers), met at typ and fast | top_signoff_h |
| Top placed setup, before repair          | about -0.37 ns      | -0.462 ns (TNS -26.5 ns) on the current RTL; -0.443 ns in top_place_f | top_place_g; top_place_f |
| Tile starting utilization                | 58%                 | 58.0% at floorplan, 59.9% placed     | tile_square, floorplan check        |
| Top starting utilization                 | 52%                 | 53.4% at floorplan                   | top_place_c, floorplan check        |
| Plain channels between tiles             | at most 40 um       | 30.24 um                             | floorplan check                     |
| Scan chains, top                         | 8, within 10% of the mean | 8 x 4,044-4,045 bits through 16 tile chains; shift simulation passes on the final netlist | scan-sim on the layout of top_resize_b |
| Tile registers against top registers     | within 150 ps       | -34 to +63 ps (mean arrivals)        | clock report on top_cts_g, placement estimates |
| Flat timing, func, slow / fast           | slack >= 0          | setup -1.449 ns slow (TNS -80.8 ns), hold -0.036 / -0.162 ns slow / fast, the fast misses at tile inputs | flat-timing on the layout of top_resize_b |
| SRAM clock pins against capture registers | within 150 ps      | 17 of 20 within; worst 323 ps        | clock report on top_cts_g, placement estimates |
| Flip-flops behind clock gates            | at least 90%        | tile 94.6%, top 100.0% (18,280 of 18,286) | power script on final netlists (top: top_resize_b) |
| Idle power / full load                   | at most 15%         | tile 3.7%; top 14.5% (10.44 of 72.11 mW) | power script on final netlists, extracted (top: top_resize_b) |
| Quarter rate power / full load           | at most 40%         | tile 29.1%, interpolated; top 36.0% (25.93 of 72.11 mW) | power script on final netlists, extracted (top: top_resize_b) |
| Static IR drop per rail                  | 1.5% per level      | tile within its 1.5%; top 0.75% VDD, 0.69% VSS (top_route_d), passed again on top_eco_d | tile_rebuild; top_signoff_d, top_signoff_f (signoff ir) |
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
- The top through placement, clock tree, routing, ECO repair, finishing
  and GDS, and the project's scan shift, power, flat timing and clock
  scripts. On the current layout (top_resize_b, sign-off run
  top_signoff_h) LVS, levels, goals, equiv, placement, routing, antennas,
  power, IR drop, parasitics, grid, macros, structure, crossings,
  gatesim, corners and the constraint checks pass, and DRC passed in a
  run of its own (top_drc_h).

Open, each with a row in `signoff/pending`:

- The top's timing on the current layout (top_route_h with the ECO stage
  top_eco_e and the sizing round top_resize_b, sign-off run
  top_signoff_h): setup -1.331 ns at func slow on 132 endpoints (TNS
  -43.26 ns), worst from the ingest's `clear[1]` into its event counters
  through buf_1 repair buffers on 250 to 280 fF of routed wire; hold
  -0.025 ns at fast on 17 endpoints, met at slow and typ. The round read
  -0.557 ns on its own timing, with the nets it changed on placement
  estimates, as the ECO stage did. Flat timing across both levels on the
  current layout: setup -1.449 ns at func slow (TNS -80.8 ns), hold
  -0.036 ns slow and -0.162 ns fast (TNS -39.2 ns); the fast misses are
  at tile inputs that the top's sign-off, on the tile's fast Liberty
  view, sees as met (the view's hold constraint is about 0.11 ns short
  of what flat timing asks, `runs/top_resize.rst`).
- The top's electrical limits and clocks on the current layout: 2 pins
  over the slew limit and 18 over the load limit, clock-pin slew up to
  440 ps on 88 pins at typ against 150 ps (the feeder's tile-0 `valid_q`
  on wire-bound leaf nets), and the port register skew at 0.677 ns
  against 0.5 ns at slow (the hit buffer's `b_addr` scan-head registers
  late). On the balanced tree of top_cts_g three of twenty SRAM clock
  pins lie up to 323 ps from their capture registers (placement
  estimates).
- The RTL check of the top (tool row, tried again with the tool's
  version 1.6d in top_signoff_g and on the current layout in
  top_signoff_h, with the same result): 663 road-builder registers and four
  tile inputs are not paired, because Yosys widens the dist_q memories by
  four and ties no-reset index bits that only ever load 1; equiv proves
  every register of the final netlist against synthesis.
- Two top mutants survive and are judged equivalent by reasoning, which
  was not proved: `state == IDLE` in the road builder's `start` reduced
  to the two low state bits (it also asserts `start` in FORM, which clocks
  the event-information and configuration copies once more; the next
  event's `start` overwrites both before any read), and the feeder's
  `head_receiving` left without its reset (its gate's enable holds the
  clock on while reset is low, and the reset synchronizer keeps reset low
  over at least two clock edges, in which the register loads its reset
  value of 1 from `receiving_next`).
- The top's own cell count: 77,235 cells without buffers and ties against
  the planned 42,000 (sign-off check size), because the road builder
  compares every buffered hit with eight roads in every cycle to keep 64
  cycles an event.
- The tile's fast Liberty view leaves out the clock slew that the top
  delivers at the tile's clock pin and the 5% derate on the tile's own
  clock tree, about 0.11 ns of hold constraint at its inputs (0.569
  against 0.684 ns on the worst pin, top_view_probe), so the top's
  sign-off and its hold repair see tile-input misses as met that flat
  timing shows (-0.162 ns). The views are to be written with both.
- `flow/vtx_top/eco.tcl` still holds its own copies of the snapshot,
  parasitics and routing steps that `flow/vtx_top/eco_lib.tcl` now
  serves to the sizing round; it moves onto them when the ECO stage is
  next run, since any edit to it reruns that stage.
- RTL freeze and the final outline are not declared, because the timing
  still calls for changes first (the ingest's clear and region fan-outs
  into its event counters lead the remaining setup misses). The
  outline in use is the die of 3,568.80 x 2,379.26 um (core 20.16, 22.68
  to 3,548.64, 2,370.06) with tiles of 926.88 x 979.02 um.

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
| `make eco-vtx_top`       | repair of the routed top on its own extraction             |
| `make resize-vtx_top`    | sizing round on the ECO stage's layout; both run before finishing unless `TOP_ECO=0` |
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

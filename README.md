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

![vtx_top after placement](doc/img/vtx_top_placed.png)

The picture shows vtx_top after detailed placement: the four tiles in two
columns, the spine of eight hit SRAMs between them, and the south band with
the four table SRAMs and the stream pins.

## Status

The design is **not signed off**. The RTL and the testbench are complete
and pass. The fit tile is routed and gives **SIGNOFF PASS** at its own level
(`signoff run signoff/vtx_tile.toml`: 29 checks passed, DRC and LVS
included, figures in `runs/signoff.csv`; run tile_signoff). The top is
placed with its scan chains; its clock tree, routing and sign-off are open,
so the block as a whole is not signed off.
Unless a row names another run, the figures come from commit `d9f36a5`:
bench figures from `signoff run --only lock,design,bench,coverage,mutants`
on that commit, the tile from its routed run (tile_route), the top from
run top_place_c, which placed the RTL of commit `41d9578` with the outline
of `d9f36a5`. Every run is in `runs/runs.csv`, with records of the runs
that decided something.

The following table gives the targets of the specification against what
has been measured.

| Target                                   | Required            | Measured                             | Source                              |
|------------------------------------------|---------------------|--------------------------------------|-------------------------------------|
| Sustained event rate                     | 64 cycles per event | 64 cycles per event                  | bench run workload                  |
| Tile latency, pair to result             | at most 16 cycles   | 16 cycles                            | tile bench, all runs                |
| Decision latency, empty block            | at most 192 cycles  | 142 cycles                           | bench run workload                  |
| Tile setup at 7.30 ns, slow corner       | slack >= 0          | +0.508 ns, extracted, every mode     | tile_signoff                        |
| Tile hold, fast corner                   | slack >= 0          | +0.0004 ns, extracted                | tile_signoff                        |
| Top setup at 7.30 ns, slow corner        | slack >= 0          | -0.875 ns placed, ideal clocks, before repair (-0.431 ns in top_place_b) | top_place_c |
| Tile starting utilization                | 58%                 | 58.0% at floorplan, 59.9% placed     | tile_square, floorplan check        |
| Top starting utilization                 | 52%                 | 53.4% at floorplan, 56.8% placed     | top_place_c, floorplan check        |
| Plain channels between tiles             | at most 40 um       | 30.24 um                             | floorplan check                     |
| Scan chains, top                         | 8, within 10% of the mean | 8 x 3,976-3,977 through 16 tile chains, 32 lockup latches | top_place_c, floorplan check |
| Flip-flops behind clock gates            | at least 90%        | tile 94.6%, top 97.1%                | power script: tile_scan_power; top on the top_square_place database |
| Idle power / full load                   | at most 15%         | tile alone 3.6%; top not measured    | tile_scan_power                     |
| Quarter rate power / full load           | at most 40%         | tile alone 29.1%, interpolated; top not measured | tile_scan_power         |
| Static IR drop per rail                  | 1.5% per level      | tile: within its 1.5% (signoff ir); top not measured | tile_signoff        |
| Mutants caught, top (all / control)      | 26 of 30 / 14 of 20 | 27 of 30 / pass                      | signoff --only mutants              |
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
  a whole sign-off run with every applicable check passing, the top through
  placement with scan chains through the tiles.

Open, each with a row in `signoff/pending`:

- The top's placed setup slack (-0.875 ns) is outside the aim of -0.37 ns
  before the clock tree. The worst paths are in the road builder's match
  stage (runs/top_timing_fixes.rst).
- The top's clock tree, which must clock each tile early by its own
  insertion delay, and its routing, GDS and sign-off run. The tile's hold
  slack at the fast corner is only +0.4 ps, which leaves no room for the
  flat timing across the hierarchy.
- Power on the final top netlist, flat timing across the hierarchy, and
  the scan shift simulation of the top, whose Verilator build exceeded 40
  minutes.
- The top's own cell count: about 81,000 cells after synthesis against the
  planned 14,000 (sign-off check size), because the road builder compares
  every buffered hit with eight roads in every cycle to keep 64 cycles an
  event.
- The spine channels A to C carried 63 to 70% of their horizontal tracks in
  the last global route (top_square_place), against a limit of 60%.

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
| `make final-vtx_tile`    | tile through routing, fill and GDS                         |
| `make abstract-vtx_tile` | the tile's LEF and Liberty views for the top               |
| `make check-floorplan-B` | the floorplan and scan check of a placed block             |
| `make scan-sim-B`        | scan shift simulation through every chain                  |
| `make power-B`           | power of a netlist from the three activity runs            |
| `make picture-vtx_top`   | the layout picture above                                   |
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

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
layout, with fill, of the last finished top layout (RTL of commit
`9dc9179`; runs top_cts_m, top_route_h,
top_eco_e, top_resize_b, top_resize_c, top_closure_a, top_touchup_a and
top_wires_a): the four tiles in two columns, the spine of eight hit SRAMs
between them, and the south band with the four table SRAMs and the stream
pins. The placed layout of run top_place_g is in
`doc/img/vtx_top_placed.png`.

## Status

The design is **not signed off**. The RTL and the testbench are complete
and pass. The fit tile is routed and gives **SIGNOFF PASS** at its own
level (`signoff run signoff/vtx_tile.toml`: 29 checks passed, DRC and LVS
included; run tile_hold_n, which rebuilt the tile from the committed
files with 0.10 ns of hold margin: setup +0.457 ns, hold +0.0459 ns).

The repository's RTL and tile are newer than the last finished top
layout, which the figures of the top below come from. Since that layout:
the ingest's counters test each region's own flags, so that the region
flag leaves their setup paths (commit `7d56520`); the road builder's
per-road distance registers are a packed array and the feeder registers
only each tile's round, not its constant road number, after which the
sign-off tool's rtl check passes on the synthesized netlist (7 of 7
items, top_rtl_probe_n), where it had left 663 registers and four tile
inputs unpaired; the road builder's event position registers have a
clock gate for each layer and projection in place of one gate across the
road builder (commit `4b449e1`), whose branch had reached 6.85 ns on the
global routes against a target of 5.32 ns (top_route_j); and the tile
repairs hold to 0.10 ns (commit `9c04c9f`), because flat timing had read
-0.023 ns inside the tiles with the top's clock edge. Bench, coverage and
mutants pass on this RTL (top_function_o, top_mutants_o). The top of
this RTL is built through routing (top_place_o, top_cts_o,
top_route_o: 0 routing violations, 0 nets over the antenna rule, with the
block's own antenna rounds after detailed routing, which the flow's
rounds had stopped on with DRT-0352 in top_route_i), and its repair
stages on the routed layout are not yet finished; `runs/top_rebuild.rst`
records these runs. The ECO and wire stages now first remove hold delay
cells that failing setup paths pass and hold no longer needs
(`flow/vtx_top/hold_trim.tcl`).

The top is placed, clocked, routed, repaired on its routed layout and
finished to GDS. Its last finished layout was built from the RTL of commit
`9dc9179` by the flow of commit `165e050`, with the tile of
tile_rebuild_3: the stages synth, floorplan, place, cts, route, eco,
resize, resize2, closure, touchup, wires and final (`make
final-vtx_top`). The tree stage gives each tile a clock feed of its own
and balances branch arrivals by delay cells; the routing stage repairs
setup on the global routes; the ECO stage and two sizing rounds repair
the routed layout on its own extraction and route the changed nets again
(`runs/top_route_g.rst`, `runs/top_resize.rst`). The closure round and the
touch-up (`flow/vtx_top/closure.tcl`, `touchup.tcl`,
`runs/top_closure.rst`) read the extraction at the sign-off tool's
capacitance scale for each corner, time the tiles by views written at the
top's margins (0.10 ns of clock slew at the tile's clock pin), put a
buffer beside each tile's clock pin, split far clock sinks, size cells on
failing paths and repair hold. The wire round (`flow/vtx_top/wires.tcl`,
`runs/top_wires.rst`) found that the worst paths were weak cells driving
hundreds of um of wire, and counters clocked 0.67 ns before the register
that launches them: it buffers the long wires of every path within
0.3 ns of failing (384 buffers), sizes, puts 0.22 ns of skew before the
counters' clock gates, mends the load limits that sizing leaves and the
hold at SRAM inputs, routes what changed, and times the routed result on
its own extraction, which read sign-off's figures exactly. A second such
round made setup worse (-0.678 ns, top_wires_b) and is not the one
finished.

Sign-off of that layout, every check but drc and mutants in one run
(top_signoff_l, repeated on the layout finished again in top_signoff_m):
`SIGNOFF PARTIAL vtx_top (not signed off): 24 passed; open: size, rtl,
slack, electrical, record; not applicable: frozen, rebuilt, faults; not
run: mutants, drc`. LVS (13 of 13), clocks, levels, goals, bench,
coverage, equiv, gatesim, antenna, placement, routing, power, IR drop,
parasitics, grid, macros, structure, crossings, corners and the
constraint checks pass. Hold is now met at every corner (+0.0208 ns;
-0.0036 ns on the touch-up's layout, top_signoff_k). Open there: setup
-0.588 ns at func slow on 64 of 38,865 endpoints (TNS -11.94 ns; -0.637 ns
and -15.46 ns in top_signoff_k), still from the ingest's region flag into
its event counters; one SRAM data input over its slew limit and 10
drivers over the load limit at slow; 77,235 cells; and the rtl tool row.
drc passed on this layout in a run of its own (3 of 3 items, 6,890 s,
top_drc_l: `PASS drc 3 of 3 items passed`). Mutants ran on this RTL in
top_mutants_k (29 of 30, control 19 of 20 with one more proved
equivalent); the wire round changed no RTL.

The power script passes on this layout (72.85 / 26.04 / 10.34 mW at full
load, a quarter of the rate and idle: idle 14.2%, quarter 35.8%, 100.0% of
flip-flops gated; top_power_m), and the scan shift simulation passes
(top_scan_m). Flat timing across both levels (top_flat_m) has setup
-0.761 ns at func slow and hold -0.023 ns at fast inside the tiles.

The tile, rebuilt from the committed files, gives SIGNOFF PASS
(tile_hold_n), and the top's function checks pass on the current RTL
(top_function_o, top_mutants_o). CI passed 9 of 9 steps on commit `2412a1e` in a fresh clone with an
empty HOME (10 min 26 s, beside the top's repair stages), and on
`c5ba212` (8 min 31 s).

Unless a row names another run, the figures come from these runs: bench
figures from `signoff run --only lock,design,bench,coverage,mutants`, the
tile from run tile_hold_n, and the top from the runs named in the rows.
Earlier layouts and runs are described in their records. Every run is in
`runs/runs.csv`, with records of the runs that decided something.

The following table gives the targets of the specification against what
has been measured.

| Target                                   | Required            | Measured                             | Source                              |
|------------------------------------------|---------------------|--------------------------------------|-------------------------------------|
| Sustained event rate                     | 64 cycles per event | 64 cycles per event                  | bench run workload                  |
| Tile latency, pair to result             | at most 16 cycles   | 16 cycles                            | tile bench, all runs                |
| Decision latency, empty block            | at most 192 cycles  | 142 cycles                           | bench run workload                  |
| Tile setup at 7.30 ns, slow corner       | slack >= 0          | +0.457 ns, extracted, every mode     | tile_hold_n                         |
| Tile hold, fast corner                   | slack >= 0          | +0.0459 ns, extracted (+0.0004 ns with 0.03 ns of margin, tile_rebuild_3) | tile_hold_n |
| Top setup at 7.30 ns, slow corner        | slack >= 0          | -0.588 ns extracted (64 endpoints, TNS -11.94 ns); -0.637 ns on the touch-up's layout | top_signoff_l; top_signoff_k |
| Top hold, fast corner                    | slack >= 0          | +0.0208 ns, met at every corner, extracted, tiles by their views at the top's margins | top_signoff_l |
| Clock-pin slew, typical corner           | at most 150 ps      | 125.35 ps, 0 of 18,318 pins over     | top_signoff_l                       |
| Port register skew                       | at most 0.5 ns      | 0.496 ns at slow, 0.339 typ, 0.297 fast | top_signoff_l                    |
| Top placed setup, before repair          | about -0.37 ns      | -0.737 ns (TNS -18.0 ns) on the current RTL; -0.462 ns (TNS -26.5 ns) on the RTL of the finished layout | top_place_o; top_place_g |
| Tile starting utilization                | 58%                 | 58.0% at floorplan, 59.9% placed     | tile_square, floorplan check        |
| Top starting utilization                 | 52%                 | 53.4% at floorplan                   | top_place_c, floorplan check        |
| Plain channels between tiles             | at most 40 um       | 30.24 um                             | floorplan check                     |
| Scan chains, top                         | 8, within 10% of the mean | 8 x 4,044-4,045 bits through 16 tile chains; shift simulation passes on the final netlist | scan-sim on the layout of top_wires_a (top_scan_m) |
| Tile registers against top registers     | within 150 ps       | -34 to +63 ps (mean arrivals)        | clock report on top_cts_g, placement estimates |
| Flat timing, func, slow / fast           | slack >= 0          | setup -0.761 ns slow (TNS -32.0 ns), hold +0.006 / -0.023 ns slow / fast, the fast misses inside the tiles | flat-timing on the layout of top_wires_a (top_flat_m) |
| SRAM clock pins against capture registers | within 150 ps      | 17 of 20 within; worst 323 ps        | clock report on top_cts_g, placement estimates |
| Flip-flops behind clock gates            | at least 90%        | tile 94.6%, top 100.0% (18,280 of 18,286) | power script on final netlists (top: top_power_m) |
| Idle power / full load                   | at most 15%         | tile 3.6% (2.98 of 82.00 mW, tile_scripts_n); top 14.2% (10.34 of 72.85 mW) | power script on final netlists, extracted (top: top_power_m) |
| Quarter rate power / full load           | at most 40%         | tile 29.1% (tile_scripts_n); top 35.8% (26.04 of 72.85 mW) | power script on final netlists, extracted (top: top_power_m) |
| Static IR drop per rail                  | 1.5% per level      | tile within its 1.5%; top 0.747% VDD, 0.692% VSS (signoff ir, top_signoff_l) | tile_rebuild; top_signoff_l |
| Mutants caught, top (all / control)      | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 on the current RTL; the same on the finished layout's RTL, with 1 more proved equivalent | signoff --only mutants (top_mutants_o; top_mutants_k) |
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
- The top through placement, clock tree, routing, the repairs on its
  routed layout, finishing and GDS, and the project's scan shift, power,
  flat timing and clock scripts. On the current layout (top_wires_a,
  sign-off run top_signoff_l) LVS, clocks (clock-pin slew and port
  register skew), hold, levels, goals, equiv, placement, routing,
  antennas, power, IR drop, parasitics, grid, macros, structure,
  crossings, gatesim, corners and the constraint checks pass. DRC passed
  in a run of its own (top_drc_l).

Open, each with a row in `signoff/pending`:

- The top's setup on the current layout (sign-off run top_signoff_l):
  -0.588 ns at func slow on 64 endpoints (TNS -11.94 ns), from the
  ingest's `p5_region` through the region select into its event
  counters, a path that crosses the die's middle several times; the wire
  round took it from -0.637 ns, and a second round made it worse
  (top_wires_b). The counters' skew is used up (their own outgoing paths
  have 0.1 ns left). The current RTL removes that path; its top is routed
  (top_route_o) and awaits its repair stages. The next paths of the
  finished layout (top_paths_n) are the road builder's beat into its
  event position registers (-0.367 ns), through four hold delay cells that
  the event registers' late clock (1.02 ns after the road registers)
  called for, the centre sums (-0.165 ns), an SRAM read (-0.164 ns) and
  `step` into `pair_a_dist` (-0.056 ns).
- The routing stage's hold repair on global-route parasitics puts delay
  cells on setup paths that the extraction later finds it does not need
  (top_route_o: setup -0.519 ns after its setup repair, -4.27 ns after
  its hold repair, through nine delay cells with over 1 ns of hold slack
  on placement estimates). The ECO and wire stages remove such cells
  first (hold_trim.tcl, tried on the finished layout in top_trim_probe_n);
  the routing stage's repair itself is unchanged.
- The top's electrical limits on the current layout: one SRAM data input
  over its slew limit (0.619 ns against 0.595 ns) and 10 drivers over the
  300 fF load limit at slow (worst 363.9 fF), nets that the wire round
  made anew and whose routes came out longer than their placement
  estimates.
- Flat timing across both levels (top_flat_m, on the finished layout):
  setup -0.761 ns at func slow, and hold -0.023 ns at fast inside the
  tiles, at `agree_cut[14]`, where that layout's tile left only
  +0.0004 ns with an ideal clock edge at its pin. The current tile repairs
  hold to 0.10 ns and signs off with +0.0459 ns (tile_hold_n); flat timing
  with it waits for a finished top of the current RTL. The tile's views
  leave out the 5% derate on the tile's own tree (`write_timing_model`
  ignores it), which the top's tile-input hold repair covers by a 0.1 ns
  margin. On the balanced tree of top_cts_g three of twenty SRAM clock
  pins lay up to 323 ps from their capture registers (placement
  estimates, not measured since).
- The RTL check of the top on the finished layout (tried again with the
  tool's version 1.6d in top_rtl_n, as asked, with the result of
  top_signoff_g to top_signoff_l): 663 road-builder registers and four
  tile inputs are not paired, because synthesis reshaped the road
  builder's distance registers as a memory and tied the feeder's no-reset
  road-number registers, which only ever load a constant. Both lay in how
  the RTL wrote those registers: on the current RTL, which writes them
  otherwise with the same function, the check passes on the synthesized
  netlist (top_rtl_probe_n, 7 of 7 items). The pending row stays until
  the final netlist of a layout of the current RTL passes it; its reason
  no longer begins with 'tool:', since the cause lay in the RTL's forms.
- A stricter reading of the finished layout's antennas (the kit's deck
  changed at run time so that a diode counts only on its own net, run
  top_antenna_strict_l, 41 min) finds three top nets over the cumulative
  ratio of 200 at 200.6 to 201.3 (a hold cell's input and two road
  builder register inputs, none across a tile's edge); the sign-off
  tool's antenna and drc checks pass them. The reading is a probe, not a
  project check.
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
- `flow/vtx_top/eco.tcl` still holds its own copies of the snapshot,
  parasitics and routing steps that `flow/vtx_top/eco_lib.tcl` now
  serves to the sizing rounds, and `closure.tcl`, `touchup.tcl` and
  `wires.tcl` repeat the tile-view swap and the legalization and routing
  tail; they move onto shared procedures when those stages are next run,
  since any edit to a stage's script reruns it and every stage after it.
- RTL freeze and the final outline are not declared: the current RTL's
  top is not yet finished and judged, and its placed setup (-0.737 ns,
  top_place_o, at `step` into `pair_a_dist`) is off the -0.37 ns aimed
  at. The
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
| `make abstract-vtx_tile` | the tile's LEF and Liberty views, plain and at the top's margins |
| `make check-floorplan-B` | the floorplan and scan check of a placed block             |
| `make eco-vtx_top`       | repair of the routed top on its own extraction             |
| `make resize-vtx_top`    | first sizing round on the ECO stage's layout (`resize2-vtx_top` the second); left out of the chain unless `CLOSURE_FROM` names it |
| `make closure-vtx_top`   | closure round on the ECO stage's layout (`CLOSURE_FROM=resize` or `resize2` for a sizing round's), tile views at the top's margins |
| `make touchup-vtx_top`   | repairs after the closure round                            |
| `make wires-vtx_top`     | wire round, last before finishing; `TOP_LAST_STAGE` names another stage to finish |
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

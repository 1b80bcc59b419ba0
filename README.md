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
included; run tile_rebuild, which rebuilt the tile from the committed files
and repeated the figures of tile_signoff_pass). The top is placed, clocked,
routed with no router violations and finished to GDS, and has had its
first whole sign-off run (top_signoff_base, verdict SIGNOFF FAIL). In that
run DRC, LVS, placement, routing, antennas, grid, macros, structure,
crossings, corners, levels, gatesim, bench, coverage and mutants pass;
they are listed as failed only because the pending list of that run still
held rows for them, which have since been removed.
Setup (-5.555 ns at func, slow), hold (-0.632 ns), the slew, load and
clock limits fail on long routes around the spine SRAMs; power, IR drop
and the parasitics check stop on the names of the tile-edge diodes.

Since that run the top's flow has changed, and the top has been rebuilt
from its placement with these changes:

- The clock tree is built from sg13g2_buf_8 trunks every 200 um and
  sg13g2_buf_4 leaves in place of sg13g2_buf_16 every 100 um, which halves
  its estimated power and cuts its depth from 15-16 to 10-11 levels
  (runs/top_clock_tree.rst).
- The tree's branches are balanced on timed arrivals
  (`flow/vtx_top/clock_balance.tcl`): delay cells go in front of every
  tree node whose sinks all come early, once on the tree and once on the
  global routes. The tree step's own balance had left the registers behind
  the 329 clock gates up to 1.9 ns apart on the global routes, which set
  most of the setup and hold misses there (runs/top_clock_balance.rst).
- Slew, load, setup and hold are repaired on global-route parasitics
  before detailed routing (runs/top_route_b.rst), after the balance.
- The tile-edge diodes, whose bracketed names stopped power, IR drop and
  parasitics, are named without bus brackets.
- The equivalence check holds the tiles' scan_in pins at their RTL tie in
  functional mode: `signoff run --only equiv,rtl` on the layout of
  top_signoff_base (run top_formal) then passes equiv. rtl stays open on
  a tool row, because its name pairing joins the wrong registers where
  Yosys widens the road builder's dist_q memories.

Run top_route_d rebuilt the top with these changes from the placement
of top_place_e, with the flow of commit `5264b1b`
(`runs/top_route_d.rst`). On the tree the balance put in 672 delay cells,
and the tree's hold repair needed 3,228 buffers against 3,842. On the
global routes it put in 680 more; func hold repair at both corners then
found 1,648 endpoints against 3,022, and setup repair reached -0.724 ns
against -1.085 ns on the unbalanced tree. The incremental route of the
repair cells took setup back to -1.56 ns (TNS -417 ns) and left hold at
-0.41 ns (func, slow, global routes).
Detailed routing ended with no violation after three antenna rounds,
and the layout was finished to GDS (`make final-vtx_top`). Its sign-off
run so far covers the layout and timing checks
(`signoff run signoff/vtx_top.toml --only parasitics,slack,clocks,electrical,power,ir,placement,routing,antenna`,
run top_signoff_d): placement, routing, antenna, power (371.1 mW on the
workload, tiles included), IR drop (0.75% on VDD, 0.69% on VSS) and
parasitics pass; setup reads -2.302 ns and hold -0.318 ns at func slow
(-0.229 ns fast), clock slew and the electrical limits still fail, and
the port register skew now passes (0.307 ns). A second partial run on
the same layout (`--only lvs,equiv,structure,crossings,gatesim,macros,grid,corners,sdc,constrained,exceptions`,
run top_signoff_d2) passed all eleven checks, LVS and equiv included.
DRC (about 2 h 40 min on the earlier layout), the bench-side checks, size
and rtl have not been run on this layout.

Unless a row names another run, the figures come from these runs: bench
figures from `signoff run --only lock,design,bench,coverage,mutants`, the
tile from run tile_rebuild, and the top from runs top_place_e, top_cts,
top_route and top_signoff_base (`runs/top_signoff.rst`). That layout was
built by `make final-vtx_top` at commit `51abda7`, whose RTL and
constraints are those of the current commit; its clock tree and routing
steps have changed since. Its sign-off run used the configuration of
commit `5af3770` and the pending list from before that run, whose stale
rows it reported; the pending list has since been brought up to date. The
tree runs top_cts_b to top_cts_e gave their tree settings on the command
line to the flow of commit `af4775a`, top_cts_f is the flow's own tree
step at commit `6ef8f3e`, the repair runs top_route_b and top_route_c
used the flow of commits `b7beb3f` and `8aa73f3`, the equiv run
top_formal the configuration of commit `6ef8f3e`, and the runs top_cts_g
and top_route_d and the trials of the clock balance the flow of commit
`5264b1b`. The layout of top_route_d was finished with `make
final-vtx_top` at commit `9c80f26` (the same flow); its partial
sign-off run top_signoff_d, its flat timing and its power script used
the configuration and scripts of that commit, and top_signoff_d2 those
of commit `26efa1d`, which differ only in the routing stage's repair. Every run is in `runs/runs.csv`, with records of the runs
that decided something.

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
- The top through placement, clock tree, routing (no overflow, no router
  violations), finishing and GDS, with its first whole sign-off run, and
  the project's scan shift, power, flat timing and clock scripts.
- The top's clock tree balanced on timed arrivals, and the top rebuilt
  with it to GDS (top_route_d); on that layout placement, routing,
  antennas, power, IR drop, parasitics, the port register skew, LVS,
  equiv, structure, crossings, gatesim, macros, grid, corners and the
  constraint checks pass (top_signoff_d and top_signoff_d2, runs of
  those checks and the timing checks; no DRC run yet on it).

Open, each with a row in `signoff/pending`:

- The top's timing and electrical limits on the layout of top_route_d
  (run top_signoff_d): setup -2.302 ns at func slow (2,072 endpoints),
  hold -0.318 ns slow and -0.229 ns fast, recovery -0.676 ns on the reset
  tree, 151 pins over the slew limit and 129 over the load limit, and 21
  clock buffers with fanout up to 32; flat timing across both levels
  gives setup -2.427 ns and hold -0.386 / -0.273 ns. The earlier layout
  had setup -5.555 ns and 672 slew pins. Three causes remain
  (runs/top_route_d.rst): each incremental route of repair cells costs
  about 0.7 ns of setup, because the repair times its new nets on their
  placement estimate (a second repair round took TNS from -492 to -182 ns
  in a trial); the setup repair builds chains of up to 35 sg13g2_buf_1 on
  the road builder's centre paths; and hold repair stops behind a centre
  clock gate whose own branch spreads about 1 ns. The routing stage's
  repair now adds a second setup round and the delay-cell step for the
  last hold endpoints (hold_fix.tcl); that script has not yet run in the
  flow.
- The top's clocks: clock slew up to 868 ps on 138 clock pins at the
  typical corner against 150 ps (top_signoff_d; the port register skew
  now passes at 0.307 ns), and on the balanced tree of top_cts_g three of
  twenty SRAM clock pins up to 323 ps from their capture registers
  (placement estimates).
- The RTL check of the top (tool row): 663 road-builder registers and four
  tile inputs are not paired, because Yosys widens the dist_q memories by
  four and ties no-reset index bits that only ever load 1; equiv proves
  every register of the final netlist against synthesis (top_formal).
- Idle and quarter-rate power of the top: 26.8% and 44.9% of 76.9 mW on
  the final netlist of top_route_d (33.8% and 50.1% of 101.0 mW on the
  earlier layout), against 15% and 40%. The clock tree takes 17.5 of the
  20.6 mW at idle: the part above the 329 clock gates, the tree step's
  latency-balancing buffers and the balance's delay cells run at full rate.
- One top mutant survives: `state == IDLE` in the road builder's `start`
  reduced to the two low state bits. It also asserts `start` in FORM, which
  clocks the event-information and configuration copies once more; the next
  event's `start` overwrites both before any read. It is judged equivalent
  by this reasoning, which was not proved.
- The top's own cell count: about 97,000 cells without synthesis buffers
  against the planned 14,000 (sign-off check size), because the road
  builder compares every buffered hit with eight roads in every cycle to
  keep 64 cycles an event.
- RTL freeze and the final outline are not declared, because the idle and
  quarter-rate power call for changes to the top's clock tree or its gating
  first. The outline in use is the die of 3,568.80 x 2,379.26 um (core
  20.16, 22.68 to 3,548.64, 2,370.06) with tiles of 926.88 x 979.02 um.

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
| `make eco-vtx_top`       | timing repair on the routed top (`TOP_ECO=1` puts it before finishing) |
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

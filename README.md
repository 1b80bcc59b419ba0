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
layout, with fill, of the finished top layout (RTL of commit `d415afd`;
runs top_place_q, top_cts_r, top_route_r, top_eco_r, top_closure_r,
top_touchup_r and top_final_r): the four tiles in two columns, the spine
of eight hit SRAMs between them, and the south band with the four table
SRAMs and the stream pins. The placed layout of run top_place_g is in
`doc/img/vtx_top_placed.png`.

## Status

The design is **not signed off**. The RTL and the testbench are complete
and pass. The fit tile is routed and gives **SIGNOFF PASS** at its own
level (`signoff run signoff/vtx_tile.toml`: 29 checks passed, DRC and LVS
included). Run tile_rebuild_p rebuilt it from the committed files on a new
machine and gave the figures of tile_hold_n to the last digit: setup
+0.457 ns, hold +0.0459 ns, with 0.10 ns of hold margin in its flow.

The top's finished layout is built from the RTL of commit `d415afd` by
the flow of commit `855cbf4`, with the tile of tile_rebuild_p, in the
runs top_place_q, top_cts_r, top_route_r, top_eco_r, top_closure_r,
top_touchup_r and top_final_r (`make final-vtx_top`; records in
`runs/top_rebuild_p.rst`). Since the previous finished layout (RTL of
commit `9dc9179`):

- the ingest's counters test each region's own flags (commit `7d56520`);
  the road builder's distance registers are a packed array and the
  feeder registers only each tile's round, after which the sign-off
  tool's rtl check pairs every register (top_rtl_probe_n, and on this
  RTL's synthesized netlist top_rtl_probe_r); the road builder's event
  position registers have a clock gate for each layer and projection
  (commit `4b449e1`); and the tile repairs hold to 0.10 ns (commit
  `9c04c9f`);
- the road builder selects the x seed's energy a cycle ahead into a
  register (commit `3c0d477`), and the collector's accumulator select
  and the road builder's region flag have copies, toggled alike, that
  each drive one group of selects (commit `d415afd`). Placed timing
  before repair went from -0.737 ns (top_place_o) to **-0.315 ns**
  (TNS -9.275 ns, top_place_q), within the -0.37 ns aimed at;
- the tree stage gives clock loads more than 1,000 um from their driver
  relay buffers (`clock_fanout::relay`), after a buf_8 was found driving
  a split copy 1.66 mm away (top_cts_p, top_relay_probe_p); after the
  tree's repair setup read -0.04 ns on placement estimates (top_cts_r),
  against -1.25 ns without the copies and relays (top_cts_p);
- the routing stage no longer repairs func hold on the global routes,
  whose delay cells had set the worst setup paths (top_route_o): the
  stage ended at -1.05 ns (TNS -15.75) on the global routes, against
  -4.27 ns (TNS -62.05), and the ECO stage read -2.33 ns (TNS -95.9) as
  routed, against -4.03 ns (TNS -168.0);
- the closure round takes the ECO stage's result (`CLOSURE_FROM`), and
  the layout is finished from the touch-up (`TOP_LAST_STAGE`): the two
  sizing rounds and the wire round were not run on it.

Sign-off of this layout, every check but drc and mutants in one run
(top_signoff_r, `-j 7`, 20 min): `SIGNOFF FAIL vtx_top (not signed off):
23 passed; failed: rtl, clocks; open: size, slack, electrical, record;
not applicable: frozen, rebuilt, faults; not run: mutants, drc`. The rtl
check's only failing item is the pending row itself ("nothing fails under
the pending row vtx_top:rtl: remove the row"): the final netlist now
pairs with the RTL, and the row is gone. LVS (13 of 13), equiv, gatesim,
antenna, routing, placement, power, IR drop, parasitics, grid, macros,
structure, crossings, corners, levels, goals and the constraint checks
pass. Hold is met at every corner (+0.0033 ns). Open or failed there:
setup -0.663 ns at func slow on 32 of 38,927 endpoints (TNS -6.32 ns;
-0.588 ns on 64 endpoints, TNS -11.94, on the previous layout), worst
from the collector's `engine_acc_math` into its multiplier registers and
from the ingest's `p5_lp` into its event counters; port register skew
0.590 ns at slow against 0.5 ns at one register, the road builder's
`rd_addr[18]` behind its read gate (0.373 ns at typ, 0.249 ns at fast);
4 pins over the slew limit and 8 drivers over the load limit at slow;
and 78,607 cells against 42,000. drc passed on this layout in a run of
its own (top_drc_r, 7,256 s: `PASS drc 3 of 3 items passed`). Mutants pass on this RTL
(top_function_q: 29 of 30, control 19 of 20).

The scan shift simulation passes on this layout's final netlist
(top_scan_r: 8 chains of 4,048 to 4,049 bits through the tiles' chains,
0 wrong). Flat timing across both levels on this layout (top_flat_r):
setup -0.816 ns at func slow (TNS -24.56 ns), hold -0.043 ns at func fast
(TNS -0.052 ns) at the scan data inputs of two top registers, the road
builder's `g_centre[6].centre_q[0][5]` and the feeder's
`g_ring[0].pos_q[46]`, in func and in shift,
where the top's own sign-off has hold met at fast; the tiles' edges meet
setup and hold. The power script (top_power_r) gives 73.99 / 27.16 /
11.47 mW at full load, a quarter of the rate and idle: quarter 36.7%
passes, 100.0% of flip-flops are gated, and idle is **15.5%** against at
most 15% (14.2% on the previous layout), nearly all of it (11.31 mW)
clock power in the tree above the gates, which carries the delay cells
of the two balance steps.

CI passed 9 of 9 steps on commit `045e473` in a fresh clone with an
empty HOME (10 min 29 s, beside the drc run), and on `0842313` (8 min
43 s).

Unless a row names another run, the figures come from these runs: bench
figures from `signoff run --only lock,design,bench,coverage,mutants`
(top_function_q on the top's RTL), the tile from tile_rebuild_p, and the
top from the runs named in the rows. Earlier layouts and runs are
described in their records. Every run is in `runs/runs.csv`, with records
of the runs that decided something.

The following table gives the targets of the specification against what
has been measured.

| Target                                   | Required            | Measured                             | Source                              |
|------------------------------------------|---------------------|--------------------------------------|-------------------------------------|
| Sustained event rate                     | 64 cycles per event | 64 cycles per event                  | bench run workload                  |
| Tile latency, pair to result             | at most 16 cycles   | 16 cycles                            | tile bench, all runs                |
| Decision latency, empty block            | at most 192 cycles while no layer and projection stores more than 64 of the event's hits, one more per further hit (at most 256) | 142 cycles | bench run workload |
| Tile setup at 7.30 ns, slow corner       | slack >= 0          | +0.457 ns, extracted, every mode     | tile_rebuild_p (as tile_hold_n)     |
| Tile hold, fast corner                   | slack >= 0          | +0.0459 ns, extracted (+0.0004 ns with 0.03 ns of margin, tile_rebuild_3) | tile_rebuild_p (as tile_hold_n) |
| Top setup at 7.30 ns, slow corner        | slack >= 0          | -0.663 ns extracted (32 endpoints, TNS -6.32 ns); -0.588 ns (64 endpoints, TNS -11.94 ns) on the previous layout | top_signoff_r; top_signoff_l |
| Top hold, fast corner                    | slack >= 0          | +0.0033 ns, met at every corner, extracted, tiles by their views at the top's margins | top_signoff_r |
| Clock-pin slew, typical corner           | at most 150 ps      | 109.36 ps, 0 of 18,345 pins over     | top_signoff_r                       |
| Port register skew                       | at most 0.5 ns      | 0.590 ns at slow (1 of 249 registers over), 0.373 typ, 0.249 fast; 0.496 ns at slow on the previous layout | top_signoff_r; top_signoff_l |
| Top placed setup, before repair          | about -0.37 ns      | -0.315 ns (TNS -9.275 ns) on the finished layout's RTL; -0.737 ns (TNS -18.0 ns) before its last two changes | top_place_q; top_place_o |
| Tile starting utilization                | 58%                 | 58.0% at floorplan, 59.9% placed     | tile_square, floorplan check        |
| Top starting utilization                 | 52%                 | 53.4% at floorplan                   | top_place_c, floorplan check        |
| Plain channels between tiles             | at most 40 um       | 30.24 um                             | floorplan check                     |
| Scan chains, top                         | 8, within 10% of the mean | 8 x 4,048-4,049 bits through 16 tile chains; shift simulation passes on the final netlist | scan-sim on the layout of top_touchup_r (top_scan_r) |
| Tile registers against top registers     | within 150 ps       | +31 to +150 ps at slow, +122 to +179 ps at fast (mean arrivals; two tiles over at fast) | clock report on the layout of top_touchup_r (top_clock_r) |
| Flat timing, func, slow / fast           | slack >= 0          | setup -0.816 ns slow (TNS -24.56 ns), hold -0.000 / -0.043 ns slow / fast, the fast misses at two top registers; tile edges met | flat-timing on the layout of top_touchup_r (top_flat_r) |
| SRAM clock pins against capture registers | within 150 ps      | 11 of 12 read clock pins within (94 ps at most); u_hit_buffer_1y B_CLK 286 ps at slow | clock report on the layout of top_touchup_r (top_clock_r) |
| Flip-flops behind clock gates            | at least 90%        | tile 94.6%, top 100.0% (18,307 of 18,313) | power script on final netlists (top: top_power_r) |
| Idle power / full load                   | at most 15%         | tile 3.6% (2.98 of 82.00 mW, tile_rebuild_p); top **15.5%** (11.47 of 73.99 mW; 14.2% on the previous layout) | power script on final netlists, extracted (top: top_power_r) |
| Quarter rate power / full load           | at most 40%         | tile 29.1% (tile_rebuild_p); top 36.7% (27.16 of 73.99 mW) | power script on final netlists, extracted (top: top_power_r) |
| Static IR drop per rail                  | 1.5% per level      | tile within its 1.5%; top 0.751% VDD, 0.696% VSS | tile_rebuild_p; signoff ir, top_signoff_r |
| Mutants caught, top (all / control)      | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 on the finished layout's RTL | signoff --only mutants (top_function_q) |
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
  a whole sign-off run with every applicable check passing, rebuilt on a
  new machine with the same figures (tile_rebuild_p).
- The top's placed timing before repair: -0.315 ns (top_place_q), within
  the -0.37 ns aimed at.
- The top through placement, clock tree, routing, the repairs on its
  routed layout, finishing and GDS, and the project's scan shift, power,
  flat timing and clock scripts. On the current layout (top_touchup_r,
  sign-off run top_signoff_r) LVS, rtl (the final netlist pairs with the
  RTL), hold at every corner, clock-pin slew, levels, goals, equiv,
  gatesim, placement, routing, antennas, power, IR drop, parasitics,
  grid, macros, structure, crossings, corners and the constraint checks
  pass, and drc passed in a run of its own (top_drc_r). With the
  port-skew row in place, clocks reads OPEN and rtl PASS
  (7 of 7) in run top_pending_r.

Open, each with a row in `signoff/pending`:

- The top's setup on the current layout (top_signoff_r): -0.663 ns at
  func slow on 32 endpoints (TNS -6.32 ns), from the collector's
  `engine_acc_math` into its multiplier registers `num_y` and from the
  ingest's `p5_lp` into its event counters. The two sizing rounds and the
  wire round, which on the previous layout took setup from -0.637 to
  -0.588 ns, were not run on this one.
- Port register skew at slow: 0.590 ns against 0.5 ns at one register,
  the road builder's `rd_addr[18]`, behind its read gate, which the
  closure round found 0.38 ns late and buffered (0.373 ns at typ and
  0.249 ns at fast pass). The sign-off run top_signoff_r, made before
  this row was written, shows the check as failed.
- The top's electrical limits at slow: 4 pins over the slew limit (worst
  2.941 ns against 2.507 ns at the road builder's `ev_e_pos[1]`) and 8
  drivers over the 300 fF load limit (worst 325.3 fF).
- Idle power of the top: 15.5% of full load against at most 15%
  (top_power_r), 11.31 of its 11.47 mW clock power above the gates, with
  the delay cells of the tree stage's balance (827) and of the routing
  stage's (788).
- The top's own cell count: 78,607 cells without buffers and ties against
  the planned 42,000 (sign-off check size), because the road builder
  compares every buffered hit with eight roads in every cycle to keep 64
  cycles an event.
- The road builder's `g_centre` clock branches end latest on the tree
  (214 of the 400 latest registers after top_cts_r, up to 0.35 ns after
  the balance target on placement estimates): each gated tree climbs up
  to 800 um and back, because the branch's registers stand near readers
  across the south half of the die. The relays took the worst such wire
  out; the branches' shape is unchanged.
- The routing stage's global routes put the whole tree about 0.94 ns
  later than the placement estimates did (top_route_r), and the balance
  there adds delay cells on those parasitics; the ECO stage then reads
  the routed tree on the extraction.
- Flat timing across both levels (top_flat_r): setup -0.816 ns at func
  slow, and hold -0.043 ns and -0.009 ns at fast at two top registers,
  which the top's own sign-off times with +0.0033 ns or more; why the
  two sessions differ there has not been read. The fast misses inside
  the tiles of the previous layout (top_flat_m, -0.023 ns) are gone with
  the tile's 0.10 ns of hold margin (tile edges +0.018 ns at fast).
- Clock balance as the plan defines it (`make clock-report`, top_clock_r):
  one SRAM read clock pin, `u_hit_buffer_1y`'s B_CLK, lies 286 ps after
  its capture registers at slow (the others within 94 ps), and the tiles'
  mean register arrivals lie up to 150 ps from the top's at slow and up
  to 179 ps at fast, against 150 ps. The top's registers span 4.138 to
  5.339 ns at slow.
- A stricter reading of the previous layout's antennas (the kit's deck
  changed at run time so that a diode counts only on its own net, run
  top_antenna_strict_l) found three top nets at 200.6 to 201.3 against
  200; the sign-off tool's antenna and drc checks pass them. It was not
  run on the current layout.
- Two top mutants survive and are judged equivalent by reasoning, which
  was not proved: `state == IDLE` in the road builder's `start` reduced
  to the two low state bits (it also asserts `start` in FORM, which clocks
  the event-information and configuration copies once more; the next
  event's `start` overwrites both before any read), and the feeder's
  `head_receiving` left without its reset (its gate's enable holds the
  clock on while reset is low, and the reset synchronizer keeps reset low
  over at least two clock edges, in which the register loads its reset
  value of 1 from `receiving_next`).
- `flow/vtx_top/eco.tcl` still holds its own copies of the snapshot,
  parasitics and routing steps that `flow/vtx_top/eco_lib.tcl` now
  serves to the sizing rounds, and `closure.tcl`, `touchup.tcl` and
  `wires.tcl` repeat the tile-view swap and the legalization and routing
  tail.
- RTL freeze and the final outline are not declared: the top's setup,
  port skew and electrical limits are still open on the current layout.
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

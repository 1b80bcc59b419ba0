.. ============================================================================
.. top_resize.rst   Sizing round on the routed top
.. ============================================================================

################################################################
Runs top_idle_breakdown, resize_a, top_resize_b and top_resize_c
################################################################

The layout of top_route_h with the ECO stage top_eco_e (RTL of commit
9dc9179) was kept from the previous build folder; these runs start from
its ECO stage's routed and filled database, saved as ``5_eco.odb``.

1 Why a round after the ECO stage
=================================

The ECO stage repairs setup on its own extraction for the nets it leaves
alone and on placement estimates for the nets it changes. It read
-0.302 ns after its repair; once the changed nets were routed, sign-off
read -1.947 ns (top_signoff_g). The worst path there ran from the
ingest's ``p6_arm_projection`` through repair buffers of the sizes
sg13g2_buf_1 and buf_2 that drive 290 to 520 fF of routed wire
(``fanout61172``: 518 fF, 2.2 ns; signoff's ``setup.rpt`` at func slow).

The new stage ``resize`` (``flow/vtx_top/resize.tcl`` with the procedures
of ``flow/vtx_top/eco_lib.tcl``, ``make resize-vtx_top``) extracts the
ECO stage's database in a session of its own, with capacitance at 1.12
times the extraction as in the ECO stage, and read as routed::

    resize: func as routed
    worst slack max -1.947
    worst slack min -0.002
    tns max -113.66

which is sign-off's -1.947 ns (TNS -114.2 ns) to the picosecond, so the
round can judge its changes on its own timing. It mends by sizing, which
keeps each net and its wire, and routes only what changed.

2 Where the idle power goes (top_idle_breakdown)
================================================

The power script's idle run of top_eco_e (11.37 mW, 15.6% of full load)
was read again in OpenSTA with the same netlist, SPEF and window, and
each cell's power summed by its name's prefix and master (script in a
scratch folder, not kept; the figures are the typical corner's)::

    delaybuf_:sg13g2_buf_8              5.2372 mW    344
    clkbuf_leaf_:sg13g2_buf_4           1.5345 mW   1093
    clkbuf_:sg13g2_buf_8                1.4218 mW   3869
    clock_delay_:sg13g2_buf_2           1.1872 mW   1285
    CG:sg13g2_slgcp_1                   0.7216 mW    345
    clock_delay_:sg13g2_dlygate4sd1_1   0.2837 mW    171

The tree builder's latency buffers (``delaybuf_*_clk``, buf_8) on the
free-running trunk take almost half of the idle power: 15 uW a cell
against 0.9 uW for a buf_2 of the project's own balancing cells. 209 of
the 344 sit in runs on short single-load nets.

3 Attempts that stopped (resize_a)
==================================

In order, each run from ``5_eco.odb``:

- OpenROAD's ``repair_timing`` stopped at once on EST-0104 (inconsistent
  parasitics state) after cells had been changed by ``replace_cell``
  outside it. Setting the parasitics up again (placement estimates, then
  the SPEF of each corner) before each repair cured it.
- The delay runs as buf_2 end 0.004 to 0.113 ns late at slow. Tuning them
  back with buf_4 cells made them later still (a run of five: 0.564 ns as
  buf_2, 0.673 ns with five buf_4), up to 0.277 ns late: stopped by hand.
- Taking the first cells of a late run out and tuning with buf_1 did not
  converge either (a run of thirteen: 1.444 ns before, 1.557 as buf_2,
  1.385 with one cell out); the stage's own guard stopped it at a run
  0.059 ns early (FLW-0987). The kept rule gives a late run buf_8 cells
  back from its end until it is within 30 ps.
- ``repair_timing -setup -sequence sizeup,swap`` stopped on signal 11 in
  its first move (``SwapPinsMove`` into ``grt::GlobalRouter::addDirtyNet``),
  and with ``-sequence sizeup`` alone in ``SizeUpMove`` (``dbInst::swapMaster``
  into ``GRouteDbCbk::instItermsDirty``). Short sessions on the same
  database stopped the same way with the fill cells left in and with
  every net's guides cleared; after ``repair_design``, as in the ECO
  stage, the repair ran (three passes: -1.325 ns).
- With ``repair_design`` first, the sizing repair reached -0.944 ns (TNS
  -25.9 ns). The worst path then ran from the road builder's ``conv_y``
  through 33 single-load rebuffer cells (3.6 ns of buffers) into an
  xor2_1 that drives 150 fF (``pair_d_centre[0][38]``); the run was
  stopped in its global route to take such chains out first.

4 First sizing round (top_resize_b, sign-off run top_signoff_h)
===============================================================

``make resize-vtx_top`` at 12 threads, 64 min, from ``5_eco.odb`` (flow of
commit 218dc42). The stage's log, in order::

    resize: 209 delay cells made buf_2, 93 back to buf_8, worst change at a run's end 0.030 ns
    resize: 35 clock drivers of sinks over 0.20 ns, 35 sized up
    buffer_chains: 20 chains of 4 or more repair buffers, 372 buffers, longest 41
    resize: electrical round 0, 67 nets, 61 drivers sized up
    resize: func after driver sizing
    worst slack max -0.991
    tns max -52.82
    [INFO RSZ-0038] Inserted 18 buffers in 112 nets.        (repair_design)
    [INFO RSZ-0051] Resized 121 instances: 121 up, 0 up match, 0 down, 0 VT
    resize: func after setup sizing
    worst slack max -0.493
    tns max -8.73
    [INFO RSZ-0032] Inserted 155 hold buffers.
    resize: 11 delay cells at drivers of tile inputs under func
    resize: func after hold repair
    worst slack max -0.557
    worst slack min 0.004
    tns max -11.23
    resize: wires of 5836 nets removed

Detailed routing of the changed nets ended with 0 violations; three
rounds of diodes (57, 5 and 1) left 0 antenna violations (``ANT-0002
Found 0 net violations``). The final stage then ran as before (5 min).

Sign-off of that layout, every check but drc and mutants in one run
(``signoff run signoff/vtx_top.toml -j 9 --only ...``, top_signoff_h),
against top_signoff_g on the ECO stage's layout::

    OPEN  slack    setup/func/slow_1p08V_125C: -1.3305 ns, u_ingest.clear[1]$_DFF_PN0_/Q to
                   u_ingest.g_counters[1].g_lp[4].count[3]$_SDFF_PP0_/D; 132 of 38865 endpoints
                   miss, by 43.26 ns in all                       (-1.947, 317, 114.2)
                   hold/func/fast_1p32V_m40C: -0.024592 ns, 17 endpoints, 0.1639 ns in all
                                                                  (-0.045, 56)
    OPEN  electrical  slew/func/slow: 2 pins over (71); capacitance/func/slow: 18 pins
                   over (61), worst place47871/X 385 fF
    OPEN  clocks   port_skew/func/slow: 0.67728 ns (0.693); slew/func/typ: 439.58 ps,
                   88 of 18318 pins over (585.24 ps, 97)
    SIGNOFF PARTIAL vtx_top (not signed off): 23 passed; open: size, rtl, slack, clocks,
                   electrical, record; not applicable: frozen, rebuilt, faults; not run:
                   mutants, drc

LVS (13 of 13), goals, bench, coverage, equiv, gatesim, antenna, routing,
power, IR drop and the rest passed. The worst setup path now runs
through five sg13g2_buf_1 repair buffers, four of them driving 250 to
280 fF of routed wire (1.4 to 1.6 ns each), one of them
``fanout62886`` that this round's repair_design added on placement
estimates; the round had read -0.557 ns after its hold repair. Nets that
the round changed were timed on placement estimates, which miss their
routed detours, as in the ECO stage; a second round on this layout's
own extraction is the next step (section 5).

drc on that layout in a run of its own (``signoff run
signoff/vtx_top.toml -j 5 --only drc``, top_drc_h)::

    PASS  drc          3 of 3 items passed, 7543 s

Project scripts on that layout: the scan shift simulation passes (8
chains of 4,044 to 4,045 bits, 0 wrong, ``make scan-sim-vtx_top``).
Flat timing (``make -j 4 flat-timing``, top_flat_h)::

    flat: result func  slow_1p08V_125C setup  -1.449 ns (TNS   -80.767)  hold  -0.036 ns (TNS    -0.117)  tile edges setup  +0.654 hold  +0.232  VIOLATED  133 s
    flat: result func  fast_1p32V_m40C setup  +2.082 ns (TNS     0.000)  hold  -0.162 ns (TNS   -39.194)  tile edges setup  +2.499 hold  -0.162  VIOLATED  146 s

(-2.087 ns and -0.198 ns on the ECO stage's layout, top_flat_g). The
fast hold misses are at the tiles' inputs, which the top's own sign-off
sees as met: on the worst, the feeder's ``g_tile[2].pos_q[68]`` into
tile 2's ``electron[68]``, flat timing asks 0.732 ns of the data after
the tile's clock pin (its clock reaches the capturing flop 0.966 ns
after the pin), where the tile's fast Liberty view gives a hold
constraint of 0.569 ns (fall) plus the 0.05 ns of uncertainty. The view
was written in a session with the fast corner alone, from the flow's
extraction, without the top's clock slew at the pin (0.200 ns there) and
without the 5% derate. The tile alone in OpenSTA at fast (its final
database, an input delay of 0 on ``pair_in_electron[68]``, the hold
slack read as the constraint at the pin; top_view_probe, script in a
scratch folder) gives::

    VIEW flow SPEF, ideal clock slew              hold constraint at the pin 0.569 ns
    VIEW flow SPEF, clock slew 0.2                hold constraint at the pin 0.630 ns
    VIEW flow SPEF, slew 0.2, derate              hold constraint at the pin 0.684 ns
    VIEW sign-off fast SPEF, slew 0.2, derate     hold constraint at the pin 0.697 ns
    VIEW sign-off fast SPEF alone                 hold constraint at the pin 0.583 ns

so the view's 0.569 ns equals the first line, and the clock slew at the
pin (+0.061 ns) and the 5% derate on the tile's own clock tree (+0.054
ns) make up flat timing's 0.682 ns (0.732 less the uncertainty); the
SPEF's source adds 0.013 ns. The tile-input hold step of the ECO and
sizing rounds works on the view with a margin of 0.1 ns, which these
misses exceed. Next: write the tile's views with the top's derates and
with the clock slew that the top delivers at the tile's clock pin, and
lower that slew (the tile feed's last wire, 0.104 ns at fast).

The power script on that final netlist (``make power-vtx_top``,
top_power_h)::

    power: workload       6400   1.000      72.1072      43.6774      28.4006       29.234
    power: quarter        5120   0.250      25.9275      15.5135      10.3847       29.258
    power: idle           2000   0.000      10.4416       5.9978       4.4153       28.612
    power: idle / full          14.5%  <=  15.0%  pass
    power: quarter / full       36.0%  <=  40.0%  pass
    power: gated flip-flops    100.0%  >=  90.0%  pass
    POWER PASS

Idle power fell by 0.93 mW (11.37 to 10.44 mW), nearly all of it clock
(11.21 to 10.29 mW), from the 116 latency buffers made buf_2.

5 Second sizing round (top_resize_c)
====================================

``make resize2-vtx_top``: the same script on the first round's routed
result (``5_resize1.odb``), in the flow variant ``resize2``, at 10
threads beside the first round's sign-off and scripts, 65 min. Its log::

    resize: func as routed
    worst slack max -1.331
    tns max -43.26                   (sign-off: -1.3305 ns, 43.26 ns)
    resize: 93 delay cells made buf_2, 61 back to buf_8, worst change at a run's end 0.030 ns
    resize: 28 clock drivers of sinks over 0.20 ns, 2 sized up
    buffer_chains: 0 chains of 4 or more repair buffers, 0 buffers, longest 0
    resize: electrical round 0, 19 nets, 12 drivers sized up
    [INFO RSZ-0038] Inserted 5 buffers in 107 nets.         (repair_design)
    [INFO RSZ-0051] Resized 45 instances: 45 up, 0 up match, 0 down, 0 VT
    resize: func after setup sizing
    worst slack max -0.433
    tns max -9.21
    [INFO RSZ-0032] Inserted 52 hold buffers.
    resize: 31 delay cells at drivers of tile inputs under func
    resize: func after hold repair
    worst slack max -0.684
    worst slack min 0.004
    tns max -15.27
    resize: wires of 5320 nets removed

The extraction again read sign-off's figures exactly. Sizing stopped at
-0.433 ns on the ingest's event counters (``g_counters[0].g_lp[5].count[6]``),
whose clear and region nets fan out through buf_1 repair trees; the hold
repair then cost 0.25 ns of setup. Detailed routing ended with 0
violations; three rounds of diodes (56, 5, 1) left one net over the
antenna ratio.

Sign-off of that layout (top_signoff_i, the same command as
top_signoff_h) was cut off after 22 checks, when the script that ran it
was stopped to keep the first round's layout as the judged one; ir,
routing, rtl, lvs, levels, goals and record did not report. What it
reported::

    FAIL  antenna  nets: 1 nets break an antenna rule: cfg_conv_y[12] on Metal3 at
                   u_road_builder.conv_y[12]$_DFF_P_/D (ratio 253.90, at most 200.00)
    OPEN  slack    setup/func/slow_1p08V_125C: -0.69465 ns, u_ingest.clear[1]$_DFF_PN0_/Q to
                   u_ingest.g_counters[1].g_lp[4].count[2]$_SDFF_PP0_/D; 73 of 38865
                   endpoints miss, by 19.36 ns in all
                   hold/func/fast_1p32V_m40C: -0.083003 ns, u_feeder.g_tile[1].pos_q[96]$_DFF_P_/Q
                   to u_tile_1/pair_in_electron[96]; 332 of 38865 endpoints miss, by 10.94 ns
                   hold/func/slow_1p08V_125C: -0.03833 ns, u_ingest.align_din_q[11]$_DFF_P_/Q to
                   u_ingest.u_align_0.u_macro/A_DIN[11]; 2 endpoints
    OPEN  electrical  slew/func/slow: 1 pin over; capacitance/func/slow: 23 pins over
    OPEN  clocks   port_skew/func/slow: 0.68546 ns; slew/func/typ: 430.34 ps, 91 pins over

lock, design, bench, placement, structure, crossings, equiv, coverage,
grid, parasitics, corners, gatesim, macros, power, exceptions,
constrained and sdc passed. The second round halves the setup miss, but
its hold repair and tile-input delay cells, timed on the tile's views,
leave 332 tile inputs short at fast (the views' gap of section 4), and
its last round of diodes leaves a net over the antenna ratio. It stays
out of the default flow (``TOP_RESIZE_ROUNDS=2`` runs it); the first
round's layout is the judged one, and the build's final stage was run
again on it.

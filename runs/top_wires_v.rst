.. ============================================================================
.. top_wires_v.rst   Wire round on honest estimates, limits stage, new layout
.. ============================================================================

###############################################################################
Runs top_est_probe_v, top_wires_v, top_limits_v and the sign-off after them
###############################################################################

The layout of top_wires_t (sign-off run top_signoff_u) missed setup on 101
endpoints and the load limit on 13 drivers, most of them on nets that its
wire round had made. The RTL (commit ``bcc4a94``), the tile (tile_rebuild_q)
and every stage up to the touch-up are unchanged here; the wire round
changed, a limits stage follows it, and the layout is finished from that.

1 Why the wire rounds' estimates failed
=======================================

Each wire round so far saw its own result far better than its route gave
(+0.117 against -0.616 ns on top_wires_t; -0.349 against -0.588 ns on
top_wires_a), and a second round did not converge (top_wires_b). Probes on
sign-off's database of top_signoff_u (session scripts kept outside the
repository, 4 threads; run top_est_probe_v):

- The database with the round's input extraction read back, so that the
  nets that the round made are missing from it, reproduces the round's
  view exactly: +0.117 ns, TNS 0. With sign-off's extraction it reads
  -0.616 ns, TNS -16.36 ns.
- On the worst path the round's new nets carried pin capacitance only:
  ``wire_drive_92_load`` 0.034 pF in the round's view against 0.344 pF
  routed, ``wire_drive_172_load`` 0.038 against 0.350 pF.
- ``report_net`` after ``estimate_parasitics -placement`` gives
  ``wire_drive_92_load`` 0.1696 pF of wire; after a ``read_spef`` that
  does not name the net, 0.0000; after another estimate, 0.1696 again,
  and a net that the SPEF names then loses its extracted value. A second
  ``read_spef`` likewise drops the first one's nets.

So ``closure_parasitics`` (estimate, then read the extraction) left every
net that an ECO round made with no wire at all: the closure round, the
touch-up and the wire rounds all timed their new nets so, and the load
limit could not be seen on them either. Read with the estimates of those
nets put in place of the missing ones (the merge below), the same
database reads -0.478 ns, TNS -2.39 ns. Against sign-off's extraction,
the estimates of the 680 changed nets came out:

=====================  =====  ===================  ===================  =====
estimated wire, pF      nets   estimated, pF sum    routed, pF sum       ratio
=====================  =====  ===================  ===================  =====
under 0.005             260    0.522                0.534                1.02
0.005 to 0.02           96     1.075                1.078                1.00
0.02 to 0.06            216    7.958                8.586                1.08
0.06 to 0.15            86     7.938                11.294               1.42
over 0.15               22     4.422                5.776                1.31
=====================  =====  ===================  ===================  =====

2 The wire round on its estimates (top_wires_v)
===============================================

Changes to the round (commits ``6ab59d5`` and ``c9c1cd0``):

- ``wires_parasitics`` estimates the round's database, writes the
  estimate (``estimate_parasitics -spef_file``), and
  ``flow/vtx_top/spef_merge.py`` writes one SPEF a corner: the extraction
  for every net whose pins are still those that it names, the estimate
  for every other net, in the extraction's units, with estimates over
  0.06 pF at 1.35 times (the table above). The round calls it in place of
  ``closure_parasitics``; the closure round and the touch-up keep the old
  procedure, as their results were built. On the database of
  top_signoff_u with the round's input extraction, 653 new nets and 27
  with other pins came from the estimate, and the merge took 2 to 5 s a
  corner.
- ``wires_sram_ports`` gathers every output and input pin of a port; it
  kept only the last ones (``dict lappend`` on a nested key).
- ``wires_sram_clocks`` reads its paths' endpoints before any arrival.
  With all output pins read, the first attempt of the run stopped in the
  timer (``sta::Properties::getProperty``, signal 6) after the first
  port-register step, when arrivals were asked between reads of paths
  found before an edit.
- A last pass of ``wires_electrical`` runs on the round's own nets before
  its route.

The run (``make wires-vtx_top``, 8 threads, 66 minutes, second attempt)::

    resize: func as routed                          -0.925 / -0.031 ns  TNS -2.12
    wires: 12 drivers sized up; 8 nets over a limit, 8 buffers
    resize: 6 chains of 6 or more repair buffers taken out, 104 buffers
    wires: 206 endpoints within 0.3 ns, 725 slow stages, 222 buffers
    wires: 193 endpoints within 0.3 ns, 453 slow stages, 89 buffers
    wires: 121 cells sized on failing paths
    wires: u_road_builder.u_pair_d_gate.u_gate, 283 registers, slack -0.193 ns,
           room 1.929 ns setup, 0.073 ns hold, left
    resize: func after setup repair                 -0.466 / -0.031 ns  TNS -1.54
    wires: port register ...g_counters[0].g_lp[1].count[2] at -0.603 ns, sg13g2_buf_2 (twice)
    wires: u_hit_buffer_1x/B_CLK, its 17 registers +0.162 ns from it, left: room 0.482 ns
           setup, 0.141 ns hold
    wires: u_hit_buffer_2y/B_CLK, its 17 registers -0.238 ns from it, 17 delayed (then
           -0.116 ns, 13 more)
    wires: u_hit_buffer_3x/B_CLK, its 17 registers -0.106 ns from it, 12 delayed
    wires: 40 data pins under 0.12 ns of hold, 40 delay cells       (behind tile outputs)
    wires: 6 data pins under 0.02 ns of hold, 6 delay cells
    wires: 0 nets over a limit, 0 buffers                            (the last pass)
    resize: func after hold repair                  -0.466 / +0.023 ns  TNS -1.54
    resize: wires of 5309 nets removed              (25 and 1 antenna diodes)
    resize: func as routed after the round          -0.567 / +0.005 ns  TNS -7.66

The gap between the round's view and its route fell from 0.73 to 0.10 ns.
As routed, 12 drivers were over the 300 fF load limit (worst
``place47298`` at 0.37 pF) and 2 pins over the slew limit by 0.01 ns,
all on nets that the round had not edited: the legalization of its cells
moves neighbours, and the 5,309 nets that it routes again include
theirs.

3 The limits stage (top_limits_v)
=================================

``flow/vtx_top/limits.tcl`` (commit ``4c2ac67``), a stage of its own after
the wire round (``make limits-vtx_top``, 8 threads), reads the routed
result with its own extraction, sizes up drivers over the load or slew
limit (``eco_size_up_drivers``), buffers or splits what sizing leaves
(``wires_electrical``, twice), mends any hold pin under 0.02 ns in func
and shift, and routes what changed. Its first attempt stopped in the
antenna repair after the route (ODB-0373: a diode on a tile net that the
stage still held dont_touch); the stage now frees those nets before it
routes, as the wire round does. The second attempt (35 minutes)::

    resize: func as routed                          -0.567 / +0.005 ns  TNS -7.66
    limits: 11 drivers sized up
    wires: _078080_ (sg13g2_o21ai_1) buffered by wire_limit_8
    wires: u_hit_buffer_1y.b_dout[4] (SRAM output) buffered by wire_limit_9
    wires: 1 data pins under 0.02 ns of hold, 1 delay cells
    resize: wires of 5131 nets removed              (11 and 1 antenna diodes)
    resize: func as routed after the stage          -0.558 / +0.024 ns  TNS -7.43

As routed, 9 drivers were again over the load limit, by at most 20 fF,
on nets that the stage had not edited. ``TOP_LAST_STAGE`` is now
``limits``, and ``make final-vtx_top`` finished its result
(top_final_v).

4 Sign-off and the scripts on the finished layout
=================================================

``make final-vtx_top`` finished the limits stage's result (top_final_v,
about 6 minutes), and one sign-off run of every check, drc and mutants
included, followed (top_signoff_v, ``-j 8``, 1 h 51 min)::

    OPEN  size         1 of 2 items passed
          fail cells: 79374 cells (at most 42000), buffers and ties aside; 28000 planned
    OPEN  electrical   17 of 19 items passed
          fail capacitance/func/slow_1p08V_125C: 9 pins over; worst place47324/X 320 fF (at most 300)
          fail capacitance/shift/slow_1p08V_125C: the same 9 pins
    OPEN  slack        41 of 42 items passed
          fail setup/func/slow_1p08V_125C: -0.55771 ns (at least 0), u_road_builder.state[2]$_DFFE_PN0P_/Q
               to u_road_builder.u_read_gate.u_gate/GATE; 35 of 39058 endpoints miss, by 7.431 ns in all
    PASS  clocks       10 of 10 items passed   (port skew 0.41732 ns at slow, clock-pin slew 106.89 ps)
    PASS  mutants      2 of 2 items passed     (29 of 30, control 19 of 20)
    PASS  lvs          13 of 13 items passed
    PASS  drc          3 of 3 items passed, 6635 s
    OPEN  record       runs/signoff.csv has no row for vtx_top (its pending row)
    SIGNOFF OPEN vtx_top (not signed off): 27 passed; open: size, slack, electrical,
         record; not applicable: frozen, rebuilt, faults

Hold is met at every corner, worst +0.0242 ns at fast (the ingest's
``p3_lane[0][45]`` into the scan data input of the feeder's
``desc_energy_e[3]``). The port register skew is 0.417 ns at slow, 0.328
at typ and 0.303 at fast; IR drop 0.751% on VDD and 0.696% on VSS. The
failing endpoints: 28 of the ingest's group-0 event counters from
``p5_lp`` (worst -0.513 ns), 4 of the road builder's ``pair_d_centre``,
the enables of two road clock gates and of the read clock gate; all but
the read gate and the counters lie within 0.052 ns. The stage's own
timing as routed (-0.558 ns, TNS -7.43 ns, 9 load pins) equals sign-off's.

The scan shift simulation passes, eight chains of 4,056 bits, 0 wrong
(top_scan_v). Flat timing (top_flat_v), on the tile's netlist and SPEF
from a ``--only parasitics`` run of the tile's sign-off (tile_parasitics_v),
since the tile's sign-off folder held no SPEF: func slow setup -0.683 ns
(TNS -20.73 ns), hold +0.013 ns; func fast hold -0.017 ns (TNS -0.050 ns)
at the feeder's ``desc_energy_e[3]`` from the ingest's ``p3_lane[0][45]``
and at three more top registers, which the top's own timing reads at
+0.024 ns and more; the tiles' edges meet setup (+0.849 ns) and hold
(+0.092 ns at slow, +0.028 ns at fast). The clock report (top_clock_v):
the top's registers span 4.657 to 5.947 ns at slow; the tiles' mean
register arrivals lie -51 to +113 ps from the top's at slow and +36 to
+101 ps at fast; u_hit_buffer_1x's B_CLK lies 162 ps before its capture
registers and u_align_0's earliest capture register 190 ps before its
A_CLK (mean -94 ps), the other ten SRAM pins within 97 ps. The power
script (top_power_v, 1,467 s): 89.19 / 31.29 / 12.55 mW, idle 14.1%,
quarter 35.1%, 99.9% of flip-flops gated, POWER PASS. ``make views``
wrote the hand-off views (top_views_v); the top's clock insertion in
them is 5.43 to 5.49 ns at slow and 2.72 to 2.77 ns at fast.

5 Against the layouts before
============================

=========================================  ======================  ======================  ======================
figure                                     top_signoff_r           top_signoff_u           top_signoff_v
=========================================  ======================  ======================  ======================
setup, func slow                           -0.663 ns, 32 ends      -0.616 ns, 101 ends     -0.558 ns, 35 ends
setup TNS                                  -6.32 ns                -16.36 ns               -7.43 ns
hold, worst corner                         +0.0033 ns              +0.0063 ns              +0.0242 ns      
port register skew, slow                   0.590 ns                0.399 ns                0.417 ns        
slew / load pins over, slow                4 / 8                   0 / 13                  0 / 9
load pins over, typ                        n/a                     1                       0
flat setup slow / hold fast                -0.816 / -0.043 ns      -0.741 / -0.031 ns      -0.683 / -0.017 ns
tile edges in flat timing                  met                     met (+0.027 ns)         met (+0.028 ns)
SRAM clock pins over 150 ps, slow          1 (286 ps)              2 (-231, -169 ps)       2 (+162, -190 ps)
tiles against the top, slow                +31 to +150 ps          -7 to +172 ps           -51 to +113 ps
drc                                        pass (top_drc_r)        pass (7,875 s)          pass (6,635 s) 
power, idle / quarter                      15.5% / 36.7%           14.1% / 35.1%           14.1% / 35.1%
=========================================  ======================  ======================  ======================

Against the layout before the tile gates (top_signoff_r) this one is
better in worst setup slack, hold, port skew, slew pins, flat timing,
the tiles' clock balance and power. It is worse in setup TNS (-7.43
against -6.32 ns, on 35 against 32 endpoints), in load pins over the
limit (9 against 8) and in SRAM clock pins over 150 ps (2 against 1,
though the worst lies nearer: 190 against 286 ps). Against the layout
of top_signoff_u it is better or level in every figure of the table but
the port register skew (0.417 against 0.399 ns, within its 0.5 ns).

6 What stays open
=================

Two path groups hold the setup miss; every other failing endpoint lies
within 0.052 ns:

- The road builder's read clock gate (-0.558 ns): its enable comes from
  ``state[2]`` through a buffer tree across the die, 5 ns of data, and its
  clock pin comes 2.7 ns before the launching register's, since the gate
  sits above a deep gated tree. On sign-off's database at slow (probe
  run top_gate_probe_v) the gate's clock pin is at 3.33 ns, its output
  at 3.62 ns, two buffers take the gated clock to 4.34 ns, and four
  branches reach its 240 registers at 5.26 to 5.99 ns: the balance delay
  lies in the branches, not in a run that could move above the gate. A
  gate nearer its registers (one per branch) is the next step; the wire
  round only delays gates, and this one's registers left no room.
- The ingest's event counters of group 0 (-0.513 ns, 28 endpoints): the
  region flags ``p5_lp`` reach the counters through 5.7 ns of logic with
  two wires of 240 to 280 fF across the ingest, and the counters' clock
  gate already carries the earlier rounds' useful skew.

The road builder's ``pair_d`` gate (283 registers, -0.193 ns on the round's
estimates) was left for want of hold room (0.073 ns): hold repair at its
registers would have to come first. The load pins over the limit are
nets that the ECO routes laid again, since each round routes the nets of
every cell that its legalization moves; the closure round and the
touch-up still time their own new nets without wire. The tree's latency
(``runs/top_rebuild_w.rst``) is unchanged in this layout. Flat timing
still reads top-internal hold paths about 0.04 ns worse than the top's
own timing; on the previous layout the clock arrivals differed by about
1% along the same cells (early smaller, late larger), and the cause was
not found.

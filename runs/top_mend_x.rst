.. ============================================================================
.. top_mend_x.rst   Mend and settle stages after the limits stage, new layout
.. ============================================================================

###############################################################################
Runs top_mend_w, top_mend_x, top_settle_x and the sign-off after them
###############################################################################

The layout finished after the limits stage (sign-off run top_signoff_v)
missed setup by 0.558 ns on 35 endpoints (TNS -7.43 ns), the load limit on
9 drivers and the SRAM clock balance on 2 pins, against -0.663 ns on 32
endpoints, 8 load and 4 slew pins and 1 SRAM pin on the layout before it
(top_signoff_r). The RTL (commit ``bcc4a94``), the tile (tile_rebuild_q)
and every stage up to the limits stage are unchanged here; two ECO stages
follow the limits stage, and the layout is finished from the second.

1 What the limits stage's layout missed
=======================================

Probes of the finished database of top_limits_v with its flow extraction
at sign-off's scale (session scripts kept outside the repository, 4
threads) read sign-off's figures: -0.558 ns, hold +0.024 ns.

- The worst path ran from the road builder's ``state[2]`` into the enable
  of its read clock gate. Of its 4.49 ns of data, 2.38 ns lay in twelve
  buffers in a row (``place44677`` to ``wire_drive_159``) that climb from
  y = 714 to 1,308 um and back, while the load (``_215368_/A``, the enable
  logic) lies 534 um from the tree's root (``_215361_``).
- The ingest's group-0 event counters (28 endpoints, -0.513 ns) are fed
  through an ``sg13g2_inv_1`` taking 0.545 ns on a 0.23 ns input slew and
  two wires of about 370 um each, down to a ``nor3_2`` at y = 765 um and
  up again to the counters at y = 1,165 um; that cell's other two inputs
  come from beside it, so it cannot move. The counters' clock comes 1.1 ns
  before the launching register's; their gate's room was 0.171 ns of
  setup and 0.122 ns of hold.
- Eight of the nine drivers over the 300 fF load limit drive tile inputs
  over about 1,000 um; all eight are cells of the smallest drive
  (``sg13g2_buf_1``, ``sdfrbpq_1``), whose library limit is 300 fF while
  the next size up has 600 fF. Nets on tile, macro and port pins are laid
  again at every ECO route (see ``flow/vtx_top/eco.tcl``), and some come
  out longer.

2 The mend stage (top_mend_w, top_mend_x)
=========================================

``flow/vtx_top/mend.tcl`` with ``flow/vtx_top/mend_lib.tcl`` (commit
``3fa9b7c``), 8 threads:

- ``mend_bypass_trees``: one run of buffers qualified (4 or more buffers,
  over 1 ns, on a path within 0.05 ns of failing): the read gate's, which
  got two ``sg13g2_buf_8`` in a direct chain from ``_215361_``.
- One hold delay cell came off a failing setup path (``hold59947``, 0.706
  ns of hold room); path sizing changed 17 cells, among them ``_142030_``
  from ``inv_1`` to ``inv_8`` (-0.513 to -0.202 ns); the counters' group-0
  gate got two ``sg13g2_buf_1`` before its clock pin; 13 buffers went on
  long wires of paths within 0.1 ns of failing.
- On its own view: setup from -0.558 to -0.035 ns (TNS -0.11 ns).
- SRAM clocks, judged at the worst register: ``u_hit_buffer_1x``'s B_CLK
  got a ``buf_1`` (its registers +0.170 ns after it), 4 capture registers
  of ``u_hit_buffer_1y``'s B_CLK and 6 of ``u_align_0``'s A_CLK got delay
  cells; a second pass found nothing more.

The first attempt (top_mend_w) lowered the load limit of the whole design
to 85% of 300 fF for the limits step: that takes in every larger driver
too, whose own limit is 600 fF to 4.8 pF; it sized 1,581 drivers, buffered
1,167 nets and took setup on its view from -0.035 to -0.918 ns (TNS -30.41
ns). It was stopped before its route. top_mend_x (same commit, the limits
step as committed) sized up the drivers over the limits (8), buffered one
SRAM output, and sized up 137 drivers of the smallest drive over 255 fF.
Hold with 0.045 ns under func took 15 delay cells, and 2 SRAM inputs got
delay cells. Before its route: setup -0.035 ns, hold +0.026 ns.

Legalization locked 130,641 cells; the route laid 5,517 nets again (16
passes from 17,714 violations to 0, then two rounds of diodes). As routed
and extracted: setup **-0.387 ns** (TNS -4.29 ns) on 31 endpoints, hold
**-0.024 ns** at fast, one flip-flop at 350 fF and three SRAM outputs
over their 64 fF, one SRAM input at its slew limit. The worst path is the
group-0 counters' again: the buffers that the stage put on its two long
wires came out slower as routed than on their estimates
(``wire_drive_325`` 0.486 ns, ``wire_drive_319`` and ``wire_drive_175``
0.59 ns together). The hold miss is a scan data input of the group-0
counters, fed from group 1, after the counters' clock was delayed.
Stage time 80 min.

3 The settle stage (top_settle_x)
=================================

``flow/vtx_top/settle.tcl`` (commit ``78b7668``), 8 threads, 59 min, on
the mend stage's routed result, with no setup repair other than one pass
of path sizing, since the buffers that the mend stage had put on long
wires came out slower as routed than on their estimates:

- Path sizing changed 5 cells (``place44275``, ``wire_drive_319`` and
  ``wire_drive_320`` to ``buf_16`` among them): -0.387 to -0.285 ns on
  its view (TNS -4.29 to -2.71 ns).
- SRAM clocks at the worst register: the mend stage's route had moved two
  more pins off their registers; 15 and then 2 capture registers of
  ``u_hit_buffer_3y``'s B_CLK and 12 of ``u_align_1``'s A_CLK got delay
  cells (29 cells).
- Limits: one driver sized up, 4 nets buffered (three SRAM outputs and a
  delay cell's output), 40 drivers of the smallest drive sized up for
  room.
- Hold with 0.045 ns under func: 13 delay cells, and one SRAM input got
  one; hold on its view +0.045 ns.

Legalization locked 130,875 cells; the route laid 5,237 nets again. As
routed and extracted: setup **-0.161 ns** (TNS -0.74 ns), hold +0.043 ns at
fast, two drivers over the load limit (``u_feeder.g_tile[2].pos_q[62]``
at 350 fF and ``place50790`` at 310 fF, both on nets that the route laid
again), no pin over the slew limit.

4 Sign-off and the scripts on the settle stage's layout
=======================================================

``make final-vtx_top`` (top_final_x, about 6 min), then one sign-off run
of every check, drc and mutants included (top_signoff_x, ``-j 8``,
2 h 01 min, drc alone 7,222 s): ``SIGNOFF OPEN vtx_top (not signed off): 27 passed; open: size, slack, electrical, record``. In parallel, on the same
layout: the scan shift simulation (top_scan_x, SCAN PASS, 8 chains of
4,056 bits), ``make views`` (top_views_x), the power script of the whole
block (top_power_x, POWER PASS), and, on the sign-off run's netlists and
SPEF, flat timing (top_flat_x) and the clock report (top_clock_x). The
tile's sign-off folder held no SPEF files again, so both read the tile's
from a ``--only parasitics`` run (tile_parasitics_x).

======================================  ===================  ===================  ===================
Figure                                  top_signoff_r         top_signoff_v         top_signoff_x
======================================  ===================  ===================  ===================
Setup, func, slow                       -0.663 ns, 32         -0.558 ns, 35         -0.161 ns, 17
TNS, func, slow                         -6.32 ns              -7.43 ns              -0.743 ns
Hold, fast                              +0.0033 ns            +0.0242 ns            +0.0430 ns
Port register skew, slow                0.590 ns              0.417 ns              0.341 ns
Pins over slew / load limit, slow       4 / 8                 0 / 9                 0 / 2
Pins over the load limit, typ           (not recorded)        0                     1
Flat setup slow / hold fast             -0.816 / -0.043 ns    -0.683 / -0.017 ns    -0.370 / +0.002 ns
Flat, tile edges                        met                   met                   met
SRAM clock pins over 150 ps, slow       1                     2                     0
Tiles over 150 ps from the top, slow    (not recorded)        0                     1 (u_tile_1, +150)
drc                                     pass                  pass                  pass
Power idle / quarter, of full load      (not recorded)        14.1% / 35.1%         14.0% / 35.1%
======================================  ===================  ===================  ===================

The worst setup paths are the ingest's group-0 and group-1 counters
(7 endpoints, -0.161 ns, from ``p5_lp[0][3]``) and the road builder's
``pair_d_centre`` (9 endpoints, -0.095 ns, from ``conv_y[2]``); one road's
clock gate enable misses by 0.010 ns. The two load pins drive tile inputs.

The run's other figures: LVS 13 of 13, drc 3 of 3 (862 rules), IR drop
0.751% VDD and 0.696% VSS, clock-pin slew 108.73 ps at typ, port register
skew 0.341 / 0.322 / 0.299 ns at slow / typ / fast, mutants 29 of 30 and
19 of 20, bench 14 of 14 (64 cycles an event, decision latency 142
cycles), 79,374 cells without buffers and ties. The power of the whole
block: 89.29 / 31.32 / 12.54 mW at full load, a quarter of the rate and
idle (14.0% and 35.1%), 99.9% of flip-flops gated.

.. ============================================================================
.. top_eco_b.rst   Repair of the routed top on its own extraction
.. ============================================================================

##########################
Runs eco_trial, top_eco_b
##########################

1 Cause
=======

The routed top of top_route_d read -2.302 ns of setup slack at func slow
in its sign-off run (top_signoff_d), with 151 pins over the slew limit,
129 over the load limit and 21 clock buffers over the fanout limit. The
repair before detailed routing had timed the nets on global-route
estimates, which on this layout read -1.421 ns where sign-off reads
-2.302 ns, and the worst paths run through single cells that drive
routed detours around the spine SRAMs: an sg13g2_o21ai_1 whose load
386 um away is joined by 279 fF of wire (4.1 ns of slew), and the reset
tree's sg13g2_buf_1 and buf_2 on 200 fF and more. The clock pins that
broke the 150 ps slew limit hang on buf_8 leaves whose loads lie several
hundred microns apart, and the buffers over the fanout limit are the
first below small clock gates, where the tree step put no level between
the gate and its leaf buffers.

2 Fix
=====

The ECO stage (``make eco-vtx_top``, flow/vtx_top/eco.tcl) now repairs the
routed database on its own extraction:

- The routed wires are extracted with the kit's OpenRCX rules in a
  session of its own, and read with capacitance at 1.12 times the
  extraction, the scale of the sign-off tool's SPEF (its C_UNIT). On the
  layout of top_route_d this reads -2.302 ns, as sign-off does.
- Clock buffers over the fanout limit, and then those whose sinks' slew
  at slow is above 0.17 ns on the routed wires, are split into copies of
  themselves near groups of at most eight loads within 100 um
  (clock_fanout.tcl). A copy adds no level, so the sinks keep their place
  in the balance.
- repair_design, then a buffer at the driver of every net still over the
  slew or load limit on its extracted wires; on clock nets and tile nets a
  buffer driver is sized up instead.
- Setup repair under func, hold repair at both corners under func and
  shift, and delay cells at the load pins that hold repair leaves.
- Only new and changed cells are legalized, every other cell locked; the
  whole top is routed globally again for guides; the nets of changed
  cells, with changed pins, or on ports and macro pins lose their wires
  and are routed again.

3 Trials (eco_trial)
====================

The following table gives the func slow figures of the repair on the
extraction, before any new wire was routed.

=================================== ==================
Step                                Setup WNS / TNS
=================================== ==================
As routed, sign-off scale           -2.302 / -836.6 ns
Clock buffers split (278 copies)    -1.973 / -481.2 ns
repair_design (88 buffers)          -2.001 / -518.9 ns
Driver buffers (92 nets)            -1.936 / -307.6 ns
Setup repair                        -0.851 / -81.9 ns
=================================== ==================

In the first trials the stage stopped three ways before it routed:

- With the incremental global route open during the repair, the repair
  stopped on the split clock nets (GRT-0703), whether the route was
  opened before or after the split.
- Opened only around the legalization, the incremental route left 427
  new nets without guides. The whole top is now routed globally instead;
  the guides of every net that keeps its wires came out unchanged.
- With the extraction run in the stage's own session, the detailed router
  read 1,285,300 violations after its first pass and had not reached half
  of its second after 9 minutes. A reload of the untouched routed
  database read 7,555 after the first pass, and the same reload after an
  extraction had not passed 30% of its first pass after 25 minutes. The
  extraction now runs in a session of its own.

4 Detailed routing (top_eco_b)
==============================

The stage was run with ``make eco-vtx_top TOP_ECO=1`` (the flow of the
working tree at commit 37fec53 with the extraction moved into a session
of its own, flow/vtx_top/extract.tcl). Its repair gave the figures of
section 3: 278 clock buffer copies, 88 buffers and 35 resized cells from
repair_design, 24 buffers sized up on clock and tile nets, 92 driver
buffers, 177 setup buffers, 199 cells resized up and 49 pin swaps, 83
hold buffers (1,711 func endpoints within the 0.05 ns margin, 62 under
shift) and 7 delay cells at load pins. Legalization moved 2,439 new and
changed cells, at most 149.7 um, with the other 124,639 locked; 7,570
nets lost their wires. The stage reached detailed routing 34 minutes
after it started, most of that in the setup repair.

The detailed router's violations after each pass:

============ =========== ============ ===========
Pass         Violations  Pass         Violations
============ =========== ============ ===========
0            45,513      8            2,411
1            13,730      9            2,384
2            13,004      10           2,360
3            2,979       11           2,336
4            2,715       12           2,288
5            2,600       13           2,277
6            2,531       14           2,231
7            2,461       15           2,228
============ =========== ============ ===========

After the third pass the count falls by about 1% a pass, each pass taking
about four minutes, where the first routing of top_route_d fell from 356
after five passes to one after 41. The stage was stopped during its
16th pass, 1 h 18 min into detailed routing, so the routed database, the
sign-off run and the flat timing of the repaired layout are not available
from this run.

The stage now writes its database before routing (5_eco_unrouted.odb)
and the router's report every five passes. A repeat of the stage outside
the flow (same database, same figures, 45,513 and then 13,730
violations) wrote the router's report after its second pass:

=========================================== ============
Violations after the second pass            Count
=========================================== ============
With a clock net, not the grid              5,865
With a clock net and VDD or VSS             3,303
With neither                                3,968
With the grid only                          335
At SRAM or tile pins, with or without clock 259
Metal spacing / shorts / cut spacing        8,314 / 5,307 / 109
=========================================== ============

Two thirds of the violations touch clock nets (the tree's clknet and
delaynet nets and the split buffers' nets): the 278 buffer copies and
the buffers that they were split from sit in dense register rows, and
their nets, 42 of them with the tree's non-default spacing rules, are
routed again through finished routing. The next step is to split the
clock buffers in the tree stage, before any routing, and to leave the
clock tree alone in the ECO stage.

5 Repeat without the clock splits (eco_noclock_trial)
=====================================================

The stage was repeated outside the flow with the clock tree left as it
is: no split, and no sizing of buffers on clock nets. The repair reached
-1.039 ns (TNS -98.6 ns) on the extraction before the new wires, against
-0.851 ns with the splits; 7,083 nets lost their wires. The detailed
router then came down much faster:

============ ==================== ====================
Pass         With clock splits    Without
============ ==================== ====================
0            45,513               32,239
1            13,730               11,016
2            13,004               10,557
3            2,979                298
4            2,715                186
5            2,600                166
6            2,531                162
============ ==================== ====================

So the clock buffer splits belong in the tree stage, before routing, and
the ECO stage should leave the clock tree alone.

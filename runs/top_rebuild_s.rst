.. ============================================================================
.. top_rebuild_s.rst   Table writes through reset, tile clock gates, new layout
.. ============================================================================

##############################################################################################
Runs tile_rebuild_q, top_function_s, top_function_t, top_place_s, top_cts_s to top_cts_u and
the chain after them
##############################################################################################

The build folder was empty at the start, so both levels were built again
from the committed files. Two RTL changes went into one new layout of the
top: queued table writes survive a reset, and each tile's clock is gated
in the top.

1 The tile, rebuilt (tile_rebuild_q)
====================================

``make -f flow/flow.mk final-vtx_tile abstract-vtx_tile`` (4 threads,
38 min beside other runs) and ``signoff run signoff/vtx_tile.toml -j 4``
gave the figures of tile_rebuild_p again::

    figures: ... setup_slack_ns=0.45675 hold_slack_ns=0.045948
    SIGNOFF PASS vtx_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The tile's RTL did not change.

2 Table writes queued at a reset (top_function_s, top_function_t)
=================================================================

A TABLE_WRITE that waited in the ingest's input queue behind a blocked
word (a register access before its drain, a TABLE_READ without read-back
room, an event start without a free region) was lost when the reset
clear emptied the queue, although the Interface Specification lets only
writes taken in the last 8 cycles before the reset go missing. The
ingest now marks, in the cycle between the early reset and the clear,
the TABLE_DATA and TABLE_WRITE words in the control slot and the queue,
copies the staging register, and writes them out in stream order, one of
five positions a cycle, with ``hit_in_ready`` held low (commit
``bcc4a94``). The queue entries and the slot word have no reset, and the
slot's clock gate stays shut from the early reset on.

The bench run reset_wait gives 112 one-cycle resets 9 to 200 cycles after
such a write and reads each entry back. Sign-off's bench takes at most 12
runs, so its three parts share one run.

==========================================  =================================
RTL                                         reset_wait
==========================================  =================================
commit ``bb8ff36`` (before)                 BENCH FAIL: 32 mismatches
commit ``bcc4a94``                          BENCH PASS
``bcc4a94`` with the write-out's TABLE_DATA  BENCH FAIL: 1 mismatch
shifts removed (probe copy)
==========================================  =================================

The other ten top-level runs pass with their figures unchanged
(event_cycles 64, decision latency 142 in workload), and so does the
four-state check. ``signoff run --only lock,design,bench,coverage,mutants``
(top_function_t, 503 s) passes: bench 14 of 14, mutants 29 of 30 and 19
of 20 with the two earlier survivors; the mutant drawn on a tile gate's
enable was caught. Test mode has no cycle between the two resets, so
there a reset still drops queued table words; the Interface
Specification says so.

3 Tile clock gates in the top (top_cts_s, top_cts_t, top_cts_u)
===============================================================

A tile's registers behind its own gates still drew 2.98 mW at idle, its
clock tree and free-clock registers. Each tile's clock pin is now driven
by a vtx_clock_gate in vtx_top that opens while the feeder offers the
tile a pair, for 18 cycles after it and throughout reset (commit
``bcc4a94``). The tree stage moves the gate to the end of the tile's
feed, beside the tile's pin.

The first tree (top_cts_s) left the gate driving the pin itself. A probe
on its 4_cts.odb (placement estimates)::

    tile 0 CLK arrival 1.988 slew 0.114
    tile 0 GCLK arrival 2.773 slew 0.861

The slgcp_1 drove the pin's 69 fF with 0.86 ns of slew. A buf_16 now
stands between gate and pin (commit ``03105ae``, top_cts_t), and the
closure round keeps it instead of adding its own. The tiles' registers
still come 0.35 ns later than the feed alone would bring them, and the
trim of latency buffers stops at the latest tile register, so the whole
tree stays that much later:

===================================  ===========  ===========  ===========
tree stage                           top_cts_r    top_cts_s    top_cts_t
===================================  ===========  ===========  ===========
balance target (98%), ns             4.123        4.739        4.633
delay cells of the balance           827          781          771
setup / hold after repair, ns        -0.04/+0.03  -0.16/+0.04  -0.19/+0.04
===================================  ===========  ===========  ===========

A trial with the gates and their buf_16 beside the root, starting each
tile's feed there (top_cts_u, not committed), put the tile pins at
2.56 ns and the target at 5.280 ns, and was dropped.

4 Placement, routing and the repairs (top_place_s to top_touchup_t)
===================================================================

Placed, func slow before repair: -0.447 ns, TNS -2.303 ns (top_place_s;
-0.315 ns, TNS -9.275 ns in top_place_q), worst from the ingest's
``p6_arm_projection`` into a hit buffer's write data. On the global
routes the sinks ran 4.886 to 7.279 ns (98% 6.277; 5.531 in top_route_r)
and the stage's repair ended at -1.407 ns (TNS -34.0), worst at the hit
buffer's control gate enable. The ECO stage read -3.137 ns as routed
(-2.330 in top_eco_r) and -1.333 ns after its repair.
The closure round took setup to -0.264 ns at sign-off's scale before its
route (-0.857 ns on placement estimates for the rerouted nets after it),
with the tile clock pins at 0.069 to 0.070 ns of slew behind the buf_16,
and the touch-up ended at -0.944 / -0.022 ns.

5 Sign-off of the new layout (top_signoff_t and the scripts)
============================================================

Every check but drc and mutants, ``-j 6``, 21 min::

    fail setup/func/slow_1p08V_125C: -0.92548 ns (at least 0), u_road_builder.rd_req[0]$_DFFE_PN0P_/Q
         to u_hit_buffer.u_gate_control.u_gate/GATE; 6 of 39058 endpoints miss, by 2.122 ns in all
    fail hold/func/fast_1p32V_m40C: -0.031278 ns (at least 0), u_feeder.g_tile[1].pos_q[11]$_DFF_P_/Q
         to u_road_builder.ev_p_pos[125]$_DFF_P_/SCD; 3 of 39058 endpoints miss, by 0.04556 ns in all
    fail port_skew/func/slow_1p08V_125C/clk: 0.61036 ns (at most 0.5)
    SIGNOFF PARTIAL vtx_top (not signed off): 24 passed; open: size, slack, clocks, electrical, record;
         not applicable: frozen, rebuilt, faults; not run: mutants, drc

=========================================  ======================  ======================
figure                                     top_signoff_r           top_signoff_t
=========================================  ======================  ======================
setup, func slow                           -0.663 ns, 32 endpoints  -0.925 ns, 6 endpoints
setup TNS                                  -6.32 ns                -2.122 ns
hold, fast                                 +0.0033 ns              -0.031 ns, 3 endpoints
port register skew, slow                   0.590 ns                0.610 ns
slew / load pins over, slow                4 / 8                   5 / 17
cells without buffers and ties             78,607                  79,374
=========================================  ======================  ======================

The worst setup path now ends at a clock gate's enable, whose gate sits
high in a tree that runs about 0.5 ns later than before (section 3). drc
was not run on this layout; it passed on the previous one (top_drc_r).
Scan shift passes (top_scan_t). Flat timing (top_flat_t) reads -1.009 ns
of setup and -0.066 ns of fast hold, and one tile output misses hold by
0.034 ns. The clock report (top_clock_t) puts the tiles' mean register
arrivals within -20 to +88 ps of the top's at both corners, where the
previous layout had two tiles over 150 ps at fast, and three SRAM clock
pins over 150 ps at slow.

6 Power of the whole block (top_power_t)
========================================

The power script now analyses the top's cells and the cells of the four
tile instances together, from both levels' final netlists and SPEF, on
the top-level testbench's workload, quarter-rate and idle runs::

    power: run, mW            top   u_tile_0   u_tile_1   u_tile_2   u_tile_3        sum      block
    power: workload       75.2115     4.3637     4.1654     3.3847     1.8996    89.0249    89.0106
    power: quarter        28.2603     0.9402     1.0171     0.7370     0.3019    31.2565    31.2536
    power: idle           12.5207     0.0082     0.0082     0.0082     0.0082    12.5536    12.5536
    power: idle / full          14.1%  <=  15.0%  pass
    power: quarter / full       35.1%  <=  40.0%  pass
    power: gated flip-flops     99.9%  >=  90.0%  pass

With the tiles' clocks gated in the top, an idle tile draws 8 uW. The
block's idle power is nearly all the top's own clock tree (12.32 mW of
clock power). Without the tile gates, the tile's own idle figure
(2.98 mW a tile, tile_rebuild_p) would have put about 12 mW more on the
block at idle.

7 Hand-off views (top_views_t)
==============================

``make views`` wrote the top's GDS, netlist, LEF, Liberty at slow and at
fast (one corner a session) and SPEF, and the tile's LEF and Liberty,
into ``build/views`` in about 2 minutes. The top's clock insertion in its
views is 5.47 ns at slow and 2.74 ns at fast.

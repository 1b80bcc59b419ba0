.. ============================================================================
.. top_route_d.rst   Top rebuilt from its placement with the balanced tree
.. ============================================================================

##########################
Runs top_cts_g, top_route_d
##########################

1 Run
=====

The top was rebuilt from the placement of top_place_e with the flow of
commit 5264b1b: the tree of top_cts_f, the clock balance on the tree
and on the global routes (runs/top_clock_balance.rst), and the repair on
global-route parasitics (runs/top_route_b.rst)::

    make cts-vtx_top route-vtx_top

The tree stage took 7 minutes. In the routing stage the global route
took 21 minutes and the repair script 85 minutes.

2 Tree stage (top_cts_g)
========================

=================================== ==================== ====================
Figure, placement parasitics        top_cts_f            top_cts_g
=================================== ==================== ====================
Delay cells of the balance          none                 672
Sink times at func, slow            3.863 to 5.109 ns    4.247 to 5.091 ns
Hold endpoints found by the repair  3,877                3,089
Hold buffers                        3,842                3,228
Setup WNS after the tree's repair   -0.59 ns             -0.61 ns
=================================== ==================== ====================

The worst hold endpoints at this stage were the write data and address
pins of the hit SRAMs (-1.104 ns at slow), whose clock pins the balance
now puts at the registers' time.

3 Repair on the global routes
=============================

The following table gives the func slow figures of the stage log
(grt_repair.tcl), against run top_route_c on the unbalanced tree.

=================================== ================== ==================
Step                                top_route_c        top_route_d
=================================== ================== ==================
Before repair, setup / hold         -3.02 / -1.29 ns   -2.92 / -1.20 ns
Sink times on the global routes                        4.830 to 6.941 ns
Delay cells of the second balance                      680
Sink times after it                                    5.462 to 6.858 ns
After slew and load repair          -2.16 / -1.29 ns   -2.07 / -0.61 ns
After setup repair                  -1.085 ns          -0.724 ns
Func hold endpoints, both corners   3,022              1,648
Func hold after repair              -0.937 ns          -0.479 ns
After the incremental route         -3.46 / -0.95 ns   -1.56 / -0.41 ns
Setup TNS after it                  -1,000.25 ns       -417.21 ns
=================================== ================== ==================

The hold repair stopped on the same scan input as before,
u_road_builder.g_centre[0].centre_q[1][3]/SCD, now at -0.479 ns. On the
unbalanced tree the 280 registers behind that clock gate spread over
0.98 ns on the global routes (clock_skew_study); the balance delays only
whole early branches, so a gate whose own branch is that wide keeps its
spread. The spread on the new tree was not measured.

The incremental route of the repaired nets again cost setup: from
-0.724 ns (TNS -53.4) to -1.56 ns (TNS -417.21). The repair had timed its
new nets on their placement estimate. Run setup_iteration_trial loaded
the repaired database saved before that route, at the slow corner alone,
and repeated the route and a second setup repair:

=========================================== ============ =============
Step                                        Setup WNS    Setup TNS
=========================================== ============ =============
Repaired, new nets on placement estimate    -0.88 ns     -354.0 ns
After the incremental route                 -1.57 ns     -491.9 ns
After a second setup repair                 -0.672 ns    (clk group)
After its incremental route                 -1.39 ns     -181.9 ns
=========================================== ============ =============

A second round recovers most of the TNS but each route of new repair
cells costs about 0.7 ns again. The paths that lose most run from the
road builder's pair_c registers to the centre registers of all eight
centre gates (g_centre[*].centre_q[1][5] lost 0.73 to 1.19 ns). The
worst of them after the route, from pair_c_y[0][19] to
g_centre[2].centre_q[1][5], passes 35 sg13g2_buf_1 in a row, each driving
one pin, 4.45 ns in all; they carry the names that the setup repair gives
its buffers (rebuffer*, 59 in the tree database and 477 after the repair).
Why the repair builds such chains was not traced. A trial that repeated
the repair with and without sg13g2_buf_1 from the globally routed and
balanced database (run buf1_trial) ended before its first setup repair
in both arms: repair_design stopped in its own legalization on buffers
over a tile (DPL-0036) during a parasitics update (EST-0165), and every
repair_timing after it in that session stopped with EST-0104. In
top_route_c the same stop had not blocked the repair after it, and in
top_route_d repair_design did not stop; the flow's repair script has no
remedy for that state yet.

4 Detailed routing and finishing
================================

Detailed routing started at 56,468 violations after its first iteration
(40,591 in top_route on the stock tree), was at 356 after the fifth and
at one after the 41st; it held that one through its last iterations
(2 hours 32 minutes in all), and three antenna rounds with diodes (486,
then smaller) ended with no violation. ``make final-vtx_top`` (commit
9c80f26, the same flow) finished it to GDS in 5 minutes.

5 Checks on the finished layout (top_signoff_d)
===============================================

The layout and timing checks of the sign-off tool ran on it::

    signoff run signoff/vtx_top.toml -j 11 --out build/signoff_d/vtx_top \
      --only parasitics,slack,clocks,electrical,power,ir,placement,routing,antenna

The following table gives the tool's lines against top_signoff_base.

============ ===================================== =============================
Check        top_signoff_d                         top_signoff_base
============ ===================================== =============================
placement    pass                                  pass
routing      pass                                  pass
antenna      pass                                  pass
power        371.1 mW on the workload, pass        stopped on diode names
ir           VDD 0.747%, VSS 0.692%, pass          stopped on diode names
parasitics   pass                                  1,653 nets partial
slack        setup/func/slow -2.3016 ns, 2,072     -5.555 ns, 2,312 endpoints;
             endpoints; hold/func/slow -0.31801,   hold -0.632 / -0.459 ns;
             fast -0.22869 ns; recovery -0.67641   recovery -0.022 ns
clocks       port_skew 0.30709 ns, pass; slew      port_skew 1.0904 ns; slew
             868.28 ps on 138 pins at typ          1,205 ps on 135 pins
electrical   151 slew pins (worst 4.115 ns), 129   672 slew pins, 306 load
             load pins (worst 453.6 fF), 21 clock  pins, 2 clock buffers at 16
             buffers with fanout up to 32
============ ===================================== =============================

power, ir and parasitics were reported as failed only because their
pending rows had nothing left to hold; the rows are removed.

A second run on the same layout (top_signoff_d2, ``--only
lvs,equiv,structure,crossings,gatesim,macros,grid,corners,sdc,constrained,exceptions``,
-j 10) passed all eleven: lvs 13 of 13 items (964 s), equiv 6 of 6,
structure 7 of 7, crossings 2 of 2, gatesim 20 of 20, macros 19 of 19,
grid 7 of 7, corners 12 of 12, sdc 20 of 20, constrained 19 of 19,
exceptions 3 of 3. DRC, the bench-side checks, size and rtl were not run
on this layout.

The worst setup path runs from u_ingest.p6_arm_projection[0][2] to
u_hit_buffer.g_port[5].b_addr[1]; the worst hold path at slow from
u_road_builder.g_centre[2].exists_q[1] to ev_p_valid[2], at fast from
conv_y[3] to u_hit_buffer.read_stage[3]/SCD. The worst of the clock buffers
over the fanout limit, at 32, are clkbuf_0_u_feeder.g_tile[0].electron_clk
and g_tile[1].electron_clk, the first buffers below two of the feeder's
clock gates; why the tree step left them so was not traced.

The project's scripts on the same layout:

- flat-timing (both levels' sign-off netlists and SPEF, the tile's from a
  parasitics run of its own level): func slow setup -2.427 ns (TNS
  -1,325.8 ns), hold -0.386 ns; func fast setup +1.995 ns, hold -0.273 ns;
  shift setup +17.353 / +18.850 ns; tile edges setup +1.003 ns, hold
  -0.039 ns at fast.
- power (final netlist, flow extraction): 76.9 mW full load, 34.5 mW
  quarter rate (44.9%), 20.6 mW idle (26.8%); the clock tree 30.4, 20.7
  and 17.5 mW of them; 97.2% of flip-flops behind clock gates.

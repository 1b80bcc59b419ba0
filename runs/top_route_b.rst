.. ============================================================================
.. top_route_b.rst   Top timing repair on global-route parasitics
.. ============================================================================

##########################
Runs top_route_b, top_route_c
##########################

1 Cause
=======

In top_signoff_base setup failed by 5.555 ns and 672 pins broke the slew
limit. The routes between the south band and the channels between the
spine SRAMs run around the SRAMs, up to three times the placement
estimate, and the only repair after the tree had seen the estimate. The
ECO stage that repaired on the routed database (top_eco) rerouted 4,042
nets and had not converged after its diode round.

2 Fix
=====

Slew, load, setup and hold are now repaired on global-route parasitics as
the detailed routing stage opens (grt_repair.tcl), on the tree of
top_cts_f. Three placements of the repair were tried.

- After global routing, in the stage's own hook: every repair stopped
  at once with EST-0104 (inconsistent parasitics state), both with the
  repair inside an incremental global route and without. The stage had
  just run its diode round with jumpers, and the same commands on the
  database saved there and loaded again ran clean.
- As the detailed routing stage opens, on the loaded database: it runs.
  repair_design still stops in its own legalization on buffers placed
  over a tile (DPL-0036), so its buffers are legalized with a wider search
  afterwards and the stop is logged.

3 Result
========

The following table gives the func slow figures of the flow's corners on
global-route parasitics, from the stage log.

=================================== ============ ============ ==========
Step                                Setup WNS    Setup TNS    Hold WNS
=================================== ============ ============ ==========
Before repair                       -3.02 ns     -1,218.1 ns  -1.29 ns
After repair_design                 -2.16 ns     -1,177.2 ns  -1.29 ns
After setup repair                  -0.817 ns    -77.6 ns
=================================== ============ ============ ==========

Setup repair inserted 576 buffers, resized 1,030 cells and swapped pins on
242, and stopped at u_collector.num_x[33] (RSZ-0062). Hold repair found
3,012 endpoints under func at the slow and fast corners and 421 under
shift, took about 50 minutes, and stopped on 42 endpoints (RSZ-0064) at
-0.937 ns, the worst a scan path between two gated branches of the road
builder. On the database saved after global routing, at the slow corner
alone, that path reads as follows::

    launch  g_stage_1[7].edge_clk   position_e[3]/CLK   4.889 ns
    capture g_centre[0].centre_clk  centre_q[1][3]/CLK  6.617 ns
    hold slack at centre_q[1][3]/SCD                    -0.668 ns

The capturing clock gate drives 288 registers over about 1.4 mm, and its
branch has eight levels below the gate against two for the launching one.
Hold at the CTS step had read +0.04 ns on placement parasitics, so the
clock routes around the SRAMs move the branches apart as well.

4 Failure and next run
======================

Run top_route_b stopped after 72 minutes: the incremental global route of
the repaired nets, about 3,600 new cells, ended with overflow (GRT-0116),
and no database was kept. Run top_route_c repeats it with the repaired
database saved before that route and with the overflow left to the
detailed router (-allow_congestion). Its setup repair, from the same
tree database and with the same script as top_route_b up to that point,
ended at -1.085 ns (485 buffers, 867 resized) against -0.817 ns, so the
routing stage did not repeat exactly at eight threads; where the two runs
first part was not traced. Its hold repair under func took 3,022 endpoints
at both corners to a TNS of -78.0 ns in about 55 minutes, again held at
-0.937 ns by the scan input of centre_q[1][3] (RSZ-0064); the repair
under shift and detailed routing were still running when this record was
written.

5 Delay cells for the remaining hold endpoints
==============================================

On the repaired database of a trial of the same repair at the slow corner
alone, 30 endpoints still missed hold. A delay cell in front of each load
pin alone (hold_fix.tcl, insert_buffer of sg13g2_dlygate4sd3_1) left one.
The worst path went from -0.668 to +0.224 ns, with 5.588 ns of setup
slack. The one left, u_hit_buffer.g_port[3].b_addr[4]/D at -0.144 ns, had
0.80 ns of setup slack, under the 1.0 ns that a delay cell needs. Setup
WNS stayed at -1.11 ns. The ECO stage runs this after its hold repair; it
has not yet run in the flow.

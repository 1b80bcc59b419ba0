.. ============================================================================
.. top_signoff.rst   First whole sign-off run of the top
.. ============================================================================

##########################
Run top_signoff_base
##########################

1 Run
=====

The routed top of run top_route was finished to GDS without the ECO stage
(in a copy of its flow folder) and given a whole sign-off run::

    signoff run signoff/vtx_top.toml -D top=build/flow_base/vtx_top \
      --out build/signoff/vtx_top_base

The tile's whole run (tile_rebuild, SIGNOFF PASS) was in place. The table
below lists every check that did not pass. Checks marked stale passed, but
failed on a pending row that no longer had anything to hold.

============ ======================================================== ===========
Check        Tool's line                                              Class
============ ======================================================== ===========
size         76832 cells (at most 42000), buffers and ties aside      design size
slack        setup/func/slow -5.555 ns, 2312 of 38281 endpoints miss; timing
             hold/func/slow -0.632 ns, u_tile_1/scan_out[0] to
             scan_lockup_7_31/D; recovery -0.022 ns; output -0.219 ns
electrical   slew 672 pins over, worst 9.853 ns (at most 2.507);      timing
             capacitance 306 pins over, worst 1349 fF (at most 300);
             fanout 2 clock buffers at 16 (at most 8)
clocks       port_skew 1.0904 ns (at most 0.5); slew 1205 ps (at      clock tree
             most 150) on 135 of 18034 pins at typ
parasitics   1653 of 119417 loaded nets have no or partial parasitics  naming
power, ir    the parasitics do not fit the layout (net                naming
             antenna_out_u_tile_0_result_out_residual\[3\]_0 not
             found)
equiv        16 of 4428 macro inputs differ from the synthesised      scan
             netlist: u_tile_3/scan_in[0] ...
rtl          663 of 18621 registers' next states differ from the RTL; formal
             20 of 4428 macro inputs differ
placement,   stale: nothing fails under the pending row               record
antenna,
structure,
crossings,
grid, macros,
gatesim,
corners,
routing, lvs,
drc, levels
============ ======================================================== ===========

2 Causes
========

Setup and the electrical limits fail on the same nets. Routes from the
south band to the channels between the spine SRAMs cannot cross an SRAM,
because the SRAMs block Metal1 to Metal4 and the top has no vertical signal
layer above them. They run around the SRAMs, up to three times the
placement estimate. One net of the worst path was estimated at 0.061 pF
after the tree and extracted at 0.188 pF, and an o21ai_1 or nor2_1 at its
root then takes 1.9 to 2.8 ns. Timing repair after the tree saw only the
estimate. The worst hold paths run from a tile's scan_out to the top's
lockup latch, whose clock comes late on the top's register tree.

The power, IR and parasitics checks fail on names. The tile-edge diodes of
the antenna script are named after the tile pin, brackets included, and
sign-off's SPEF and netlist then spell those instance names differently.
The equivalence and RTL checks see the tiles' scan inputs driven through
lockup latches that scan stitching adds after synthesis, and do not pair
663 registers of the road builder's per-lane copies; the bench passes on
the final netlist.

3 Flat timing
=============

Flat timing (``make flat-timing``) on the two sign-off netlists and their
SPEF gives the following results.

============ ============ ================ ============ ================
Mode         Corner       Setup WNS (TNS)  Hold WNS     Across tile edges
============ ============ ================ ============ ================
func         slow         -5.754 (-2425.4) -0.686       -4.518 / -0.659
func         fast         +1.934           -0.509       +2.510 / -0.409
shift        slow         +17.045          -0.686       +17.489 / -0.659
shift        fast         +18.601          -0.509       +18.860 / -0.409
============ ============ ================ ============ ================

4 Not checked
=============

DRC took 2 hours 41 minutes and found no violation; it and the levels
check failed only on their stale pending rows. Goals passed, and the record
check stays open until runs/signoff.csv gets the top's row. The run ended::

    SIGNOFF FAIL vtx_top (not signed off): 9 passed; failed: gatesim,
    structure, crossings, placement, macros, grid, routing, antenna, drc,
    lvs, corners, levels; open: size, equiv, rtl, power, ir, parasitics,
    slack, clocks, electrical, record

Every check in the failed list passed its own items. The scan shift
simulation passed on this layout's netlist (8 chains of 4,009 to 4,010
bits), and the power script read 101.0 mW at full load, 50.1% at a quarter
of the rate and 33.8% idle, with the clock tree taking 31.0 of the 34.1 mW
at idle.

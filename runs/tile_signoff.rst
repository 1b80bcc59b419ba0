.. ============================================================================
.. tile_signoff.rst   Whole sign-off run of the routed fit tile
.. ============================================================================

###################################
Run tile_signoff: fit tile, signoff
###################################

1 Setup
=======

The tile of run tile_square was routed, filled and streamed to GDS with
``make final-vtx_tile`` (run tile_route: no router violations, no antenna
violations after the flow's repair). ``signoff run signoff/vtx_tile.toml``
then judged it whole.

2 Result
========

The first whole run failed only on its own pending rows, since every
check that they named had passed: the tool asks for a row under which
nothing fails to be removed. With those rows gone, the run with
``--record`` gave the lines below and wrote ``runs/signoff.csv``. Its one
failure was the record check itself, which had no file to compare with
before that run::

    PASS  slack        42 of 42 items passed
    PASS  gatesim      6 of 6 items passed
    PASS  equiv        5 of 5 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          8 of 8 items passed, 508 s
    PASS  drc          3 of 3 items passed, 1762 s
    FAIL  record       0 of 1 items passed (runs/signoff.csv written)
    figures: setup_slack_ns=0.50774 hold_slack_ns=0.000449 power_mw=72.237
             cell_area_um2=5.7866e+05 wire_length_um=1.1506e+06

28 checks passed, and frozen, rebuilt, macros, levels and faults do not
apply to the tile. The run took about 30 minutes, most of it in DRC. A
second whole run on the same database, with the record in place, ended::

    PASS  record       15 of 15 items passed
    SIGNOFF PASS vtx_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

3 Weakness
==========

Hold at the fast corner passes by 0.4 ps. The flow repaired hold with a
margin of 0.03 ns on estimated parasitics, and extraction took nearly all
of it. Flat timing across the hierarchy will see the tile's hold paths with
the top's clock tree, so the margin should grow before the top is closed.

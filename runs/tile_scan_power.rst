.. ============================================================================
.. tile_scan_power.rst   Scan shift and power of the tile's tree database
.. ============================================================================

#######################################
Run tile_scan_power: fit tile, cts
#######################################

1 Setup
=======

The project's scan shift simulation and power script ran on the tile's
database after the clock tree (run tile_square), with ``make
scan-sim-vtx_tile`` and ``make power-vtx_tile``. Both build Verilator
simulations of the netlist with the kit's cell models, from a run-time copy
of the cell models in which ``$recrem`` is read as ``$setuphold``, because
Verilator leaves every flop of the shipped models in reset.

2 Scan shift
============

All four chains trace from ``scan_in[k]`` to ``scan_out[k]`` and shift a
pseudo-random pattern back unchanged, as the following table shows. All
3,518 scan flops are on a chain.

===== ====== ============= =====
Chain Length Bits compared Wrong
===== ====== ============= =====
0     879    17            0
1     880    16            0
2     879    17            0
3     880    16            0
===== ====== ============= =====

A copy with the scan data of two neighbouring flops swapped failed the
trace (chain 0 one flop short), and a copy with one flop's scan enable tied
low failed the simulation (7 of 17 bits wrong).

3 Power
=======

Power was read at the typical corner with placement parasitics, from the
tile bench's own runs on the netlist. The tile bench has no quarter-rate
run, so the quarter figure is interpolated from the gaps run (37% load) and
is an estimate. The top's power, which the specification's targets name,
was not measured: its netlist simulation did not build within 40 minutes.

====================== ====== =========== ============ ============
Run                    Load   Total (mW)  Internal     Switching
====================== ====== =========== ============ ============
random (full load)     1.000  78.58       57.01        21.56
gaps                   0.371  32.58       23.84        8.74
idle (last 48 cycles)  0      2.83        2.47         0.36
quarter, interpolated  0.250  22.88       16.87        6.00
====================== ====== =========== ============ ============

Idle is 3.6% and the interpolated quarter rate 29.1% of full load; the gaps
run measured as it stands is 41.5%. 3,327 of 3,518 flip-flops (94.6%) sit
behind a clock gate.

..
   ===========================================================================
   signoff_scripts.rst : scan shift simulation and power at three loads
   ===========================================================================

##########################################
Newberg-VTX Sign-off Scripts
##########################################

Two checks of Newberg-VTX lie outside the sign-off tool and are run by the
project's own scripts in ``scripts/``. The scan shift simulation shows that
every scan chain of a hardened block shifts a pattern from its scan_in pin
to its scan_out pin in exactly as many cycles as the chain has flip-flops.
The power script measures the standard-cell power of a block at full load,
at a quarter of the load and idle, and checks the two power ratios and the
share of gated flip-flops that the Newberg-VTX Design Specification sets in
sections 7 and 11. Both read the block database of the latest flow stage
and simulate its netlist with Verilator. Both targets are defined in
``scripts/scripts.mk``.

1 Scan shift simulation
=======================

1.1 Chain trace
---------------

The script ``scan_shift.tcl`` reads the block database in OpenROAD and
follows every chain from ``scan_in[k]`` to a scan_out port. From each net
it collects the scan sinks behind it, passing through the cells listed in
the following table. Any other cell ends a path, so functional fanout of a
flip-flop output is ignored.

================================ =================== ======================
Element                          Pins followed       Shift cycles added
================================ =================== ======================
Buffer, delay cell               A to X              0
Inverter                         A to Y              0, polarity inverted
Latch (lockup)                   D to Q or Q_N       0
Scan flip-flop                   SCD to Q or Q_N     1
Hardened part (vtx_tile)         scan_in[j] to       the part's chain j
                                 scan_out[j]
scan_out port                    chain end           0
================================ =================== ======================

A chain fails when a net leads to no sink or to more than one, when it
meets a flip-flop twice, or when chain k ends anywhere but at
``scan_out[k]``. After the trace, every flip-flop with a scan data pin and
every chain of every tile instance must lie on some chain of the block, as
the specification requires full scan (section 9). A flip-flop or tile
chain outside every chain fails the check, but the chains that exist are
still simulated, so that one run reports both. The chain lengths and
polarities are written to ``chains.txt``, which the top-level run reads
for the tile instances.

1.2 Shift simulation
--------------------

The script then writes the block's Verilog netlist from the database and a
testbench that holds ``test_mode``, ``scan_en`` and ``rst_n`` at 1 and all
other inputs at 0. It clocks at the shift period of 40.0 ns and drives
every chain at once with its own pseudo-random pattern of (longest chain
+ 16) bits. Inputs change 4 ns after the rising edge and outputs are
sampled 4 ns before the next one. Each ``scan_out[k]`` must return the
pattern of ``scan_in[k]`` delayed by exactly the traced length, inverted
where the trace found an odd number of inversions. Every bit that has
passed the whole chain is compared, which is at least 16 bits for each
chain. A single wrong bit fails the chain.

The simulation sees what the trace cannot, such as a scan enable that does
not reach a flip-flop, a clock gate that does not open in shift, or a reset
that is not held off by ``test_mode``.

1.3 Running
-----------

The two targets are listed in the following table. The top-level target
runs the tile's first, because it needs the tile's traced chains and
netlist.

======================= =================================================
Target                  Checks
======================= =================================================
``scan-sim-vtx_tile``   the tile's four chains
``scan-sim-vtx_top``    the top's eight chains, with the tile instances
                        simulated from the tile's netlist
======================= =================================================

The target prints each chain's traced length, its flip-flop count, the
number of bits compared and wrong, and ends with ``SCAN PASS`` or
``SCAN FAIL``. It fails on ``SCAN FAIL``, and on any other last line of the
log, which covers a missing database, a crash of either tool and a
time-out (``SCAN_TIMEOUT``, 1,800 s each for the build and for the run).
Outputs are written to ``build/scripts_scan/<block>/``. The simulation is
rebuilt only when the netlist or a model has changed. A new build takes
about 2 minutes for the tile. The top is elaborated with all four tile
netlists inlined, and its build did not finish within the time-out with
two threads (section 4).

2 Power at three loads
======================

2.1 Runs and windows
--------------------

The script ``power.tcl`` writes the block's netlist from the database and
builds one Verilator simulation of the block's own testbench on that
netlist. The testbench is not changed. It runs as an instance inside a
window module (``power_window_tile.sv`` or ``power_window_top.sv``), which
starts the VCD dump at the first clock edge of the window and prints the
window's end, and the script cuts the dump there. Each run must end with
``BENCH PASS``, so the activity always comes from a correct run. The runs
and their windows are listed in the following table.

====== ========= ================== ==============================================
Block  Run       Test               Window
====== ========= ================== ==============================================
top    workload  ``+test=workload`` between the throughput marks (events 25 to
                                    124 of 150)
top    quarter   ``+test=quarter``  events 10 to 29 of 40, one event every
                                    256 cycles
top    idle      ``+test=idle``     2,000 cycles from the 500th cycle of the
                                    pause after configuration
tile   workload  ``+test=random``   the middle half of the pairs, one pair a
                                    cycle
tile   gaps      ``+test=gaps``     the middle half of the pairs
tile   idle      ``+test=random``   48 cycles, from 24 cycles after the last pair
====== ========= ================== ==============================================

The load printed for each run is events per 64 cycles at the top and
pairs per cycle in the tile. The tile's testbench has no quarter-rate test.
Its gaps run carries more than a quarter of the workload's pair rate, and
the tile's quarter-rate power is interpolated from it. The internal and
switching power above idle are scaled by the ratio of a quarter of the
workload's load to the gaps run's load, and its leakage is kept. The
script fails if the gaps run carries less than a quarter of the load,
rather than extrapolate.

2.2 Analysis
------------

Power is computed by OpenSTA at the typical corner (1.20 V, 25 C) from the
kit's Liberty views, with the mission-mode constraints
(``constraints/<block>_func.sdc``). Wire parasitics are estimated from
placement with the platform's layer resistance and capacitance. The
standard-cell power is the design total less macros and pads, so the
SRAMs and the tile instances of the top are left out. Every run must
annotate at least 95% of the pins from its dump, since a wrong scope would
leave the default activities in place.

A flip-flop is counted as gated when its clock pin is driven, through
buffers and inverters of the clock tree, by the output of an
``sg13g2_slgcp_1`` or ``sg13g2_lgcp_1``. Only the block's own flip-flops
count, so the top's share leaves out the tiles.

The script checks the limits listed in the following table.

========================== ======= ==============================
Figure                     Limit   Source
========================== ======= ==============================
idle / workload power      <= 15%  specification, section 11
quarter / workload power   <= 40%  specification, section 11
gated flip-flops           >= 90%  specification, section 7
========================== ======= ==============================

2.3 Running
-----------

The targets are ``power-vtx_tile`` and ``power-vtx_top``. Each prints the
gated share, the window and load of every run, a table of total,
internal, switching and leakage power per run, the two ratios and a final
``POWER PASS`` or ``POWER FAIL``, and fails on anything but a pass. The
three runs are simulated in parallel, one thread each. The simulation is
rebuilt only when the netlist or a source has changed, and a build, a run
or a dump that is missing, fails or exceeds ``POWER_TIMEOUT`` (2,400 s)
fails the target. Outputs, including the cut dumps and the annotation
reports, are written to ``build/scripts_power/<block>/``. The tile takes
about 9 minutes with a new build, of which the build is about 6, and 3
minutes without.

3 Common settings
=================

Both targets read the database of the latest flow stage that exists
(``6_final``, ``5_route``, ``4_cts``, then ``3_place``) under
``build/flow/<block>/results/ihp-sg13g2/<block>/base``. The settings in the
following table can be given on the make command line.

==================== ============================================ =========
Setting              Function                                     Default
==================== ============================================ =========
``SCRIPTS_STAGE``    stage whose database is read (``3_place``)   latest
``SCRIPTS_FLOW``     flow build folder                            build/flow
``SCRIPTS_THREADS``  threads of the Verilator build               4
``SCRIPTS_TILE_DIR`` folder of the tile's typical Liberty view    tile results
==================== ============================================ =========

The kit's cell models cannot be simulated by Verilator as they stand.
Verilator assigns the delayed nets of ``$setuphold`` but not those of
``$recrem``, so the reset of every kit flip-flop stays asserted. The
targets therefore simulate a copy of ``sg13g2_stdcell.v`` in
``build/scripts_cells/``, in which ``$recrem`` is read as ``$setuphold``
(the arguments are the same) and the outputs of flip-flops and latches
have a delay of 0.1 ns. The delay keeps a flip-flop behind a clock gate
from taking data launched on the same edge, a race that zero-delay
simulation of an unbalanced clock tree would otherwise show. The copy is
never committed.

4 Limits
========

The top's simulations are flat, with about 80,000 cells of the top and
four tile netlists of about 40,000 cells each. Verilator spends about 13
minutes in elaboration alone and did not finish the top's shift simulation
build within 1,800 s on two threads. Hierarchical Verilation of the tile
would build it once, but Verilator does not support it with the output
delays of the cell models, so the top's targets fail by time-out until the
build is made faster or the time-out is raised.

The shift simulation uses zero-delay models and an ideal clock, so it
proves the connectivity and the shift mode of the chains but not their
timing, which static timing analysis checks in the shift mode. It does not
capture, so the test mode's capture path is not covered. A chain of the top
that passes through a tile relies on the tile's own trace for its length,
and the tile's netlist must be the one that the top was built with.

The power figures are estimates before extraction. The clock tree is
included only from the ``4_cts`` stage on, and the top's nets that drive
tile pins carry no pin load unless the tile's typical Liberty view exists.
Glitches are not counted. The tile's quarter-rate figure is interpolated,
not simulated, and its idle window holds only the 48 cycles that the
testbench runs after its last result.
The workload power measured by the sign-off tool on the final netlist
remains the reference for the power budget.

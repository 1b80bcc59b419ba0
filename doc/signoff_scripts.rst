..
   ===========================================================================
   signoff_scripts.rst : the project's own checks beside sign-off
   ===========================================================================

##########################################
Newberg-VTX Sign-off Scripts
##########################################

Newberg-VTX is signed off level by level with the machine's ``signoff``
command, which reads every tile instance of the top by its abstract. The
project's own scripts in ``scripts/`` measure what that command does not.
They compare the functional cell models of the project's simulations with
the kit's models, shift a pattern through every scan chain of a
hardened block, measure its standard-cell power at three loads, time the
top flat with the gate netlists of its four tiles, and compare the clock
arrival at the tiles and the SRAMs with that at the top's registers. The
targets are listed in the following table. The first three are defined in
``scripts/scripts.mk`` and the last two in ``scripts/flat.mk``, and
``<block>`` is ``vtx_tile`` or ``vtx_top``.

======================= ==================== ==============================
Target                  Script               Last line of a pass
======================= ==================== ==============================
``cells-check``         ``cells_check.py``   ``CELLS PASS``
``scan-sim-<block>``    ``scan_shift.tcl``   ``SCAN PASS``
``power-<block>``       ``power.tcl``        ``POWER PASS``
``flat-timing``         ``flat_timing.tcl``  ``FLAT PASS``
``clock-report``        ``clock_report.tcl`` ``CLOCK PASS``
======================= ==================== ==============================

Each target shows the script's result lines and fails unless the
script ends cleanly with its pass line last. A missing input, a crash and
a time-out therefore fail the target as well. ``make signoff`` runs the
tile's scan and power targets after the tile's sign-off run, and the flat
timing, the clock report and the top's scan and power targets after the
top's.

1 Cell models
=============

1.1 Models
----------

The scan and power simulations do not use the kit's Verilog cell models.
They use functional models in two states and without delays. The
combinational cells are generated at build time by Yosys from the kit's
typical Liberty (``sg13g2_stdcell_typ_1p20V_25C.lib``) into
``build/scripts_cells/cells_combinational.v``. The flip-flops, latches and
clock gates are written by hand in ``scripts/cells_sequential.v``, and
their generated versions are deleted from the Yosys output. The make rule
then
compares the cell names of the Liberty with the module names of both
files and fails on any difference, so every Liberty cell must have exactly
one model.

The hand-written models follow the kit's models in two states. Reset and
set act at once and hold while asserted, set wins over reset in
``sg13g2_sdfbbp_1``, and a latch with reset is cleared whatever its gate.
A clock gate catches its enable while the clock is low, and in
``sg13g2_slgcp_1`` the enable is ``GATE`` or ``SCE``. Flip-flops take
their data with nonblocking assignments, so a flip-flop behind a clock
gate or deeper in the clock tree takes the value from before the edge, as
every other flip-flop does. Because the models have no delays, Verilator
can build a hardened block once and use it for each of its instances
(hierarchical Verilation).

1.2 Comparison with the kit
---------------------------

The script ``cells_check.py`` simulates every cell of the kit's
``sg13g2_stdcell.v`` in Icarus beside the model of the same name, with the
kit's modules renamed so that both sit in one design. A cell holds state
when its kit model uses the ``ihp_dff`` or ``ihp_latch`` primitive. The
stimulus of each kind of cell is listed in the following table.

=============== =========================================================
Cell            Stimulus
=============== =========================================================
without state   every input combination
with state      4,000 random steps (seed 20261220), alternating between
                the clock (``CLK``, or the gate of a latch) and the other
                inputs, each of which toggles with a probability of 1/2.
                ``RESET_B`` and ``SET_B`` are asserted in 8% of their
                steps.
=============== =========================================================

Every output is compared 1 ns after each step wherever the kit's output is
not X. The check fails when a kit cell has no model, when the ports of a
model differ from the kit's, when a cell shows a single difference, when a
cell is never compared or reports nothing, and when Icarus fails to build
or run within 600 s. Cells without an output (fill, decap, antenna and
``sg13g2_sighold``) are not simulated. The script prints the first three
differences of a cell, one line for each failing cell, the number of cells
compared and ``CELLS PASS`` or ``CELLS FAIL``. Its testbench, the renamed
kit models and the log are written to ``build/scripts_cells/check/``.

``make cells-check`` runs the comparison every time. The scan and power
targets depend on ``build/scripts_cells/check.pass``, which only a passing
comparison writes and which is made again when a model, the script or the
kit's model changes. Neither simulation therefore runs on models that have
not passed.

2 Scan shift simulation
=======================

2.1 Chain trace
---------------

The script ``scan_shift.tcl`` reads the block database in OpenROAD and
follows every chain from ``scan_in[k]`` to a scan_out port. From each net
it collects the scan sinks behind it, passing through the cells listed in
the following table. Any other cell ends a path, so functional fanout of a
flip-flop output is ignored, and a path also ends after 16 cells without a
sink.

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
meets a flip-flop or a tile chain twice, when it enters a tile chain that
the tile's trace does not list, or when chain k ends anywhere but at
``scan_out[k]``. Such a failure stops the script before the simulation.
Scan must be full (Newberg-VTX Design Specification, section 9). Each
flip-flop must therefore have a scan input, and each scan flip-flop and
each chain of a tile instance must lie on some chain of the block. A
flip-flop or tile chain outside all chains fails the check only after the
chains that exist have been simulated, so that one run reports both.
The chain lengths and polarities are written to ``chains.txt``, which the
top-level run reads for the tile instances.

2.2 Shift simulation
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

Verilator builds the testbench, the block's netlist and the cell models of
section 1 into one binary. The top's build adds the tile's netlist and the
kit's SRAM models, which are read with ``FUNCTIONAL`` defined. The tile is
Verilated once and used for its four instances.

The simulation sees what the trace cannot, such as a scan enable that does
not reach a flip-flop, a clock gate that does not open in shift, or a reset
that is not held off by ``test_mode``.

2.3 Running
-----------

The two targets are listed in the following table.

======================= =================================================
Target                  Checks
======================= =================================================
``scan-sim-vtx_tile``   the tile's four chains
``scan-sim-vtx_top``    the top's eight chains, with the tile instances
                        simulated from the tile's netlist
======================= =================================================

The top-level target first runs the tile's trace and simulation on the
tile database named by ``SCRIPTS_TILE_ODB``, in
``build/scripts_scan/vtx_top/vtx_tile/``, because it needs the tile's
traced chains and netlist. A failure there stops the target.

The target prints the database read, each chain's traced length, flip-flop
count, polarity and end, the number of flip-flops and tile chains on
chains and outside them, the build and simulation times, the number of
bits compared and wrong for each chain, and ``SCAN PASS`` or ``SCAN FAIL``.
It fails on ``SCAN FAIL`` and on any other last line of the log. The build
and the run each have a time-out of ``SCAN_TIMEOUT`` (1,800 s). Outputs
are written to ``build/scripts_scan/<block>/`` and the log to
``build/scripts_scan/<block>.log``. The simulation is rebuilt only when
the script, the netlist, the testbench or a model has changed, and an
unchanged netlist keeps its date.

With three threads on a loaded machine and a new build, the tile's target
took 38 s and the top's about 255 s, of which the tile's run took about
40 s and the top's build 192 s.

3 Power at three loads
======================

3.1 Runs and windows
--------------------

The top is measured as one block. Its standard-cell power is that of the
top's own cells and of the cells of all four tile instances, from the
final netlists of both levels with their extracted parasitics and from the
activity of the top-level testbench. The tile's target measures the tile
alone from its own testbench and gives per-level detail only, because a
tile carries far less than one pair a cycle at the top's workload.

The script ``power.tcl`` writes the block's netlist from the database and
builds one Verilator simulation of the block's own testbench on that
netlist, with the cell models of section 1. The top's build adds the
kit's SRAM models and the tile's netlist, which is written from the tile
database named by ``SCRIPTS_TILE_ODB``. The top and its four tile
instances are Verilated as one design, so the dump holds the nets of both
levels. The top's tile clocks come from clock gates in the top, which the
simulation runs like every other cell. The testbench is not changed. It
runs as an instance inside a window module (``power_window_tile.sv`` or
``power_window_top.sv``), which starts the VCD dump at time 0 and prints
the start and end of the window. Each run must end with ``BENCH PASS``, so
the activity always comes from a correct run. The runs and their windows
are listed in the following table.

====== ========= ================== ==============================================
Block  Run       Test               Window
====== ========= ================== ==============================================
top    workload  ``+test=workload`` between the throughput marks of the test
top    quarter   ``+test=quarter``  events 10 to 29
top    idle      ``+test=idle``     2,000 cycles from the 500th cycle of the
                                    pause after configuration
tile   workload  ``+test=random``   the middle half of the pairs, one pair a
                                    cycle
tile   gaps      ``+test=gaps``     the middle half of the pairs
tile   idle      ``+test=random``   48 cycles, from 24 cycles after the last pair
====== ========= ================== ==============================================

The script cuts the window out of the full dump and fails on a dump that
names one code twice in its first time step, where the codes of two
signals collide.

The load printed for each run is events per 64 cycles at the top and
pairs per cycle in the tile. The tile's testbench has no quarter-rate test.
Its gaps run carries more than a quarter of the workload's pair rate, and
the tile's quarter-rate power is interpolated from it. The internal and
switching power above idle are scaled by the ratio of a quarter of the
workload's load to the gaps run's load, and the gaps run's leakage is
kept. The script fails if the gaps run carries less than a quarter of the
load, rather than extrapolate.

3.2 Analysis
------------

Every run is analysed by OpenSTA in a separate process at the typical
corner (1.20 V, 25 C), from the kit's Liberty views, with the mission-mode
constraints (``constraints/<block>_func.sdc``). The process reads gate
netlists, not the database. At the top the tile's netlist is read before
the top's and the tile's Liberty view is not read, so every tile instance
links to the tile's gate netlist. The SRAMs' typical views are read for
the macros. A missing file fails the script, and so does any warning while
the views, netlists, constraints and parasitics are read.

The block's database and the SPEF beside it, and at the top the tile's
SPEF, are copied into the work folder first, so that a flow that writes a
stage again during the runs changes nothing. The parasitics of each level
are listed in the following table. The block's parasitics are read first
and then the tile's into each tile instance, because a net that crosses a
tile edge is joined only in that order.

=============== ====================================== ==========================================
Level           Database                               Parasitics
=============== ====================================== ==========================================
block           ``6_final``                            the flow's extracted ``6_final.spef``, and
                                                       the script fails without it
block           placed (``3_place`` to ``5_route``)    estimated from placement with the
                                                       platform's layer resistance and
                                                       capacitance, written to a SPEF file
block           not placed                             none
tile instance   ``6_final`` only                       the tile's extracted ``6_final.spef``
=============== ====================================== ==========================================

The top's target takes only final databases and fails on any other, so its
figures always rest on extracted parasitics. A dry run of the top
(section 3.3) also takes a placed top database with estimates. The clock is
propagated through the trees of every level once the block's tree is
built, which is taken to be the case when no clock port drives register
clock pins itself. Before that the clock is ideal.

Before the simulations one OpenSTA process loads the design as the
analyses do. It counts the cells and flip-flops of each level and the
drivers with loads whose nets have no parasitics. On final databases a
single such driver fails the script.

The analysis cuts its window out of the run's dump, deletes the full dump,
reads the window under the scope ``power_window/bench/dut`` and computes
the design's power. The standard-cell power is the design total less
macros and pads. At the top it covers the top's own cells and the cells of
the four tile instances, and it leaves out the SRAMs. The power of each
level, the top's own cells and each tile instance, is also summed cell by
cell over its standard cells. A run fails when the sum of the levels
differs from the block's figure by more than 0.1%. OpenSTA adds up the
block's figure in single precision, which leaves it about 0.02% below the
sum of the levels at the top's workload. Every run must
annotate at least 95% of the pins from its dump, since a wrong scope would
leave the default activities in place.

A flip-flop is counted as gated when its clock pin is driven, through
buffers, inverters and delay cells of the clock tree, by the output of an
``sg13g2_slgcp_1`` or ``sg13g2_lgcp_1``. The trace crosses the tile's
clock pin, so a tile flip-flop behind a gate in the top counts as gated.
The share is taken over every flip-flop of the block, which at the top
includes the flip-flops of all four tile instances.

The script checks the limits listed in the following table. The ratios
are those of the block's standard-cell power.

========================== ======= ====================================
Figure                     Limit   Source
========================== ======= ====================================
idle / workload power      <= 15%  Design Specification, section 11
quarter / workload power   <= 40%  Design Specification, section 11
gated flip-flops           >= 90%  Design Specification, section 7
========================== ======= ====================================

3.3 Running
-----------

The targets are ``power-vtx_tile`` and ``power-vtx_top``. Each prints the
database and the source of each level's parasitics, the cells, flip-flops
and gated flip-flops of each level, whether the clock is propagated, the
drivers without parasitics, the simulation time, window and load of every
run, the analysis time and the annotated pins of every run, and three
tables with a row per run. The first gives the block's total, internal,
switching and leakage power, the second its sequential, logic and clock
power, and the third the power of each level with their sum beside the
block's figure.
The target ends with the three verdict lines and a final ``POWER PASS``
or ``POWER FAIL``, and it fails on anything but a pass.

The top's target needs the ``6_final`` databases of both levels with
their SPEF files. ``make power-vtx_top POWER_DRY=1`` makes a dry run,
which takes the top's database of the latest stage, or of
``SCRIPTS_STAGE``, with estimates in place of the extraction. It prints
the same figures and ends with ``POWER DRY RUN``, so the target fails.

The runs are simulated and analysed by up to ``SCRIPTS_THREADS``
processes of one thread each, and an analysis is started before a new
simulation. When a run fails, no new process is started, the others are
left to end and the script fails. The build, each simulation and each
analysis have a time-out of ``POWER_TIMEOUT`` (2,400 s). A run fails when
its simulation does not end with ``BENCH PASS`` and a window, or when its
analysis does not end cleanly. The simulation is rebuilt only when the
script, a netlist or a source has changed. Outputs, including the cut
dumps, the annotation reports and each run's logs, are written to
``build/scripts_power/<block>/`` and the log to
``build/scripts_power/<block>.log``.

With three threads on a loaded machine and a new build, the tile's target
took 237 s, of which the build took 156 s. A dry run of the top on its
clock-tree database took about 1,330 s with a new build and 324 s
without one. Its build took 1,035 s, the inputs check 45 s, each
simulation 26 to 104 s and each analysis 88 to 166 s.

4 Flat timing
=============

4.1 Inputs
----------

The sign-off tool times each level alone and reads the tiles of the top
by their Liberty views. The script ``flat_timing.tcl`` reads the top and
all four tiles as gate netlists with their parasitics in one OpenSTA
process for each mode (func and shift) and corner (``slow_1p08V_125C``
and ``fast_1p32V_m40C``). A sign-off run reads exactly the files that the
two levels' sign-off runs wrote. A debug run (``FLAT_DEBUG=1``) writes the
netlists from databases instead, with ``netlist.tcl``, so that the flat
timing can be run on databases of any stage. The inputs of both kinds
of run are listed in the following table.

=============== ============================================= ===================================
Input           Sign-off run                                  Debug run
=============== ============================================= ===================================
top netlist     ``build/signoff/vtx_top/layout/final.v``      written from ``FLAT_TOP_ODB``,
                                                              by default the top's latest stage
tile netlist    ``build/signoff/vtx_tile/layout/final.v``     written from ``FLAT_TILE_ODB``,
                                                              by default the tile's ``6_final``
top SPEF        ``build/signoff/vtx_top/parasitics/``         ``FLAT_TOP_SPEF``, else none
                ``<corner>.spef``
tile SPEF       ``build/signoff/vtx_tile/parasitics/``        ``FLAT_TILE_SPEF``, by default the
                ``<corner>.spef``                             tile's ``6_final.spef`` at both
                                                              corners
constraints     ``constraints/vtx_top_<mode>.sdc``            the same
Liberty         the kit's standard cells at the corner and    the same
                the three SRAMs
=============== ============================================= ===================================

The kit has no SRAM view at -40 C, so the fast corner reads the SRAMs'
-55 C views, as the flow does. The tile's own Liberty view is not read,
so every tile instance links to the tile's gate netlist. A debug run does
not read the tile's ``6_final.v``, because that netlist leaves out the
antenna diodes that ``6_final.spef`` connects. A sign-off run refuses any
of the ``FLAT_`` database, SPEF and netlist settings, and a debug run
refuses the two netlist settings, before anything is read.

4.2 Checks
----------

Any missing input file fails the run, and so does any warning or error
while the Liberty views and netlists are read and linked. The top must
hold exactly the tile instances ``u_tile_0`` to ``u_tile_3``, each linked
to a tile netlist that holds cells.

The top's SPEF is read first and then the tile's SPEF into each tile
instance. A net that crosses a tile edge is joined only in that order,
since a top file read last would replace the tile parts of those nets.
Any warning from the SPEF reader fails the run. Every driver that has a
load must then be fully annotated, both in the top and in the tiles.

The top's clock tree must be built, which is taken to be the case when
the clock port no longer drives register clock pins itself. While the
constraints are read, the register list that they measure holds the top's
registers only, without the tiles and the SRAMs. The port budgets
therefore count from the same mean clock arrival as in the top's sign-off,
where the tiles and SRAMs are abstracts. The register at which they are
taken is printed. The constraints must define a single clock, which is
then propagated through the trees of both levels, and the constraint
check of OpenSTA (unclocked registers, loops and generated clocks) must
report nothing.

The run reports the five worst setup and hold paths with their clock
paths expanded, and the worst setup and hold paths into and out of the
tiles. A run in which no timed path enters or leaves a tile fails. Its
result line gives the setup and hold WNS and TNS and the worst slack at
the tile edges. The run passes when the setup and the hold WNS are both
zero or more, and it fails when no path is constrained. Each run judges
both setup and hold at its corner.

4.3 Running
-----------

``make flat-timing`` runs the two modes of one corner side by side, and
then those of the other corner. It prints each run's result line, or the
line that ended a run without one, and ``FLAT PASS`` only when all four
runs end with ``FLAT PASS``. Each run has a time-out of ``FLAT_TIMEOUT``
(3,600 s), and a run that crashes or times out has its exit status added
to its log. The logs are written to
``build/scripts_flat/<mode>_<corner>.log``.

In a debug run the annotation check and the clock tree check are reported
but not enforced. When the top's tree is not built, the top's clock is
left ideal, and each tile's tree is propagated from its roots, starting
early by the tile's mean insertion delay as the top's tree is built to do.
A debug run ends with ``FLAT DEBUG`` and the target fails, because its
inputs are not those of sign-off. Debug runs of the top without
parasitics took between 131 and 154 s for each mode and corner.

5 Clock and utilization report
==============================

5.1 Utilization
---------------

The script ``clock_report.tcl`` first reads the database of each level in
OpenROAD. The utilization is the area of the standard cells, without
fill and well-tap cells, over the core area less every macro and tile
grown by its halo and clipped to the core, where overlapping keep-outs
count once. The halo is ``MACRO_PLACE_HALO`` of the level's flow setup,
and 0 where it is not set. A sign-off run reads the ``6_final`` database
of both levels, and a debug run the databases named by ``FLAT_TOP_ODB``
and ``FLAT_TILE_ODB``.

For each level the report prints the utilization, the cell, free and core
areas, the number of macros and tiles, the halo and the database, and the
number of unplaced cells where there are any. The level's starting target
is printed beside it but not judged here, because the floorplan check
judges it at placement. The report fails on a missing database, a
database of another block, and a level without standard cells or without
free area.

5.2 Clock balance
-----------------

The clock figures come from one OpenSTA process for each corner in the
func mode. Each loads the design as the flat timing does and must pass
the same checks (section 4.2), up to the path reports. The latency of a
pin is the arrival of the clock's rising edge, midway between early and
late.
Every register clock pin, except those of clock gates and SRAMs, is
grouped by level, and a register clock pin that no clock reaches fails
the report.

The insertion delay, from the top's clock port for the top and from each
tile's clock pin for a tile, is printed with its minimum, mean, maximum
and skew for every level. The tile's clock pin arrival is the mean
latency at the roots of its tree. None of these figures has a limit.
The figures that are judged are listed in the following table, and
their limit comes from the Newberg-VTX Design Specification, section 7.

======================== ============================================== ==========
Figure                   Measured as                                    Limit
======================== ============================================== ==========
tile against top         mean register latency of the tile less that    150 ps
                         of the top's registers
SRAM clock pin           latency of each register in the timing         150 ps
                         fan-out of the pin's outputs less the pin's,
                         the largest in magnitude
======================== ============================================== ==========

Both limits hold either way, early or late. For each tile the earliest
and latest differences between single registers are printed beside the
figure. An SRAM clock pin is an input with timing arcs to outputs. A pin
whose outputs reach no register is printed and not judged, but each SRAM
must have at least one judged pin, and the top must hold twelve SRAMs
(``CLOCK_SRAMS``).

5.3 Running
-----------

``make clock-report`` runs the utilization and both corners at the same
time. It prints the utilization lines, the figures of both corners and
``CLOCK PASS`` only when both corners end with ``CLOCK PASS`` and the
utilization has been reported. The time-out, the debug run and its
``CLOCK DEBUG`` end are those of the flat timing. The logs are written to
``build/scripts_flat/clock_<corner>.log`` and
``build/scripts_flat/clock_utilization.log``. Both flat targets take one
lock, so that no more than two OpenSTA processes on the whole top run at a
time.

6 Common settings
=================

The scan and power targets read the database of the latest flow stage
that exists (``6_final``, ``5_route``, ``4_cts``, then ``3_place``) under
``build/flow/<block>/results/ihp-sg13g2/<block>/base``. The top's targets
take the tile from ``SCRIPTS_TILE_DIR``, which must hold the views that
the top was built with. The settings in the following table can be given
on the make command line.

===================== ============================================== ==================
Setting               Function                                       Default
===================== ============================================== ==================
``SCRIPTS_STAGE``     stage whose database is read (``3_place``)     latest
``SCRIPTS_FLOW``      flow build folder                              build/flow
``SCRIPTS_THREADS``   threads of the Verilator build and processes   4
                      of the power runs
``SCRIPTS_TILE_DIR``  tile's results folder for the top's runs       tile results
``SCRIPTS_TILE_ODB``  tile's database for the top's runs             latest stage in
                                                                     SCRIPTS_TILE_DIR
``SCAN_TIMEOUT``      time-out of the scan build and run             1,800 s
``POWER_TIMEOUT``     time-out of each power build, run and analysis 2,400 s
``FLAT_DEBUG``        1 for a debug run of the flat targets          0
``FLAT_TOP_ODB``      top database of a debug run                    latest stage
``FLAT_TILE_ODB``     tile database of a debug run                   6_final
``FLAT_TOP_SPEF``     top parasitics of a debug run                  none
``FLAT_TILE_SPEF``    tile parasitics of a debug run                 6_final.spef
``FLAT_TIMEOUT``      time-out of each flat timing or clock run      3,600 s
===================== ============================================== ==================

7 Limits
========

The cell models are compared with the kit's in function only, with a
stimulus that never changes the clock together with the other inputs.
The kit's timing checks and its X behaviour are not compared, and the
simulations see no X.

The shift simulation uses models without delays, so it proves the
connectivity and the shift mode of the chains but not their timing, which
static timing analysis checks in the shift mode. It does not capture, so
the test mode's capture path is not covered. A chain of the top that
passes through a tile relies on the tile's own trace for its length.

The power figures before ``6_final`` are estimates from placement, and
the clock tree is included only from the ``4_cts`` stage on. Glitches are
not counted. The tile's quarter-rate figure is interpolated, not
simulated, and its idle window holds only the 48 cycles that the
testbench runs after its last pair. The workload power measured by the
sign-off tool on the final netlist remains the reference for the power
budget.

A debug run of the flat targets reads the tile's flow extraction at both
corners and the top without parasitics unless a file is named, and it
gives no verdict. The clock balance is measured in the func mode only, and
the utilization is reported, not judged.

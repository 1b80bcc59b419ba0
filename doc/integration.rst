..
   ===========================================================================
   integration.rst : chip integration notes for Newberg-VTX
   ===========================================================================

####################################
Newberg-VTX Chip Integration Notes
####################################

1 Deliverables
==============

Newberg-VTX is delivered as one hard block, vtx_top, which contains
N_TILES hardened copies of the fit tile vtx_tile and twelve SRAM macros of
the kit. The following table lists the views that ``make views`` builds
for the chip integrator and where they are written.

===================== ===================================== ===============================
View                  File                                  Source
===================== ===================================== ===============================
layout                build/views/vtx_top.gds               final top database with tiles
netlist               build/views/vtx_top.v                 final top netlist
abstract              build/views/vtx_top.lef               top abstract
timing, slow          build/views/vtx_top_slow.lib          one session at the slow corner
timing, fast          build/views/vtx_top_fast.lib          one session at the fast corner
parasitics            build/views/vtx_top.spef              extraction of the final top
constraints           constraints/vtx_top_func.sdc,         mode func and mode shift
                      constraints/vtx_top_shift.sdc
tile abstract         build/views/vtx_tile.lef              final tile database
tile timing           build/views/vtx_tile_{slow,fast}.lib  one session per corner
===================== ===================================== ===============================

The views are not committed. The block is not signed off yet, and the
README of the repository states what is open.

2 Placement in the chip
=======================

The block's only neighbour is the link block to the south. Every signal
pin, the clock pin included, lies on the south edge in the link block's pin
order, which the Newberg-VTX Floorplan document derives. The block's supply
pins are its TopMetal2 straps, and its abstract obstructs TopMetal2 over the
whole core.

3 Clock and reset
=================

``clk`` must reach the block's clock pin from the chip's clock pad through
the link block at 137 MHz. The block's port budgets count from the mean
arrival of its own clock at its port registers, so the link block must
budget its side against the block's insertion delay given in its Liberty
views. ``rst_n`` is synchronous to ``clk``, and ``scan_en``, ``test_mode``
and the scan pins are static in mission mode.

4 Start-up sequence
===================

The tables have no reset value. After power-up the link block must write
every alignment and gain entry that hits can address (512 entries in all)
before the first hit, and then the registers whose reset values do not
suit the run. Hits that read an unwritten entry give undefined results.
The tables keep their contents through later resets.

5 Power figures
===============

Power is measured on the final netlists, standard cells only, with the
activity of three testbench runs (workload, quarter and idle). The
figures and the runs that made them are kept in the run records of the
repository.

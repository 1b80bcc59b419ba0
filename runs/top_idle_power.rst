.. ============================================================================
.. top_idle_power.rst   Where the top's idle clock power goes
.. ============================================================================

###########################################
Runs top_cts_j_power, idle_clock_study
###########################################

1 Runs
======

The power script ran on the tree database of top_cts_j (placement
estimates, typical corner, the bench's three activity windows)::

    make power-vtx_top SCRIPTS_FLOW=build/flow_n SCRIPTS_STAGE=4_cts

============================ ============ ============ ============
Figure                       top_cts_g    top_cts_j    limit
============================ ============ ============ ============
Full load                    65.7 mW      61.98 mW
Quarter rate                 28.0 mW      24.47 mW
Idle                         15.7 mW      12.19 mW
Quarter rate / full load     42.7%        39.5%        40%
Idle / full load             23.9%        19.7%        15%
Clock group at idle          12.6 mW      9.09 mW
Flip-flops behind gates      97.2%        97.3%        90%
============================ ============ ============ ============

On the final layout of top_route_d the ratios were 3 points higher than
on its tree database (26.8% and 44.9%), so the idle ratio of top_cts_j
is not expected to hold at 19.7% either.

Run idle_clock_study loaded the same database and idle window the way the
script does (its totals came out equal to the script's: 12.1917 mW, clock
group 9.0865 mW) and assigned every cell's power to a part of the clock
network by walking the tree from the clock port. The scripts and tables
are outside the repository; the figures below are OpenSTA's per-instance
power on that database and window.

2 Findings
==========

No clock gate opens in the idle window: all 330 gate outputs and enables
show no activity, and the 6,548 cells below the gates draw 4 uW of
leakage. The idle clock power is therefore the tree above the gates, the
gates' own clock pins and the ungated registers.

================================================= ======= ===========
Part                                              Cells   Idle mW
================================================= ======= ===========
Tree buffers above the gates                      272     2.934
Latency buffers of the tree step (delaybuf)       335     4.005
Delay cells of the balance above the gates        241     0.971
Tile feeds                                        8       0.149
Dummy loads above the gates                       127     0.334
Clock gates (closed, clock pin toggling)          330     0.690
Ungated flip-flops                                499     2.987
Ungated scan lockup latches                       16      0.096
================================================= ======= ===========

The port feeds three branches: the tree step's main tree to the gates and
the SRAMs (670 ungated cells, 6.03 mW), a register tree of its own to the
515 ungated registers and latches behind a chain of 15 latency buffers
(302 cells, 2.20 mW), and the tile feeds (0.16 mW). The ungated
flip-flops are mostly valid flags, pointers and controls: 128
``found_q`` of the road builder's match slots, 148 more in the road
builder (read addresses, in-flight counts), 74 in ingest and 48 in the
hit buffer.

The script times the clock as ideal on a tree database, so the placement
estimate gives clock nets no wire: loaded with the clock propagated, the
same database reads 15.16 mW at idle (clock group 12.11 mW) and
68.54 mW at full load, 22.1%. On a final layout the script reads the
extracted SPEF, which holds the clock wires.

3 What would cut it
===================

Every cell above the gates runs in every cycle, so a saving there comes
off full load too. With the script's figures the idle ratio needs about
3.4 mW less to meet 15%. The following table gives the estimates of the
study (measured idle power of the cells that would go, plus the switching
of their input pins on the net above); none of them was built or timed.

=================================================== ======= ========== ===========
Change                                              Cells   Saving mW  Idle / full
=================================================== ======= ========== ===========
Balance delay cells moved below the gates           149     0.63       18.8%
Latency buffers, delay cells, dummy loads above
gates only removed                                  436     3.26       15.2%
Ungated registers and their branch gated (bound)    302     5.29       11.1%
A coarse gate per module ahead of the gates' tree   516     4.60       12.2%
=================================================== ======= ========== ===========

The largest single item is the ungated registers with their own latency
chain, which the tree step balances against the deep gated branches.
Gating the road builder's match flags and read counters, and the ingest
and hit buffer controls, in the RTL would remove most of that branch; the
reset synchronizer, the lockup latches and the flags that start work from
idle stay ungated. Removing latency buffers moves the registers away from
the tiles' clock, which would then need another remedy.

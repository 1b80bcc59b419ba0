.. ============================================================================
.. top_place_g.rst   Placement and tree of the clock-gated RTL
.. ============================================================================

#######################################
Runs top_place_g, top_cts_k, top_cts_l
#######################################

1 Gated RTL, first placement
============================

The RTL that gates 493 of the 499 free-running top registers behind 15
new clock gates was synthesized and placed on the new machine (6
threads). Its placement read -1.098 ns at func slow before repair (flow
constraints, ideal clocks; ``make report-vtx_top``), against -0.443 ns in
top_place_f. The five worst endpoints were the collector's divider
remainder::

    u_collector.engine_y$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
      u_collector.remainder[15]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)   -1.10

The path ran from the pass flag through the select of the x or y
numerator and the 34-bit negation of the magnitude into the remainder:
the flag's own register took 0.73 ns into 98 fF, and the negation was a
ripple of nor2 and inverter cells to 7.8 ns.

2 Tree stage on that placement (top_cts_k, failed)
==================================================

The tree stage balanced the sinks to a mean of 4.005 ns. After its
repair, the new search for chains of single-load repair buffers found
two (59 buffers, the longest 48, on the path above). The script passed
the STA cell handles to ``remove_buffers``, which took none of them as an
instance name and then stripped all 20,572 buffers of the design, the
clock tree too (worst slack -17.60 ns). The stage was stopped there. The
script now passes the instance names, checks that each exists, and stops
if more buffers go than it named.

3 Collector change and placement (top_place_g)
==============================================

The x pass's store now moves num_y into num_x, so that the divider
setup always reads num_x without a select, and the magnitude is formed
as each bit inverted where a lower bit is set (two's complement
negation without an adder). The bench gives the same figures (64 cycles
an event, decision latency 142 cycles). Synthesis to placement at commit
9dc9179 took 17 minutes:

====================================== ==================== ====================
Figure                                 gated RTL             top_place_g
====================================== ==================== ====================
func slow setup before repair          -1.098 ns             -0.462 ns
TNS                                    -22.5 ns              -26.5 ns
worst endpoint                         collector remainder   road builder pair_a_dist
====================================== ==================== ====================

The worst paths now run from the road builder's region flag into
``pair_a_dist`` (-0.46 ns) and from the scan enable port into the
feeder's tile registers (-0.41 ns). The target of about -0.37 ns is not
met.

4 Tree stage (top_cts_l)
========================

The tree stage of commit 9dc9179 on the placement of top_place_g, 6
threads, 9 min 22 s: 666 latency buffers of the tree builder, 322 of
them trimmed; 82 buffers for fanout; 692 delay cells; balanced sinks
3.451 / 3.930 / 4.050 ns (earliest, mean, 98th percentile); tile
registers 3.75 to 3.84 ns. Repair added 2,687 hold buffers and built no
buffer chain. Setup -0.04 ns and hold +0.04 ns on the flow constraints,
placement estimates.

71 register clock pins are over 0.25 ns of slew at the slow corner, the
worst 0.726 ns at the road builder's beat registers (``ev_e_pos``)
behind a sg13g2_buf_8 with seven loads: leaf buffers whose few loads lie
far apart. A split of every net spanning over 200 um raised latency
(top_cts_h); a split of only the nets whose sinks are over the slew
limit has not yet been tried.

The power script on the tree database (``make power-vtx_top
SCRIPTS_STAGE=4_cts``, placement estimates) read::

    power: workload       6400   1.000      60.4684      42.1924      18.2485       27.502
    power: quarter        5120   0.250      21.0858      15.3312       5.7270       27.517
    power: idle           2000   0.000       7.9014       6.2561       1.6184       26.833
    power: idle / full          13.1%  <=  15.0%  pass
    power: quarter / full       34.9%  <=  40.0%  pass
    power: gated flip-flops    100.0%  >=  90.0%  pass

On the tree of top_cts_j the same script read idle 19.7% and quarter
rate 39.5%, and the final netlist of that layout 22.9% and 41.9%: the
ratios are met here on placement estimates only, and the routed layout
has to show them again.

5 Routing stage (top_route_f, cut off)
======================================

The routing stage of commit 9dc9179 started from the tree of top_cts_l
at 12 threads. Its log lines (func slow, global-route parasitics)::

    grt_repair: func before repair
    worst slack max -3.21
    worst slack min -0.75
    tns max -460.87
    clock_balance: 793 delay cells
    clock_balance: after: 18310 sinks, earliest 3.593, mean 4.267, 98% 4.415, latest 5.157 ns
    [INFO RSZ-0040] Inserted 268 buffers.
    [INFO RSZ-0051] Resized 465 instances: 465 up, 0 up match, 0 down, 0 VT
    grt_repair: func after repair
    worst slack max -0.58
    worst slack min -0.14
    tns max -5.29

The setup repair's last worst endpoint was the collector's
``num_x[32]``, whose next-state select now also takes num_y at the x
pass's store. Detailed routing read 33,412, 13,329, 12,329, 917, 223, 121, 86, 79,
78, 78, 38, 30 and 30 violations after its first thirteen passes (about
40 minutes), and had not ended when the session did, so this layout has
no routed or sign-off figures.

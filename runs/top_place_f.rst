.. ============================================================================
.. top_place_f.rst   Road centres registered before the road slots
.. ============================================================================

###################
Run top_place_f
###################

1 Cause
=======

On every layout of the top so far the worst setup paths ended at the road
builder's centre registers. On the placement of top_place_e, 722 of the
903 endpoints under 0 ns at func slow (ideal clocks, before repair) were
``g_centre[*].centre_q``, down to -0.97 ns; on the routed and repaired
top (eco_noclock_trial) the worst endpoint was still
``g_centre[4].centre_q[1][5]``. Each such path runs in one cycle from the
pair registers of stage C and the configuration copies (conv_x, conv_y)
through the three-operand sum ``(k + 1) * seed - k * conv``, its clamp
to 18 bits, and then to the eight road slots that may take it: on
top_place_e 4.3 ns of carry chain, 1.3 ns of clamp select (an a21oi_1
into 98 fF) and 1.4 ns of buffers to the slots' 8 x 16 flip-flops.

2 Change
========

The sums and the clamp now end in a register stage of their own (stage D,
``pair_d_centre``, 288 flip-flops with index, exists and valid), and the
road slots copy from it one cycle later. The reads of an event open in
the cycle in which its last pair enters stage A; a read granted in cycle
g returns in cycle g + 3 (the hit buffer's contract) and compare stage 1
meets the centres in cycle g + 5 at the earliest, while the last pair's
centres now reach their slot at the end of cycle 4. An assertion in
compare stage 1 holds that no stage-1 compare happens in a cycle in which
stage D writes a slot; with stage D's valid delayed by two more cycles
the assertion fired in the workload run, as a check of the check. No
output moves by a cycle: every bench run passes with the same figures
(64 cycles an event, decision latency 142 cycles in the workload run).

3 Result
========

``make place-vtx_top`` with the flow of commit 5fd3a38 (6 threads), then
``make report-vtx_top REPORT_MODE=func`` (func constraints, ideal
clocks, placement estimates, before the tree and its repair):

============================== ================== ==================
Figure                         top_place_e        top_place_f
============================== ================== ==================
Setup WNS / TNS, func slow     -0.905 / -187.6 ns -0.443 / -3.9 ns
Setup WNS, flow constraints    -0.968 ns          -0.807 ns
Hold WNS, func fast            -0.593 ns          -0.592 ns
Cells (without buffers)        107,560 (96,743)   108,907 (97,169)
Flip-flops                     18,002             18,286
Synthesized area (vtx_top)     6,509,317 um2      6,507,060 um2
Placed utilization             78.3%              78.7%
============================== ================== ==================

The area figures count the macros and tiles. The worst func path of
top_place_f runs from the hand-off's ``beat[1]`` to ``ev_p_pos[116]``:
the select of the 8:1 road multiplexers (256 x 16 loads) through a chain
of eight sg13g2_buf_1 that the placement's repair_design built, 5.99 ns
of the 7.15 ns arrival; the next are the pairing distances
(``pair_a_dist``, -0.18 ns). Under the flow's constraints, which leave
the scan enable free, the worst endpoints are scan-enable pins of the road
registers (-0.81 ns), which the tree stage's repair buffers; sign-off's
func mode holds the scan enable by case analysis.

The placed func setup of -0.443 ns is within 0.08 ns of the plan's
target of about -0.37 ns (5% of the period), not within it.

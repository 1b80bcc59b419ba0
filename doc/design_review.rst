..
   ===========================================================================
   design_review.rst : review findings of the Newberg-VTX plan
   ===========================================================================

###############################
Newberg-VTX Design Review Table
###############################

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it: ordinary operation, limits, errors and mode changes, and the area, pin,
routing, timing, power and IR budgets. The following table gives each
fault that a case showed, its severity, the fix now in the Newberg-VTX
Design Specification, and the testbench run or flow run that would fail if
the fault came back. Bench runs are named as in the run list of the top's
design file (``+test=NAME``), and their vectors are in ``tests/cases/NAME``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With ``trig_out_ready`` low the collector holds event n, and the feeder
       issues event n+1, whose results reach the busy collector and are
       dropped or merged. An event with no pair never tells the collector
       that it has ended.
     - serious
     - Tiles and result chains are a fixed-latency pipe. The feeder starts an
       event only on a collector credit and passes the pair count (possibly
       zero); the collector has two accumulators and closes an event a fixed
       time after its last pair.
     - bench runs ``backpressure`` (ready low for 2,000 cycles at full rate),
       ``limits`` (a short event after a long one, events with zero and one
       pair), ``random``
   * - 2
     - The tile-level clock gate stops the tile's reset register and its
       ``cfg_*`` capture while idle, clears the first pair and repeats a
       stale result when the clock stops.
     - serious
     - The reset register, port registers and gate-enable logic stay on the
       ungated branch; the gate opens for a valid pair, any stage valid or a
       pending reset. ``hit_in_ready`` rises only after every reset stage.
     - bench runs ``idle`` (configure while idle, then the first event),
       ``reset`` (reset in mid-traffic, a beat in the first cycle after it);
       tile bench run ``reset``
   * - 3
     - A register write right after event n reaches the tiles while events
       n and n-1 are in flight, so they are cut with mixed values.
     - serious
     - A register write drains the pipeline before it takes effect.
     - bench run ``config`` (each cut and road register written in the beat
       after an event, against the model)
   * - 4
     - A last hit outside the time window is dropped with its end flag, so
       events merge; an event with no hit never closes.
     - serious
     - The window suppresses only the write, seed and sums; the flag always
       ends the event. EVENT_END closes an event with no hit word.
     - bench run ``limits`` (last hit out of window, every hit out of window,
       empty events)
   * - 5
     - An alignment write issued one stage after its packet's last beat meets
       the next beat's lookup on a single-port macro.
     - moderate
     - Table writes and reads use only the slot of their own control word; an
       assertion fires if a lookup and a table access meet.
     - bench run ``config`` (a table write followed at once by two hits that
       use the entry), assertion in vtx_ingest on in every run
   * - 6
     - With one chain per tile, a tile's chain is 1.37 times the mean at five
       tiles and 1.66 times at four.
     - moderate
     - Each tile carries four chains, spread with the top's flip-flops over
       the eight top chains within 10% of the mean.
     - floorplan and scan check script (chain lengths), scan shift
       simulation
   * - 7
     - Two tracks with equal positions give a zero slope difference, and a
       one-strip intercept difference over a one-LSB slope difference
       overflows the quotient.
     - moderate
     - The operand stage detects a zero divisor or ``|N| >= 256|D|`` and
       gives a defined no-vertex result, in the specification and the model.
     - tile bench run ``random`` (zero D, quotient range boundary), bench run
       ``limits`` (parallel tracks, out-of-range quotient)
   * - 8
     - With seeds captured at ingest and matching in layers 1 to 3 only, the
       two layer-0 hit buffers are written but never read.
     - serious
     - Every layer, layer 0 included, is matched on aligned positions read
       from the buffers.
     - bench run ``limits`` (a layer-0 alignment offset that moves the
       aligned hit away from its strip position)
   * - 9
     - Ten macro rows, five channels and the pin band need about 2,200 um
       against a core of about 1,960 um.
     - serious
     - Pins, table SRAMs and the stream logic move to a full-width south
       band; the spine holds only the hit SRAMs and four channels.
     - trial floorplan and placement of vtx_top, floorplan check script
   * - 10
     - The plan's registers alone need about 437,000 um2 against 280,000 um2
       for the whole top, so the die would sit at 19 to 25% utilization.
     - serious
     - The top is sized from its flip-flop inventory and the outline is
       derived from the first synthesis for 52% at the top and 58% in the
       tiles.
     - first synthesis cell and area counts, utilization in the floorplan
       check script on the placed design
   * - 11
     - The table SRAM row leaves 167 um of the spine for 590 to 708 of its
       792 north-south tracks of buses.
     - serious
     - The table SRAMs move to the south band; no channel may carry more
       than 60% of its tracks in any direction.
     - global-route congestion map of the vtx_top trial placement
   * - 12
     - Metal1 and Metal5 are both horizontal, so a tile's Metal5 straps touch
       only the rail beneath them and rows between straps float.
     - moderate
     - The tile grid is Metal1 rails, Metal4 straps and Metal5 straps, the
       Metal5 straps being its supply pins.
     - check_power_grid in the tile flow, grid and ir checks of the tile's
       sign-off run

2 Second review
===============

A second reading of the plan against the requirements gave the cases
below. Each held for the plan as first written, and each was fixed in the
Newberg-VTX Interface Specification, the reference model and the RTL before
the RTL was first simulated. Every run named below passes on the RTL. A
zero-delay simulation cannot show the hazard of case R4, so its cover is the
structure of the macro controls together with the reset run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Road centres computed from unaligned seeds are compared with aligned
       hits, so a seed offset of 3 strips moves the layer-3 centre by 12
       strips and real tracks are lost.
     - serious
     - Seeds are captured after the alignment lookup, in aligned positions,
       and centres are computed from them.
     - bench run ``limits`` (seed segment with a large layer-0 offset),
       ``workload`` (every segment aligned)
   * - R2
     - Empty events write no hit, so they bypass the region interlock and
       close on top of events still being read.
     - serious
     - Every event claims its region and record before its first word is
       accepted, and ``hit_in_ready`` waits for the region's release.
     - bench run ``limits`` (a run of empty events after a full one)
   * - R3
     - Read-back replies have no flow control and are lost while the output
       is stalled.
     - serious
     - A read request is accepted only while an output entry is reserved for
       its reply, counting replies in flight.
     - bench run ``backpressure`` (many read requests while the output is
       stalled)
   * - R4
     - An untimed reset clear changes a table macro's enable or address
       inside its setup window and corrupts an entry.
     - serious
     - Table macro controls come from registers without asynchronous clear,
       forced inactive synchronously one cycle before the clear.
     - bench run ``reset`` (tables read back and used after resets in
       mid-traffic); the macro controls in vtx_ingest and vtx_hit_buffer are
       registers without clear, gated by the early reset
   * - R5
     - A beat with two control words needs two lookup slots and two drains.
     - moderate
     - Ingest processes the two words of a control beat one after the other,
       each with its own slot and drain.
     - bench run ``config`` (two reads in one beat, EVENT_END and REG_WRITE
       in one beat)
   * - R6
     - The strip-to-position mapping is undefined and aligned edge strips
       wrap around 16 bits.
     - moderate
     - Positions are ``16 * (strip - 2048)`` for both arms and the aligned
       sum saturates to 16 bits, in the RTL and the model.
     - bench run ``limits`` (edge strips with large offsets)

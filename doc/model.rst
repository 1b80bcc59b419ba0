..
   ===========================================================================
   model.rst : reference model and vector generator of Newberg-VTX
   ===========================================================================

##########################################
Newberg-VTX Reference Model and Vectors
##########################################

The reference model is a transaction-level description of Newberg-VTX in
Python 3.11, using the standard library only. It takes input beats in stream
order and returns the trigger primitives and read-back words that the block
must produce, bit for bit as the Newberg-VTX Interface Specification defines
them. It is not cycle accurate, so it says nothing about latency or about the
interleaving of primitives and read-back words on the output stream. The
vector generator drives the model with fixed seeds and writes the case
folders that the testbenches read.

1 Model
=======

1.1 Interface
-------------

The model is used through the class and functions in the following table.

============================ ======================================================
Name                         Function
============================ ======================================================
``VtxModel()``               Block after power-up: registers at reset values,
                             both tables unknown
``VtxModel.beat(data)``      Processes one 64-bit beat, word 0 first; returns the
                             primitives and read-back words it produced
``VtxModel.reset()``         ``rst_n`` pulse: registers, event number, counters
                             and staging cleared, open event discarded
``VtxModel.idle(cycles)``    Cycles without a beat, counted toward the reset
                             window of table writes
``VtxModel.primitives``      Every primitive so far, in event order
``VtxModel.readbacks``       Every read-back word so far, in request order
``VtxModel.events``          One record per event (seeds, candidates, pairs with
                             tile results, best pair, primitive)
``fit_pair(...)``            Fit tile result for one pair from ``cuts`` (RES_CUT,
                             AGREE_CUT, ANGLE_CUT), tag, index and the two
                             candidates as 128-bit integers
``fit_pair_detail(...)``     The same, with N, D, vertices, widths and the
                             outcome of each cut
``pack_tile_result(r)``      114-bit tile result as in the vector files
============================ ======================================================

Word encoders (``hit_word``, ``reg_write_word``, ``alignment_packet`` and so
on) build input words, and ``beat_data`` packs two of them into a beat.

1.2 Arithmetic
--------------

Every shift written ``>>>`` in the specification is an arithmetic shift that
floors, which is what the Python ``>>`` operator does on negative integers.
Quotients that truncate toward zero (vertex position and direction) use a
separate function. Intermediate values are unbounded integers, and each width
limit is applied only where the specification places a saturation or a field.

1.3 Unknown table entries
-------------------------

Both tables start unknown. A hit that reads an unknown alignment or gain
entry, or a TABLE_READ of one, raises ``VectorError``, because the result
would depend on the contents of an unwritten SRAM. A beat that holds a
control word next to a hit word raises the same error.

A TABLE_WRITE accepted in the last 8 cycles before reset may or may not take
effect. Every beat and every idle cycle takes at least one cycle, so
``reset()`` returns every entry written in the last 8 of them to unknown,
and the generator must write such an entry again before a hit uses it.

2 Running
=========

The commands below are run from the root of the repository.

==================================== =============================================
Command                              Result
==================================== =============================================
``cd model && python3 -m unittest``  Self-tests of the model against hand-worked
                                     examples (hit arithmetic, fits, quotients,
                                     one complete event, registers, tables)
``python3 tests/cases/gen_cases.py`` Writes every case folder under
                                     ``tests/cases/`` and prints the size and
                                     cut statistics of each run
==================================== =============================================

The generator takes about 40 s. It stops with ``GeneratorError`` when a file
would break the width of the vector contract, when a full-rate event is not
64 beats with at most 32 hits per layer and projection, when the workload
does not fail each cut on some pairs, or when a tile run misses one of its
boundary cases. The files are identical from one run to the next.

3 Vector Generator
==================

3.1 Detector setup
------------------

Every run writes all 256 entries of both tables (alignment packets of two
TABLE_DATA words and a TABLE_WRITE, two control words to a beat) and the
registers in the following table, unless the run changes them.

================ ============ ===========================================
Register         Value        Note
================ ============ ===========================================
CONV_X, CONV_Y   -24, 40      converter, 1/16 strip
SEED_THRESHOLD   180          raw energy
TIME_WINDOW      6 to 26      track hits arrive at about 16
ROAD_WINDOW      400          25 strips
RES_CUT          900          about 70 % of the pairs pass
AGREE_CUT        64           about half of the pairs pass
ANGLE_CUT        480000       about 75 % of the pairs pass
================ ============ ===========================================

Alignment offsets are Gaussian with a width of 1.5 strips, limited to 4
strips, and scales are uniform within +-160. Gains are 4096 +- 250 (Gaussian)
on the 12-bit fraction scale.

3.2 Events
----------

Physics events contain 2 to 4 conversion pairs from a converter one layer
spacing before layer 0. The conversion point is spread by 2.5 strips around
(CONV_X, CONV_Y), and each track is a straight line with a deflection of
120 to 480 (1/16 strip per layer) away from the photon direction, towards
negative positions in the electron arm and positive ones in the positron arm.
Every true position receives a Gaussian error of 0.25 strip and is then
placed on the strip whose aligned position is nearest, through the tables
that the model holds at that moment. The x and y hits of one layer carry
nearly the same energy, so seed pairing by energy finds the right y seed in
most roads. Noise hits fill the event to 128 hits, with random strips, times
and mostly low energies, and 4 % of them exceed the seed threshold.

3.3 Top-level runs
------------------

Each top-level folder holds ``stim.hex``, ``prim.hex`` and ``rb.hex``. The
following table lists the runs. The cycle figure is an estimate of the bench
time with one cycle for each beat and idle cycle, two for a beat of two
control words, the stall time and the expected gaps.

============ ======= ====== ==== ======== ===================================================
Folder       Beats   Prim   Rb   Cycles   Content
============ ======= ====== ==== ======== ===================================================
workload     10117   150    2    10800    150 events of 128 hits (64 beats) back to back,
                                          MARK around events 25 to 124, ready high
quarter      3077    40     2    11500    the same events, each followed by 192 idle cycles
idle         580     1      0    4300     configuration, 3000 idle cycles, one event with
                                          a vertex
sorted       2437    30     2    3150     hits sorted by layer and projection, up to 32 of
                                          one layer and projection in 16 beats
limits       2281    86     10   3450     listed in section 3.4
config       1975    27     34   2750     listed in section 3.5
backpressure 3251    42     94   6000     ready low for 2000 cycles with 28 reads queued,
                                          then random ready at 96/256 and 24/256
reset        1915    21     33   3100     three resets inside traffic, 11 primitives and 10
                                          read-backs with flag 1
random       2993    79     63   5400     random gaps and ready, events of 1 to 170 hits,
                                          every control word, register and table changes
reset_wait   20450   600    389  107800   112 one-cycle resets 9 to 200 cycles after a
                                          TABLE_WRITE taken behind a waiting register
                                          access, TABLE_READs without read-back room or an
                                          empty event without a region; each entry is
                                          read back after its reset
============ ======= ====== ==== ======== ===================================================

The top-level runs add up to about 158,000 cycles. The third reset of the
reset run acts two empty beats after three full events and six TABLE_READs,
with no register access or DRAIN between them, so primitives and read-back
words are still inside the block when the reset discards them.

3.4 Limits run
--------------

The limits run uses its own setup. Central segments (the four next to the
arm boundary) have no scale and whole-strip offsets, so that exact positions
can be placed with strips. Layer-0 offsets of +16 strips (x, positron arm)
and -12 strips (y, electron arm) move the seeds away from their strips.
Layer 3 has offsets of -2000 and +2000 at the outer edge segments, and three
segments are disabled. The events cover, in order:

- one pair, and zero pairs (one arm only, and a missing layer-2 hit)
- 32, 80 and 128 hits in one layer and projection, with a track hit as the
  128th
- 160 hits in layer 0 x (32 dropped and counted, two seeds among them)
- more than 8 seeds in one arm and projection, and 8 pairs (64 fits)
- empty events (EVENT_END alone and twice in a beat), an event ended by
  EVENT_END, a last hit out of the time window, every hit out of window
- tracks through a disabled segment and a seed in a disabled segment
- a duplicated seed that gives two identical roads (lowest index wins)
- eight events with eight y seeds in each arm, in which the y seed nearest
  in energy to the x seed takes each slot of the electron list once, the
  positron list holds it three slots later, and the slot of the other arm's
  nearest seed is far in energy
- road 5 of both arms behind five far x seeds each, with every positron
  hit after the electron hits of its layer and projection
- electron roads 4 and 7 as candidates, then the same event without the
  layer-3 x hit of road 7, so that road 7 exists but is no candidate
- the fifth positron y seed, in word 1 of an even event, with the positron
  layer-3 y hit exactly at the road window, so that a change of 4 in the
  seed position would lose the hit
- with ROAD_WINDOW 0xFFFF: parallel tracks (D = 0), a vertex at
  ``|N| = 256|D| - 160`` in both projections (z saturates in the primitive),
  ``|N| = 256|D|`` in x, and an out-of-range quotient in x
- the parallel and out-of-range pairs again on electron roads 1 and 5, behind
  far x seeds whose layer-3 centres lie beyond every hit
- steep tracks whose layer-3 positions saturate at -32768 and 32767, with
  saturated slopes and clamped widths
- electron slopes, and positron slopes on a realigned segment, saturated at
  -32768, with energy weights for which a slope of -32767 would change the
  direction fields
- energy sums saturated by gains of 0xFFFF, restored afterwards
- the true pair on the eighth seed of all four seed lists, behind seven far
  seeds in each, in an even and then an odd event (best pair index 63)
- 32 pairs at placed positions, one on each of electron roads 0 to 3, with
  ``|D| = 16002`` in the tested projection and ``256|N|`` either 10 above or
  6 below a multiple ``M|D|`` with ``M`` 3 modulo 4, so that each radix-4
  step of the dividers decides between neighbouring quotients, and the other
  projection's vertex exactly at AGREE_CUT above or below
- 8 pairs whose x and y projections are equal and have no vertex (``D = 0``,
  and ``|N| = 32000`` with ``|D| = 20``), while the residual and angle cuts
  pass, so that the missing vertex alone refuses each pair
- read-back of the special entries, EVENT_COUNT and DROP_COUNT

3.5 Configuration run
---------------------

The configuration run changes each cut and road register between events,
with the first REG_WRITE in the beat right after an event. With RES_CUT at
8192 (bit 13 alone), four events are chosen whose best pair lies on each
tile in turn. The run moves CONV_X and CONV_Y away from the physics converter, sends a TABLE_READ
inside an event and a REG_READ that ends one, and writes an alignment and a
gain entry immediately before a beat of two hits that use it (a hit just
before the packet reads the old entry). Beats with two control words cover
two reads, EVENT_END with REG_WRITE, two EVENT_ENDs, a REG_WRITE followed by
its REG_READ and a TABLE_WRITE followed by its TABLE_READ. The run also
contains a REG_WRITE into an open event, reserved opcodes and NOPs inside
and between events, writes to read-only and unused addresses, register
masks, three and one TABLE_DATA words before a TABLE_WRITE, and an event
that ends in word 0 of the beat whose word 1 starts the next event.

3.6 Tile runs
-------------

Each tile folder holds ``cfg.hex``, ``pairs.hex`` and ``result.hex``. The
ANGLE_CUT of each run is chosen so that both ``A >> 1 = ANGLE_CUT`` and
``A >> 1 = ANGLE_CUT + 1`` can be reached, as the following table shows.

=========== ====== ========================= ==============================================
Folder      Pairs  Cuts (RES, AGREE, ANGLE)  Content
=========== ====== ========================= ==============================================
tile_random 2988   900, 64, 480068           1967 physics pairs, 900 random pairs,
                                             121 crafted boundary pairs
tile_gaps   846    1200, 100, 400009         475 physics pairs, 250 random pairs,
                                             121 crafted boundary pairs
=========== ====== ========================= ==============================================

Random pairs include uniform positions, zig-zag tracks (saturated residual),
steep tracks (saturated slopes and clamped widths) and parallel tracks. The
crafted pairs hit each cut exactly at its limit and one step beyond it with
the other cuts passing, put widths at -1023, -1024 and +-1024 before the
clamp, and place ``|N|`` at ``256|D| - 2`` and ``256|D|`` for both signs of N and D, as
well as N = 0 and D = 0. The quotient boundaries are placed in x alone, in y
alone and in both, with ``|D|`` from 6 to 306. Two pairs have a
disagreement of 8192 plus half the agreement cut. The generator prints the count of every such case.

3.7 File details
----------------

The count line of every file has the same width as its entries. The
argument of a DRAIN entry holds the number of ``prim.hex`` entries listed
before it in bits 31:0 and of ``rb.hex`` entries in bits 63:32. At a RESET,
the entries listed since the last DRAIN get flag 1. The generator refuses a
run in which the flag-1 entries of two resets would be adjacent, because the
bench could not tell them apart.

4 Properties and Limitations
============================

For any four positions S and T have the same parity, so N and D of the
vertex division are always even and ``|N| = 256|D| - 1`` cannot occur. The
summed residual R is always even, so the residual cut is tested at RES_CUT
and RES_CUT + 2.

DROP_COUNT wraps modulo 2^16 in the model. No run comes near the limit, so
the vectors do not tell wrapping from saturation. The cycle figures are
estimates, because hardware rates for control words and for events with more
than 32 hits in one layer and projection are not modelled.

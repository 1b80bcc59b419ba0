..
   ===========================================================================
   interface.rst : ports, formats, registers and results of Newberg-VTX
   ===========================================================================

##########################################
Newberg-VTX Interface Specification
##########################################

Newberg-VTX is the vertex trigger core of one sector ASIC of the pair
spectrometer. It takes hits and configuration packets on one 64-bit input
stream and returns one 64-bit trigger primitive for every event, and one
read-back word for every read request, on one 64-bit output stream. This
document states what is seen at the ports of the top level (vtx_top) and of
the fit tile (vtx_tile), fully enough to build a reference model and a
self-checking testbench from it. Every number format and rounding rule
below is binding, and the reference model in ``model/`` follows it bit for
bit.

1 Ports
=======

1.1 Top level
-------------

The top level has one clock and the ports listed in the following table.
Every input is sampled on the rising edge of ``clk``, and every output is
driven from a register.

==================== ===== ========= ===============================================
Port                 Dir   Width     Function
==================== ===== ========= ===============================================
clk                  in    1         Core clock, 137 MHz (7.30 ns) in mission mode
rst_n                in    1         Reset, active low, synchronous to clk
hit_in_data          in    64        Input beat, word 0 in bits 31:0, word 1 in 63:32
hit_in_valid         in    1         Input beat is valid
hit_in_ready         out   1         The block accepts the beat in this cycle
trig_out_data        out   64        Trigger primitive or read-back word
trig_out_valid       out   1         Output word is valid
trig_out_ready       in    1         The link block accepts the word in this cycle
scan_en              in    1         Scan shift enable
test_mode            in    1         Test mode: internal resets follow rst_n
scan_in              in    8         Scan chain inputs
scan_out             out   8         Scan chain outputs
==================== ===== ========= ===============================================

A beat is transferred in every cycle in which both ``hit_in_valid`` and
``hit_in_ready`` are high, and an output word in every cycle in which both
``trig_out_valid`` and ``trig_out_ready`` are high. Once ``trig_out_valid``
is high, it and ``trig_out_data`` hold until the word is transferred. The
link block follows the same rule on the input stream.

1.2 Fit tile
------------

The fit tile is hardened once and placed N_TILES times. Its ports are
listed in the following table. Every input goes straight into a register at
the tile edge, and every output comes straight from one.

===================== ===== ====== ==============================================
Port                  Dir   Width  Function
===================== ===== ====== ==============================================
clk                   in    1      Core clock
rst_n                 in    1      Reset from the top's reset tree, active low
pair_in_valid         in    1      A pair is presented in this cycle
pair_in_tag           in    4      Event tag (event number, bits 3:0)
pair_in_index         in    6      Pair index: electron road in 5:3, positron road in 2:0
pair_in_electron      in    128    Electron candidate (section 5.1)
pair_in_positron      in    128    Positron candidate (section 5.1)
cfg_res_cut           in    20     Residual cut (register RES_CUT)
cfg_agree_cut         in    20     Vertex agreement cut (register AGREE_CUT)
cfg_angle_cut         in    20     Opening-angle cut (register ANGLE_CUT)
result_out_valid      out   1      A result is presented in this cycle
result_out_tag        out   4      Event tag of the pair
result_out_index      out   6      Pair index of the pair
result_out_pass       out   1      The pair passed every cut
result_out_residual   out   20     Summed residual R, saturated at 2^20 - 1
result_out_z          out   19     Vertex position z, Q10 layers (0 without vertex)
result_out_slope      out   64     Track slopes u, four 16-bit fields (section 5.5)
scan_en               in    1      Scan shift enable
test_mode             in    1      Test mode
scan_in               in    4      Scan chain inputs
scan_out              out   4      Scan chain outputs
===================== ===== ====== ==============================================

A pair presented with ``pair_in_valid`` high in cycle c gives its result
with ``result_out_valid`` high in cycle c + 16, for every c, so that results
leave in pair order and the tile never stalls. The cut inputs are sampled
in every cycle. A change of a cut input applies to pairs presented two or
more cycles after it, and the top changes the cuts only while no pair is in
flight. After ``rst_n`` rises, the first pair may be presented in the third
cycle.

2 Input stream
==============

2.1 Words
---------

Each beat carries two 32-bit words, which are processed in stream order:
word 0 of a beat before its word 1, and every word of a beat before the
words of the next beat. Bits 31:30 of a word give its kind.

========== ===================== ================================================
Bits 31:30 Kind                  Fields
========== ===================== ================================================
00         empty                 none; the word is ignored
01         hit                   layer 29:28, projection 27, strip 26:15,
                                 energy 14:5, time 4:0
10         hit, last of event    as for a hit
11         control               opcode 29:26, operand 25:0
========== ===================== ================================================

A beat that holds a control word holds no hit word. Strip bit 11 gives the
arm: 0 for the electron arm and 1 for the positron arm. Projection 0 is x
and projection 1 is y. Layer 0 lies nearest the converter.

2.2 Events
----------

An event is the sequence of hit words from the first hit word after the
previous event's end up to its end. An event ends with a hit word of kind
10, with an EVENT_END control word, or with a REG_WRITE or REG_READ control
word while an event is open (section 3.3). An EVENT_END with no open event
ends an empty event. Every event that ends gives exactly one trigger
primitive, and events are numbered from 0 after reset, modulo 256.

A 128-hit event fills 64 beats exactly. The block sustains one such event
every 64 cycles when no layer and projection holds more than 32 of its hits
and ``trig_out_ready`` stays high. Events with more hits in one layer and
projection are processed correctly at a lower rate.

2.3 Hit processing
------------------

Each hit word is processed as follows, in integer arithmetic. The
operator ``>>>`` is an arithmetic shift right, which truncates toward minus
infinity, and ``sat16`` clamps a value to the range -32768 to 32767.

1. Table address: ``addr = {projection, layer[1:0], arm, strip[10:7]}``
   (8 bits, projection in bit 7). The hit reads the alignment entry and the
   gain entry at this address.
2. Position: ``p = 16 * (strip - 2048)``, a 16-bit two's complement value
   in 1/16 strip. The electron arm lies at negative and the positron arm at
   non-negative positions.
3. Aligned position:
   ``a = sat16(p + offset + (((strip[6:0] - 64) * scale) >>> 10))``, with
   ``offset`` and ``scale`` from the alignment entry (section 4.2).
4. Acceptance: the hit is accepted when ``TIME_LO <= time <= TIME_HI``
   (unsigned, register TIME_WINDOW) and the entry's disable bit is 0. A
   hit that is not accepted is not stored, seeded or summed, but a last-of-
   event flag on it still ends its event.
5. Calibrated energy: ``e = (energy * gain) >> 12`` (unsigned, 14 bits).
6. Energy sums: the event keeps one sum for each arm, over its accepted
   hits of both projections, saturated at 2^20 - 1.
7. Storage: the accepted hit is stored for road building under its layer
   and projection. An event stores at most 128 hits of one layer and
   projection; later ones are dropped from storage only (they are still
   summed and may still be seeds) and counted in DROP_COUNT.
8. Seeds: an accepted layer-0 hit whose raw energy is greater than
   SEED_THRESHOLD is a seed of its arm and projection, up to the first 8
   seeds of each arm and projection in stream order. A seed keeps its
   aligned position and its raw energy.

3 Control words
===============

3.1 Opcodes
-----------

The opcode of a control word is bits 29:26 and its operand bits 25:0. A
configuration packet is a sequence of control words that ends with one of
the words marked as last in the following table.

====== =========== ===== ======================================================
Opcode Name        Last  Operand and action
====== =========== ===== ======================================================
0      NOP         no    ignored
1      EVENT_END   yes   ends the open event, or an empty event
2      REG_WRITE   yes   address 25:20, data 19:0; writes a register (3.3)
3      REG_READ    yes   address 25:20; returns the register (3.3)
4      TABLE_DATA  no    data 15:0; shifted into the 48-bit staging register:
                         ``staging = {staging[31:0], data}``
5      TABLE_WRITE yes   table 25, address 23:16, data 15:0; writes an entry (3.2)
6      TABLE_READ  yes   table 25, address 23:16; returns an entry of copy 0
7-15   reserved    no    ignored
====== =========== ===== ======================================================

Operand bits that the table does not name are ignored. Table 0 is the
alignment table and table 1 the gain table. The staging register is cleared
by reset.

3.2 Table access
----------------

A TABLE_WRITE to table 0 writes ``{staging[31:0], data}`` into entry
``address`` of both copies of the alignment table, so an alignment packet
is two TABLE_DATA words (bits 47:32, then 31:16) and a TABLE_WRITE (bits
15:0). A TABLE_WRITE to table 1 writes ``data`` into both copies of the gain
table. A TABLE_READ returns the entry of copy 0.

Table accesses are ordered with hits in stream order. A hit in any word
after a TABLE_WRITE reads the new entry, and a hit before it the old one,
even in the very next beat. A TABLE_READ returns the value written by the
last TABLE_WRITE to that entry before it in the stream. The two words of
one beat are processed one after the other, so a beat may hold two control
words of any kind. The tables have no reset value and keep their contents
through reset, except that a TABLE_WRITE accepted in the last 8 cycles
before ``rst_n`` falls may or may not take effect. Reset never changes any
other entry.

3.3 Register access
-------------------

A REG_WRITE and a REG_READ first end the open event, if any. The block
then stops accepting beats until every earlier event has given its trigger
primitive to the output queue, and only then writes or reads the register.
Every event therefore sees the register values that precede it in the
stream, and a REG_READ returns the last value written before it.

A write to a read-only or unused address has no effect, and a read of an
unused address returns 0.

3.4 Read-back words
-------------------

Every REG_READ and TABLE_READ returns one read-back word, in request order.
A request is accepted only while the output queue has room for its reply,
so replies are never lost while the output is stalled.

======== ==========================================================
Bits     Field
======== ==========================================================
63       1 (read-back)
62:60    source: 0 register, 1 alignment table, 2 gain table
59:56    0
55:48    address (register address in 53:48, entry address in 55:48)
47:0     data, zero-extended (register 20 bits, gain 16, alignment 48)
======== ==========================================================

4 Registers and tables
======================

4.1 Registers
-------------

Registers are 20 bits wide at most. The following table gives each with its
address and its value after reset. Signed fields are two's complement.

======= =============== ===== ============ =======================================================
Address Name            Mode  Reset        Fields
======= =============== ===== ============ =======================================================
0x00    ID              R     0xB7C01      identification
0x01    CONV_X          RW    0x00000      15:0 converter x position, signed, 1/16 strip
0x02    CONV_Y          RW    0x00000      15:0 converter y position, signed, 1/16 strip
0x03    SEED_THRESHOLD  RW    0x00000      9:0 raw energy a seed must exceed
0x04    TIME_WINDOW     RW    0x01F00      4:0 TIME_LO, 12:8 TIME_HI
0x05    ROAD_WINDOW     RW    0x00100      15:0 road half width, unsigned, 1/16 strip
0x06    RES_CUT         RW    0xFFFFF      19:0 largest summed residual R
0x07    AGREE_CUT       RW    0xFFFFF      19:0 largest vertex disagreement, Q10 layers
0x08    ANGLE_CUT       RW    0xFFFFF      19:0 largest opening-angle measure A / 2
0x09    EVENT_COUNT     R     0x00000      15:0 events ended since reset, modulo 2^16
0x0A    DROP_COUNT      R     0x00000      15:0 hits dropped from storage since reset, modulo 2^16
======= =============== ===== ============ =======================================================

Bits of a register above its fields read as 0. Every other address is
unused.

4.2 Tables
----------

Both tables have 256 entries, addressed as in section 2.3. Each has two
copies in the block, one for each word of a beat, and both copies are
written together.

========= ======== =========================================================
Table     Bits     Field
========= ======== =========================================================
alignment 15:0     offset, signed, 1/16 strip
alignment 31:16    scale, signed, in 2^-10 of 1/16 strip per strip from the
                   segment centre
alignment 32       disable: hits of this sensor segment are not accepted
alignment 47:33    stored and read back, no function
gain      15:0     gain, unsigned, 12 fraction bits
========= ======== =========================================================

5 Event processing
==================

5.1 Roads and candidates
------------------------

Road building runs for each arm separately, on the seeds and stored hits of
one event.

1. Pairing: each x seed i, in seed order, is paired with the y seed j of
   its arm whose raw energy is nearest to its own (lowest j on a tie). This
   forms road i. An arm without y seeds has no roads.
2. Road centres: for layer k = 0 to 3,
   ``cx(k) = sx + k * (sx - CONV_X)`` and ``cy(k) = sy + k * (sy - CONV_Y)``,
   with sx and sy the aligned positions of the road's seeds, in exact
   integer arithmetic. The converter lies one layer spacing before layer 0.
3. Matching: every stored hit of layer k and projection q of the road's
   arm is compared with the road's centre. With ``d = |a - c_q(k)|``, a
   hit with ``d <= ROAD_WINDOW`` and d smaller than that of the road's
   current hit in layer k and projection q becomes its hit there. Hits are
   compared in stream order, so the first of two equally near hits is kept.
4. Candidates: a road with a hit in all four layers of both projections is
   a candidate. Its position vector holds the eight hits' aligned
   positions, 16 bits each: x of layers 0 to 3 in bits 63:0 (layer 0 in
   15:0) and y of layers 0 to 3 in bits 127:64.

5.2 Pairs
---------

Every electron candidate i is paired with every positron candidate j, with
pair index ``8 * i + j``, where i and j are road numbers (x seed numbers).
An event has at most 64 pairs. Each pair is fitted as in sections 5.3 to
5.5, by one of the tiles.

5.3 Track fits
--------------

The four layers are equally spaced, so the least-squares fit of a track in
one projection uses fixed weights. For the positions v0 to v3 of one track
in one projection:

- ``T = v0 + v1 + v2 + v3``
- ``S = 3 * (v3 - v0) + (v2 - v1)``
- ``d1 = v0 - 2 * v1 + v2`` and ``d2 = v1 - 2 * v2 + v3``
- residual measure
  ``R = |3*d1 + 2*d2| + |4*d1 + d2| + |d1 + 4*d2| + |2*d1 + 3*d2|``,
  which is exactly ten times the summed absolute residual of the fit
- slope ``b = (S * 13107) >>> 3``, in 1/16 strip per layer with 14
  fraction bits

The fitted line of a track is ``x(z) = (5T - 3S)/20 + z * S/10``, with z in
layers from layer 0.

5.4 Vertex and cuts
-------------------

For each pair, with subscripts e and p for the two tracks and q for the
projection:

1. Residual cut: ``R_pair = R_ex + R_ey + R_px + R_py``; the pair passes
   this cut when ``R_pair <= RES_CUT``.
2. Division operands, for each projection:
   ``N_q = 5 * (T_pq - T_eq) - 3 * (S_pq - S_eq)`` and
   ``D_q = 2 * (S_eq - S_pq)``.
3. Range check: projection q has no vertex when ``D_q = 0`` or
   ``|N_q| >= 256 * |D_q|``.
4. Vertex position:
   ``z_q = sign * floor(|N_q| * 1024 / |D_q|)``, where sign is negative when
   exactly one of N_q and D_q is negative. The quotient thus truncates
   toward zero, and z_q is in layers with 10 fraction bits (19 bits signed).
5. Agreement cut: both projections have a vertex and
   ``|z_x - z_y| <= AGREE_CUT``. The pair's vertex position is
   ``z = (z_x + z_y) >>> 1``.
6. Opening-angle cut: ``w_q = clamp((b_eq - b_pq) >>> 14, -1023, 1023)`` and
   ``A = w_x^2 + w_y^2``; the pair passes when ``(A >> 1) <= ANGLE_CUT``.
7. The pair passes when it passes the residual, agreement and angle cuts.

5.5 Tile result
---------------

For each pair the tile returns its tag, index, pass flag, ``R_pair``
saturated at 2^20 - 1, z (0 when either projection has no vertex), and the
four reduced slopes ``u = sat16(b >>> 10)`` in ``result_out_slope``: electron
x in 15:0, electron y in 31:16, positron x in 47:32 and positron y in 63:48.

5.6 Best vertex and trigger primitive
-------------------------------------

The event's best pair is the passing pair with the smallest ``R_pair``,
and of those the one with the lowest pair index. With the arm energy sums
E_e and E_p of the event:

- ``W_e = E_e >> 4`` and ``W_p = E_p >> 4``
- for each projection q, with u the best pair's reduced slopes:
  ``dir_q = trunc((W_e * u_eq + W_p * u_pq) / (W_e + W_p))``, truncated
  toward zero, and 0 when ``W_e + W_p = 0``

The trigger primitive has the following fields. When no pair passed, the
vertex flag, index, z and direction fields are 0.

======== ===============================================================
Bits     Field
======== ===============================================================
63       0 (trigger primitive)
62       vertex flag: some pair passed
61:56    pair index of the best pair
55:48    event number
47:36    energy: ``min((E_e + E_p) >> 6, 4095)``
35:24    vertex position: ``sat12(z >>> 4)``, Q6 layers, signed
23:12    direction x: ``sat12(dir_x >>> 4)``, signed
11:0     direction y: ``sat12(dir_y >>> 4)``, signed
======== ===============================================================

``sat12`` clamps to the range -2048 to 2047.

6 Output stream
===============

Trigger primitives leave in event order and read-back words in request
order. The order between a primitive and a read-back word is free. The
output queue holds at least four primitives and four read-back words.
When it is full, the block stops accepting events stage by stage and
finally lowers ``hit_in_ready``. No accepted hit, event or request is lost.

The decision latency, from the transfer of the beat that ends an event to
``trig_out_valid`` for its primitive, with ``trig_out_ready`` high and no
earlier event in the block, is at most 192 cycles (about 1.4 us) when no
layer and projection stores more than 64 of the event's hits. Each further
hit stored in the fullest one adds one cycle, and so does each beat of the
next event whose two words are hits of one layer and projection, since the
hit buffer then writes the second word through the port that the road
builder reads (at most 320 cycles in all).

7 Reset
=======

``rst_n`` low for one cycle or more resets the block. After every rising
edge of ``clk`` that samples ``rst_n`` low, ``hit_in_ready`` and
``trig_out_valid`` are low, and ``hit_in_ready`` rises within 8 cycles
after the first edge that samples ``rst_n`` high. The first beat can be
transferred in the first cycle in which ``hit_in_ready`` is high. Reset
discards every event, request and output word that has not been
transferred, returns the registers to their reset values, restarts the
event number at 0, and clears the staging register. The tables keep their
contents (section 3.2).

In test mode (``test_mode`` high), every internal reset follows the
``rst_n`` pin directly, so that scan shifting never clears a register.
Test mode changes nothing else, except that a TABLE_WRITE that still waits
inside the block when ``rst_n`` falls may be lost.

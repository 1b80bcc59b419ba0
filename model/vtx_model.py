# ============================================================================
# vtx_model.py   Bit-exact reference model of Newberg-VTX
# ============================================================================

from collections import namedtuple

# ============================================================================
# Formats and register map
# ============================================================================

KIND_EMPTY   = 0
KIND_HIT     = 1
KIND_LAST    = 2
KIND_CONTROL = 3

OP_NOP         = 0
OP_EVENT_END   = 1
OP_REG_WRITE   = 2
OP_REG_READ    = 3
OP_TABLE_DATA  = 4
OP_TABLE_WRITE = 5
OP_TABLE_READ  = 6

TABLE_ALIGNMENT = 0
TABLE_GAIN      = 1

SOURCE_REGISTER  = 0
SOURCE_ALIGNMENT = 1
SOURCE_GAIN      = 2

REG_ID             = 0x00
REG_CONV_X         = 0x01
REG_CONV_Y         = 0x02
REG_SEED_THRESHOLD = 0x03
REG_TIME_WINDOW    = 0x04
REG_ROAD_WINDOW    = 0x05
REG_RES_CUT        = 0x06
REG_AGREE_CUT      = 0x07
REG_ANGLE_CUT      = 0x08
REG_EVENT_COUNT    = 0x09
REG_DROP_COUNT     = 0x0A

# address: (name, writable, reset value, field mask)
REGISTERS = {
    REG_ID:             ("ID",             False, 0xB7C01, 0xFFFFF),
    REG_CONV_X:         ("CONV_X",         True,  0x00000, 0x0FFFF),
    REG_CONV_Y:         ("CONV_Y",         True,  0x00000, 0x0FFFF),
    REG_SEED_THRESHOLD: ("SEED_THRESHOLD", True,  0x00000, 0x003FF),
    REG_TIME_WINDOW:    ("TIME_WINDOW",    True,  0x01F00, 0x01F1F),
    REG_ROAD_WINDOW:    ("ROAD_WINDOW",    True,  0x00100, 0x0FFFF),
    REG_RES_CUT:        ("RES_CUT",        True,  0xFFFFF, 0xFFFFF),
    REG_AGREE_CUT:      ("AGREE_CUT",      True,  0xFFFFF, 0xFFFFF),
    REG_ANGLE_CUT:      ("ANGLE_CUT",      True,  0xFFFFF, 0xFFFFF),
    REG_EVENT_COUNT:    ("EVENT_COUNT",    False, 0x00000, 0x0FFFF),
    REG_DROP_COUNT:     ("DROP_COUNT",     False, 0x00000, 0x0FFFF),
}

ENERGY_SUM_MAX   = (1 << 20) - 1
RESIDUAL_MAX     = (1 << 20) - 1
STORE_LIMIT      = 128
SEED_LIMIT       = 8
ROADS_PER_ARM    = 8
TABLE_ENTRIES    = 256
RESET_TABLE_RISK = 8


class VectorError(Exception):
    """Stimulus the specification leaves undefined (unknown table entry, mixed beat)."""


# ============================================================================
# Integer arithmetic
# ============================================================================

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat16(value):
    return clamp(value, -32768, 32767)


def sat12(value):
    return clamp(value, -2048, 2047)


def div_trunc(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return -quotient if (numerator < 0) != (denominator < 0) else quotient


# Python's >> on a negative int already floors, which is the >>> of the
# specification. Every shift below relies on that.

# ============================================================================
# Word encoders
# ============================================================================

def hit_word(layer, projection, strip, energy, time, last=False):
    kind = KIND_LAST if last else KIND_HIT
    return ((kind << 30) | ((layer & 3) << 28) | ((projection & 1) << 27)
            | ((strip & 0xFFF) << 15) | ((energy & 0x3FF) << 5) | (time & 0x1F))


def control_word(opcode, operand=0):
    return (KIND_CONTROL << 30) | ((opcode & 0xF) << 26) | (operand & 0x3FFFFFF)


def event_end_word():
    return control_word(OP_EVENT_END)


def reg_write_word(address, data):
    return control_word(OP_REG_WRITE, ((address & 0x3F) << 20) | (data & 0xFFFFF))


def reg_read_word(address):
    return control_word(OP_REG_READ, (address & 0x3F) << 20)


def table_data_word(data):
    return control_word(OP_TABLE_DATA, data & 0xFFFF)


def table_write_word(table, address, data):
    return control_word(OP_TABLE_WRITE, ((table & 1) << 25) | ((address & 0xFF) << 16) | (data & 0xFFFF))


def table_read_word(table, address):
    return control_word(OP_TABLE_READ, ((table & 1) << 25) | ((address & 0xFF) << 16))


def alignment_packet(address, entry):
    return [table_data_word(entry >> 32), table_data_word(entry >> 16),
            table_write_word(TABLE_ALIGNMENT, address, entry)]


def alignment_entry(offset, scale, disable=False, spare=0):
    return ((spare & 0x7FFF) << 33) | (int(disable) << 32) | ((scale & 0xFFFF) << 16) | (offset & 0xFFFF)


def beat_data(word0, word1=0):
    return (word0 & 0xFFFFFFFF) | ((word1 & 0xFFFFFFFF) << 32)


def word_kind(word):
    return (word >> 30) & 3


# ============================================================================
# Hit arithmetic
# ============================================================================

def table_address(layer, projection, strip):
    arm = (strip >> 11) & 1
    return (projection << 7) | (layer << 5) | (arm << 4) | ((strip >> 7) & 0xF)


def aligned_position(strip, entry):
    offset   = to_signed(entry, 16)
    scale    = to_signed(entry >> 16, 16)
    position = 16 * (strip - 2048)
    return sat16(position + offset + ((((strip & 0x7F) - 64) * scale) >> 10))


def calibrated_energy(energy, gain):
    return (energy * gain) >> 12


# ============================================================================
# Candidates and track fits
# ============================================================================

def pack_candidate(xs, ys):
    value = 0
    for k, position in enumerate(list(xs) + list(ys)):
        value |= (position & 0xFFFF) << (16 * k)
    return value


def unpack_candidate(value):
    fields = [to_signed(value >> (16 * k), 16) for k in range(8)]
    return fields[:4], fields[4:]


Track = namedtuple("Track", "total slope_sum residual slope")


def fit_track(v):
    total     = v[0] + v[1] + v[2] + v[3]
    slope_sum = 3 * (v[3] - v[0]) + (v[2] - v[1])
    d1        = v[0] - 2 * v[1] + v[2]
    d2        = v[1] - 2 * v[2] + v[3]
    residual  = (abs(3 * d1 + 2 * d2) + abs(4 * d1 + d2)
                 + abs(d1 + 4 * d2) + abs(2 * d1 + 3 * d2))
    slope     = (slope_sum * 13107) >> 3
    return Track(total, slope_sum, residual, slope)


def reduced_slope(slope):
    return sat16(slope >> 10)


# ============================================================================
# Fit tile
# ============================================================================

TileResult = namedtuple("TileResult", "passed tag index residual z slope")

PairDetail = namedtuple(
    "PairDetail",
    "residual numerator denominator vertex z_projection disagreement angle_w angle "
    "pass_residual pass_agree pass_angle")


def vertex_position(numerator, denominator):
    if denominator == 0 or abs(numerator) >= 256 * abs(denominator):
        return None
    return div_trunc(numerator * 1024, denominator)


def fit_pair_detail(cuts, tag, index, electron, positron):
    res_cut, agree_cut, angle_cut = cuts
    electron_x, electron_y = unpack_candidate(electron)
    positron_x, positron_y = unpack_candidate(positron)
    tracks = {("e", 0): fit_track(electron_x), ("e", 1): fit_track(electron_y),
              ("p", 0): fit_track(positron_x), ("p", 1): fit_track(positron_y)}

    # residual cut
    residual = sum(track.residual for track in tracks.values())
    pass_residual = residual <= res_cut

    # vertex per projection
    numerators, denominators, vertices = [], [], []
    for q in (0, 1):
        e, p = tracks[("e", q)], tracks[("p", q)]
        numerator   = 5 * (p.total - e.total) - 3 * (p.slope_sum - e.slope_sum)
        denominator = 2 * (e.slope_sum - p.slope_sum)
        numerators.append(numerator)
        denominators.append(denominator)
        vertices.append(vertex_position(numerator, denominator))

    # agreement cut
    if vertices[0] is None or vertices[1] is None:
        z, disagreement, pass_agree = 0, None, False
    else:
        z = (vertices[0] + vertices[1]) >> 1
        disagreement = abs(vertices[0] - vertices[1])
        pass_agree = disagreement <= agree_cut

    # opening-angle cut
    widths = [clamp((tracks[("e", q)].slope - tracks[("p", q)].slope) >> 14, -1023, 1023)
              for q in (0, 1)]
    angle = widths[0] ** 2 + widths[1] ** 2
    pass_angle = (angle >> 1) <= angle_cut

    # result fields
    slopes = [reduced_slope(tracks[key].slope)
              for key in (("e", 0), ("e", 1), ("p", 0), ("p", 1))]
    slope_field = 0
    for k, u in enumerate(slopes):
        slope_field |= (u & 0xFFFF) << (16 * k)
    passed = pass_residual and pass_agree and pass_angle
    result = TileResult(passed, tag & 0xF, index & 0x3F, min(residual, RESIDUAL_MAX), z, slope_field)
    detail = PairDetail(residual, numerators, denominators, vertices, z, disagreement,
                        widths, angle, pass_residual, pass_agree, pass_angle)
    return result, detail


def fit_pair(cuts, tag, index, electron, positron):
    return fit_pair_detail(cuts, tag, index, electron, positron)[0]


def pack_tile_result(result):
    return ((int(result.passed) << 113) | (result.tag << 109) | (result.index << 103)
            | (result.residual << 83) | ((result.z & 0x7FFFF) << 64) | result.slope)


def pack_pair(tag, index, electron, positron):
    return ((tag & 0xF) << 262) | ((index & 0x3F) << 256) | (electron << 128) | positron


# ============================================================================
# Trigger primitive
# ============================================================================

def slope_fields(slope):
    return [to_signed(slope >> (16 * k), 16) for k in range(4)]


def make_primitive(number, energy_e, energy_p, best):
    energy = min((energy_e + energy_p) >> 6, 4095)
    value = ((number & 0xFF) << 48) | (energy << 36)
    if best is None:
        return value

    u_ex, u_ey, u_px, u_py = slope_fields(best.slope)
    weight_e = energy_e >> 4
    weight_p = energy_p >> 4
    directions = []
    for u_e, u_p in ((u_ex, u_px), (u_ey, u_py)):
        if weight_e + weight_p == 0:
            directions.append(0)
        else:
            directions.append(div_trunc(weight_e * u_e + weight_p * u_p, weight_e + weight_p))

    value |= (1 << 62) | (best.index << 56)
    value |= (sat12(best.z >> 4) & 0xFFF) << 24
    value |= (sat12(directions[0] >> 4) & 0xFFF) << 12
    value |= sat12(directions[1] >> 4) & 0xFFF
    return value


def readback_word(source, address, data):
    return (1 << 63) | ((source & 7) << 60) | ((address & 0xFF) << 48) | (data & ((1 << 48) - 1))


# ============================================================================
# Top level
# ============================================================================

class EventState:
    def __init__(self):
        self.stored   = [[] for _ in range(8)]            # lp = 2 * layer + projection
        self.seeds    = [[[], []], [[], []]]             # [arm][projection] -> (a, raw energy)
        self.energy   = [0, 0]
        self.hits     = 0
        self.accepted = 0
        self.dropped  = 0


EventRecord = namedtuple(
    "EventRecord",
    "number energy seeds candidates pairs best primitive hits accepted dropped cuts")


class VtxModel:
    """Transaction-level model: beats in stream order, outputs in order."""

    def __init__(self):
        self.alignment  = [None] * TABLE_ENTRIES
        self.gain       = [None] * TABLE_ENTRIES
        self.written_at = [[-1] * TABLE_ENTRIES, [-1] * TABLE_ENTRIES]
        self.cycles     = 0
        self.primitives = []
        self.readbacks  = []
        self.events     = []
        self.reset()

    # ------------------------------------------------------------------------
    # Reset
    # ------------------------------------------------------------------------
    def reset(self):
        self.registers   = {address: spec[2] for address, spec in REGISTERS.items()}
        self.event_count = 0
        self.drop_count  = 0
        self.number      = 0
        self.staging     = 0
        self.event       = None

        # A TABLE_WRITE in the last 8 cycles before reset may be lost. Every
        # beat and every idle cycle counts as one cycle, a lower bound on the
        # time at the ports, so entries written within the last 8 become
        # unknown, and a later hit that reads one is refused. An older write
        # must survive, however long it waits inside the block.
        for table, entries in ((0, self.alignment), (1, self.gain)):
            for address in range(TABLE_ENTRIES):
                if self.written_at[table][address] > self.cycles - RESET_TABLE_RISK:
                    entries[address] = None

    def idle(self, cycles):
        """Cycles without a beat, which count toward the reset window."""
        self.cycles += cycles

    # ------------------------------------------------------------------------
    # Stream input
    # ------------------------------------------------------------------------
    def beat(self, data):
        words = (data & 0xFFFFFFFF, (data >> 32) & 0xFFFFFFFF)
        kinds = [word_kind(word) for word in words]
        if KIND_CONTROL in kinds and (KIND_HIT in kinds or KIND_LAST in kinds):
            raise VectorError("beat %016x mixes a control word and a hit word" % data)

        self.cycles += 1
        primitive_mark, readback_mark = len(self.primitives), len(self.readbacks)
        for word in words:
            self.word(word)
        return self.primitives[primitive_mark:], self.readbacks[readback_mark:]

    def word(self, word):
        kind = word_kind(word)
        if kind == KIND_HIT or kind == KIND_LAST:
            self._hit(word, kind == KIND_LAST)
        elif kind == KIND_CONTROL:
            self._control(word)

    # ------------------------------------------------------------------------
    # Register values
    # ------------------------------------------------------------------------
    def register(self, address):
        if address == REG_EVENT_COUNT:
            return self.event_count
        if address == REG_DROP_COUNT:
            return self.drop_count
        return self.registers.get(address, 0)

    def cuts(self):
        return (self.registers[REG_RES_CUT], self.registers[REG_AGREE_CUT],
                self.registers[REG_ANGLE_CUT])

    # ------------------------------------------------------------------------
    # Hits
    # ------------------------------------------------------------------------
    def _hit(self, word, last):
        layer      = (word >> 28) & 3
        projection = (word >> 27) & 1
        strip      = (word >> 15) & 0xFFF
        energy     = (word >> 5) & 0x3FF
        time       = word & 0x1F
        arm        = strip >> 11

        if self.event is None:
            self.event = EventState()
        event = self.event
        event.hits += 1

        address = table_address(layer, projection, strip)
        entry, gain = self.alignment[address], self.gain[address]
        if entry is None or gain is None:
            raise VectorError("hit reads unknown table entry 0x%02x" % address)

        window   = self.registers[REG_TIME_WINDOW]
        time_lo  = window & 0x1F
        time_hi  = (window >> 8) & 0x1F
        disabled = (entry >> 32) & 1
        if time_lo <= time <= time_hi and not disabled:
            event.accepted += 1
            position = aligned_position(strip, entry)
            event.energy[arm] = min(event.energy[arm] + calibrated_energy(energy, gain), ENERGY_SUM_MAX)

            # storage
            lp = 2 * layer + projection
            if len(event.stored[lp]) < STORE_LIMIT:
                event.stored[lp].append((arm, position))
            else:
                event.dropped += 1
                self.drop_count = (self.drop_count + 1) & 0xFFFF

            # seeds
            seeds = event.seeds[arm][projection]
            if layer == 0 and energy > self.registers[REG_SEED_THRESHOLD] and len(seeds) < SEED_LIMIT:
                seeds.append((position, energy))

        if last:
            self._end_event()

    # ------------------------------------------------------------------------
    # Control words
    # ------------------------------------------------------------------------
    def _control(self, word):
        opcode  = (word >> 26) & 0xF
        operand = word & 0x3FFFFFF

        if opcode == OP_EVENT_END:
            self._end_event()

        elif opcode == OP_REG_WRITE or opcode == OP_REG_READ:
            if self.event is not None:
                self._end_event()
            address = (operand >> 20) & 0x3F
            if opcode == OP_REG_WRITE:
                spec = REGISTERS.get(address)
                if spec is not None and spec[1]:
                    self.registers[address] = operand & spec[3]
            else:
                self.readbacks.append(readback_word(SOURCE_REGISTER, address, self.register(address)))

        elif opcode == OP_TABLE_DATA:
            self.staging = ((self.staging << 16) | (operand & 0xFFFF)) & ((1 << 48) - 1)

        elif opcode == OP_TABLE_WRITE:
            table   = (operand >> 25) & 1
            address = (operand >> 16) & 0xFF
            data    = operand & 0xFFFF
            if table == TABLE_ALIGNMENT:
                self.alignment[address] = ((self.staging & 0xFFFFFFFF) << 16) | data
            else:
                self.gain[address] = data
            self.written_at[table][address] = self.cycles

        elif opcode == OP_TABLE_READ:
            table   = (operand >> 25) & 1
            address = (operand >> 16) & 0xFF
            value   = (self.alignment if table == TABLE_ALIGNMENT else self.gain)[address]
            if value is None:
                raise VectorError("TABLE_READ of unknown entry %d:0x%02x" % (table, address))
            source = SOURCE_ALIGNMENT if table == TABLE_ALIGNMENT else SOURCE_GAIN
            self.readbacks.append(readback_word(source, address, value))

    # ------------------------------------------------------------------------
    # Event processing
    # ------------------------------------------------------------------------
    def _roads(self, event, arm):
        x_seeds, y_seeds = event.seeds[arm]
        if not y_seeds:
            return {}
        converter = (to_signed(self.registers[REG_CONV_X], 16), to_signed(self.registers[REG_CONV_Y], 16))
        window = self.registers[REG_ROAD_WINDOW]

        candidates = {}
        for i, (seed_x, energy_x) in enumerate(x_seeds):
            j = min(range(len(y_seeds)), key=lambda n: (abs(y_seeds[n][1] - energy_x), n))
            seed_y = y_seeds[j][0]

            positions = [[None] * 4, [None] * 4]
            for q, seed in ((0, seed_x), (1, seed_y)):
                for k in range(4):
                    centre = seed + k * (seed - converter[q])
                    nearest = None
                    for hit_arm, position in event.stored[2 * k + q]:
                        if hit_arm != arm:
                            continue
                        distance = abs(position - centre)
                        if distance <= window and (nearest is None or distance < nearest):
                            nearest = distance
                            positions[q][k] = position

            if None not in positions[0] and None not in positions[1]:
                candidates[i] = pack_candidate(positions[0], positions[1])
        return candidates

    def _end_event(self):
        event = self.event if self.event is not None else EventState()
        self.event = None
        cuts = self.cuts()
        tag = self.number & 0xF

        electrons = self._roads(event, 0)
        positrons = self._roads(event, 1)

        pairs = []
        for i in sorted(electrons):
            for j in sorted(positrons):
                index = ROADS_PER_ARM * i + j
                result, detail = fit_pair_detail(cuts, tag, index, electrons[i], positrons[j])
                pairs.append((index, electrons[i], positrons[j], result, detail))

        passing = [pair[3] for pair in pairs if pair[3].passed]
        best = min(passing, key=lambda r: (r.residual, r.index)) if passing else None

        primitive = make_primitive(self.number, event.energy[0], event.energy[1], best)
        self.primitives.append(primitive)
        self.events.append(EventRecord(self.number, tuple(event.energy), event.seeds,
                                       (electrons, positrons), pairs, best, primitive,
                                       event.hits, event.accepted, event.dropped, cuts))

        self.number      = (self.number + 1) & 0xFF
        self.event_count = (self.event_count + 1) & 0xFFFF

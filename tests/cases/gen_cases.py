#!/usr/bin/env python3
# ============================================================================
# gen_cases.py   Vector generator for the Newberg-VTX testbenches
# ============================================================================

import argparse
import copy
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import vtx_model as vm
from vtx_model import clamp, to_signed

CASES = ROOT / "tests" / "cases"


class GeneratorError(Exception):
    pass


# ============================================================================
# Stimulus commands and files
# ============================================================================

CMD_BEAT  = 0
CMD_IDLE  = 1
CMD_RESET = 2
CMD_READY = 3
CMD_DRAIN = 4
CMD_MARK  = 5
CMD_GAPS  = 6

READY_HIGH   = 0
READY_RANDOM = 1
READY_STALL  = 2

STIM_DIGITS   = 17
OUTPUT_DIGITS = 17
CFG_DIGITS    = 5
PAIR_DIGITS   = 67
RESULT_DIGITS = 29


def write_hex(path, values, digits):
    lines = ["%0*x" % (digits, len(values))]
    for value in values:
        if value < 0 or value >> (4 * digits):
            raise GeneratorError("%s: value %x does not fit %d digits" % (path, value, digits))
        lines.append("%0*x" % (digits, value))
    path.write_text("\n".join(lines) + "\n")


# ============================================================================
# Top-level run
# ============================================================================

class Run:
    def __init__(self, name, seed):
        self.name     = name
        self.rng      = random.Random(seed)
        self.model    = vm.VtxModel()
        self.stim     = []
        self.expected = {"prim": [], "rb": []}
        self.settled  = {"prim": 0, "rb": 0}
        self.cycles   = 0.0
        self.gap      = 0

    # ------------------------------------------------------------------------
    # Beats
    # ------------------------------------------------------------------------
    def beat(self, word0, word1=0):
        data = vm.beat_data(word0, word1)
        self.stim.append((CMD_BEAT, data))
        primitives, readbacks = self.model.beat(data)
        self.expected["prim"] += [[0, value] for value in primitives]
        self.expected["rb"] += [[0, value] for value in readbacks]
        self.cycles += 256.0 / (256 - self.gap)
        if vm.word_kind(word0) == vm.KIND_CONTROL and vm.word_kind(word1) == vm.KIND_CONTROL:
            self.cycles += 1

    def send(self, words):
        for word0, word1 in packed(words):
            self.beat(word0, word1)

    def preview(self, words):
        """Event records that the words would give, on a copy of the model."""
        events, self.model.events = self.model.events, []
        trial = copy.deepcopy(self.model)
        self.model.events = events
        for word0, word1 in packed(words):
            trial.beat(vm.beat_data(word0, word1))
        return trial.events

    # ------------------------------------------------------------------------
    # Bench commands
    # ------------------------------------------------------------------------
    def idle(self, cycles):
        self.stim.append((CMD_IDLE, cycles))
        self.model.idle(cycles)
        self.cycles += cycles

    def reset(self, cycles):
        # Outputs after the last DRAIN may be lost. Two such groups must not
        # touch, or the bench cannot tell which reset each belongs to.
        for stream, entries in self.expected.items():
            start = self.settled[stream]
            if start < len(entries):
                if start > 0 and entries[start - 1][0] == 1:
                    raise GeneratorError("%s: flag-1 %s groups of two resets touch" % (self.name, stream))
                for entry in entries[start:]:
                    entry[0] = 1
            self.settled[stream] = len(entries)
        self.stim.append((CMD_RESET, cycles))
        self.model.reset()
        self.cycles += cycles + 10

    def ready(self, mode, probability=0, low=0):
        self.stim.append((CMD_READY, mode | (probability << 8) | (low << 16)))
        if mode == READY_STALL:
            self.cycles += low

    def drain(self):
        counts = (len(self.expected["rb"]) << 32) | len(self.expected["prim"])
        self.stim.append((CMD_DRAIN, counts))
        for stream in self.expected:
            self.settled[stream] = len(self.expected[stream])
        self.cycles += 200

    def mark(self, stop):
        self.stim.append((CMD_MARK, int(stop)))

    def gaps(self, probability):
        self.stim.append((CMD_GAPS, probability << 8))
        self.gap = probability

    # ------------------------------------------------------------------------
    # Configuration
    # ------------------------------------------------------------------------
    def configure(self, setup, tables=True):
        words = [vm.reg_write_word(address, value) for address, value in sorted(setup.registers.items())]
        if tables:
            for address in range(vm.TABLE_ENTRIES):
                words += vm.alignment_packet(address, setup.alignment[address])
            for address in range(vm.TABLE_ENTRIES):
                words.append(vm.table_write_word(vm.TABLE_GAIN, address, setup.gain[address]))
        self.send(words)

    # ------------------------------------------------------------------------
    # Output files
    # ------------------------------------------------------------------------
    def write(self):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        write_hex(folder / "stim.hex", [(command << 64) | argument for command, argument in self.stim],
                  STIM_DIGITS)
        for stream in ("prim", "rb"):
            write_hex(folder / ("%s.hex" % stream),
                      [(flag << 64) | value for flag, value in self.expected[stream]], OUTPUT_DIGITS)

    def summary(self):
        beats = sum(1 for command, _ in self.stim if command == CMD_BEAT)
        flagged = sum(flag for flag, _ in self.expected["prim"]) + sum(flag for flag, _ in self.expected["rb"])
        return ("%-17s %6d entries %6d beats %5d prim %4d rb %3d flag-1 %7d cycles"
                % (self.name, len(self.stim), beats, len(self.expected["prim"]),
                   len(self.expected["rb"]), flagged, int(self.cycles)))


def packed(words):
    """Words two to a beat, never a control word beside a hit word."""
    beats, n = [], 0
    while n < len(words):
        if n + 1 < len(words) and compatible(words[n], words[n + 1]):
            beats.append((words[n], words[n + 1]))
            n += 2
        else:
            beats.append((words[n], 0))
            n += 1
    return beats


def compatible(word0, word1):
    kinds = {vm.word_kind(word0), vm.word_kind(word1)}
    return not (vm.KIND_CONTROL in kinds and (vm.KIND_HIT in kinds or vm.KIND_LAST in kinds))


# ============================================================================
# Detector setups
# ============================================================================

class Setup:
    def __init__(self, registers, alignment, gain):
        self.registers = dict(registers)
        self.alignment = list(alignment)
        self.gain      = list(gain)


def time_window(low, high):
    return (high << 8) | low


BASE_REGISTERS = {
    vm.REG_CONV_X:         -24 & 0xFFFF,
    vm.REG_CONV_Y:         40,
    vm.REG_SEED_THRESHOLD: 180,
    vm.REG_TIME_WINDOW:    time_window(6, 26),
    vm.REG_ROAD_WINDOW:    400,
    vm.REG_RES_CUT:        900,
    vm.REG_AGREE_CUT:      64,
    vm.REG_ANGLE_CUT:      480000,
}


def realistic_setup(rng, registers=None):
    alignment = []
    for _ in range(vm.TABLE_ENTRIES):
        offset = clamp(round(rng.gauss(0, 24)), -64, 64)
        scale = rng.randint(-160, 160)
        alignment.append(vm.alignment_entry(offset, scale))
    gain = [clamp(round(rng.gauss(4096, 250)), 3300, 4900) for _ in range(vm.TABLE_ENTRIES)]
    return Setup(registers or BASE_REGISTERS, alignment, gain)


# ============================================================================
# Physics
# ============================================================================

MARGIN = 96


class Physics:
    """Conversion pairs and noise, placed through the model's current tables."""

    def __init__(self, rng, model, converter=None):
        self.rng       = rng
        self.model     = model
        self.converter = converter
        self.spread    = 40
        self.noise     = 4.0
        self.time      = 16
        self.quiet     = False

    def converter_position(self):
        if self.converter is not None:
            return self.converter
        registers = self.model.registers
        return (to_signed(registers[vm.REG_CONV_X], 16), to_signed(registers[vm.REG_CONV_Y], 16))

    # ------------------------------------------------------------------------
    # Strip placement
    # ------------------------------------------------------------------------
    def position(self, layer, projection, strip):
        address = vm.table_address(layer, projection, strip)
        entry = self.model.alignment[address]
        if entry is None or self.model.gain[address] is None:
            return None
        return vm.aligned_position(strip, entry)

    def exact_strip(self, layer, projection, arm, target):
        low = 0 if arm == 0 else 2048
        for strip in range(low, low + 2048):
            if self.position(layer, projection, strip) == target:
                return strip
        raise GeneratorError("no strip of arm %d at %d (layer %d, projection %d)"
                             % (arm, target, layer, projection))

    def strip_for(self, layer, projection, arm, target):
        low, high = (0, 2047) if arm == 0 else (2048, 4095)
        guess = clamp(2048 + target // 16, low, high)
        entry = self.model.alignment[vm.table_address(layer, projection, guess)]
        if entry is not None:
            guess = clamp(guess - to_signed(entry, 16) // 16, low, high)
        best = None
        for radius in (6, 80):
            for strip in range(max(low, guess - radius), min(high, guess + radius) + 1):
                position = self.position(layer, projection, strip)
                if position is None:
                    continue
                error = abs(position - target)
                if best is None or error < best[0]:
                    best = (error, strip)
            if best is not None and best[0] <= 12:
                break
        if best is None:
            raise GeneratorError("no usable strip near %d" % target)
        return best[1]

    # ------------------------------------------------------------------------
    # Tracks
    # ------------------------------------------------------------------------
    def pair_positions(self, deflection=((120, 480), (120, 480))):
        rng = self.rng
        centre = self.converter_position()
        while True:
            origin = [centre[q] + clamp(round(rng.gauss(0, self.spread)), -3 * self.spread, 3 * self.spread)
                      for q in (0, 1)]
            photon = [rng.gauss(0, 20) for _ in (0, 1)]
            slopes = {0: [photon[q] - rng.uniform(*deflection[q]) for q in (0, 1)],
                      1: [photon[q] + rng.uniform(*deflection[q]) for q in (0, 1)]}
            tracks = []
            for arm in (0, 1):
                positions = [[origin[q] + (k + 1) * slopes[arm][q] for k in range(4)] for q in (0, 1)]
                tracks.append((arm, positions))
            if all(in_arm(arm, positions) for arm, positions in tracks):
                return tracks

    def track_hits(self, arm, positions, energy=None):
        rng = self.rng
        energy = energy if energy is not None else rng.randint(260, 900)
        hits = []
        for k in range(4):
            layer_energy = energy * rng.gauss(1, 0.12)
            for q in (0, 1):
                deposit = clamp(round(layer_energy + rng.gauss(0, 5)), 1, 1023)
                true = round(positions[q][k] + rng.gauss(0, self.noise))
                strip = self.strip_for(k, q, arm, true)
                time = clamp(self.time + round(rng.gauss(0, 1.5)), 0, 31)
                hits.append((k, q, strip, deposit, time))
        return hits

    def pair_hits(self, **options):
        hits = []
        for arm, positions in self.pair_positions(**options):
            hits += self.track_hits(arm, positions)
        return hits

    def noise_hit(self, layer, projection, strip_range=(0, 4095), accepted=False):
        rng = self.rng
        while True:
            strip = rng.randint(*strip_range)
            address = vm.table_address(layer, projection, strip)
            entry = self.model.alignment[address]
            if entry is None or self.model.gain[address] is None:
                continue
            if not (accepted and (entry >> 32) & 1):
                break
        if accepted:
            return (layer, projection, strip, clamp(int(rng.expovariate(1 / 40.0)), 1, 150), self.time)
        if self.quiet:
            energy = rng.randint(1, 120)
        elif rng.random() < 0.04:
            energy = rng.randint(150, 700)
        else:
            energy = clamp(int(rng.expovariate(1 / 40.0)), 1, 1023)
        return (layer, projection, strip, energy, rng.randint(0, 31))

    # ------------------------------------------------------------------------
    # Events
    # ------------------------------------------------------------------------
    def event(self, pairs=None, total=128, cap=32, counts=None, order="shuffle"):
        rng = self.rng
        if pairs is None:
            pairs = rng.randint(2, 4)
        hits = []
        for _ in range(pairs):
            hits += self.pair_hits()

        filled = [0] * 8
        for hit in hits:
            filled[2 * hit[0] + hit[1]] += 1
        if counts is not None:
            for lp in range(8):
                for _ in range(counts[lp] - filled[lp]):
                    hits.append(self.noise_hit(lp >> 1, lp & 1))
        else:
            while len(hits) < total:
                open_lps = [lp for lp in range(8) if filled[lp] < cap]
                lp = rng.choice(open_lps)
                filled[lp] += 1
                hits.append(self.noise_hit(lp >> 1, lp & 1))

        rng.shuffle(hits)
        if order == "sorted":
            hits.sort(key=lambda hit: (hit[0], hit[1]))
        return hits


def in_arm(arm, positions):
    for row in positions:
        for value in row:
            if arm == 0 and not -30000 < value < -MARGIN:
                return False
            if arm == 1 and not MARGIN < value < 30000:
                return False
    return True


def vertex_event(run, physics, **options):
    """An event that gives a vertex, tried on a copy of the model first."""
    for _ in range(50):
        hits = physics.event(**options)
        trial = copy.deepcopy(run.model)
        words = hit_words(hits) + [0]
        primitives = []
        for n in range(0, len(hits), 2):
            primitives += trial.beat(vm.beat_data(words[n], words[n + 1]))[0]
        if primitives and (primitives[-1] >> 62) & 1:
            return hits
    raise GeneratorError("no event with a vertex")


def chosen_event(run, physics, test, **options):
    """Words of an event whose record passes the test, tried on a copy of the model."""
    for _ in range(100):
        words = hit_words(physics.event(**options))
        if test(run.preview(words)[-1]):
            return words
    raise GeneratorError("%s: no event for the selection" % run.name)


def hit_words(hits, end="last"):
    words = [vm.hit_word(*hit) for hit in hits]
    if words and end == "last":
        words[-1] = vm.hit_word(*hits[-1], last=True)
    if end == "event_end":
        words.append(vm.event_end_word())
    return words


def segment_address(layer, projection, arm, segment):
    return (projection << 7) | (layer << 5) | (arm << 4) | segment


def read_counters():
    return [vm.reg_read_word(vm.REG_EVENT_COUNT), vm.reg_read_word(vm.REG_DROP_COUNT)]


# ============================================================================
# Full-rate, quarter-rate, idle and sorted runs
# ============================================================================

def workload_case(setup):
    run = Run("workload", 101)
    run.configure(setup)
    physics = Physics(run.rng, run.model)
    for n in range(150):
        if n == 25:
            run.mark(False)
        if n == 125:
            run.mark(True)
        run.send(hit_words(physics.event()))
    run.send(read_counters())
    run.drain()
    return run


def quarter_case(setup):
    run = Run("quarter", 102)
    run.configure(setup)
    physics = Physics(run.rng, run.model)
    for _ in range(40):
        run.send(hit_words(physics.event()))
        run.idle(192)
    run.send(read_counters())
    run.drain()
    return run


def idle_case(setup):
    run = Run("idle", 103)
    run.configure(setup)
    run.idle(3000)
    run.send(hit_words(vertex_event(run, Physics(run.rng, run.model))))
    run.drain()
    return run


def sorted_case(setup):
    run = Run("sorted", 104)
    run.configure(setup)
    physics = Physics(run.rng, run.model)
    patterns = ([32, 32, 8, 8, 16, 16, 8, 8], [32, 8, 8, 32, 8, 16, 8, 16],
                [16, 16, 16, 16, 16, 16, 16, 16], [8, 8, 32, 32, 8, 8, 16, 16],
                [32, 16, 16, 8, 8, 16, 32, 0])
    for n in range(30):
        counts = list(patterns[n % len(patterns)])
        run.rng.shuffle(counts)
        pairs = run.rng.randint(2, 4) if min(counts) > 0 else 0
        run.send(hit_words(physics.event(pairs=pairs, counts=counts, order="sorted")))
    run.send(read_counters())
    run.drain()
    return run


# ============================================================================
# Limits run
# ============================================================================

LIMITS_DISABLED = ((2, 0, 0, 13), (0, 1, 1, 2), (1, 1, 0, 5))


def limits_setup(rng):
    setup = realistic_setup(rng)

    # Central segments get whole-strip offsets and no scale, so that exact
    # positions (zero D, quotient boundaries) can be placed with strips.
    for address in range(vm.TABLE_ENTRIES):
        arm, segment = (address >> 4) & 1, address & 0xF
        if (arm == 0 and segment >= 12) or (arm == 1 and segment <= 3):
            setup.alignment[address] = vm.alignment_entry(16 * rng.randint(-3, 3), 0)

    # layer-0 offsets that move the seeds
    setup.alignment[segment_address(0, 0, 1, 0)] = vm.alignment_entry(256, 0)
    setup.alignment[segment_address(0, 1, 0, 15)] = vm.alignment_entry(-192, 0)

    # edge segments of layer 3
    for projection in (0, 1):
        setup.alignment[segment_address(3, projection, 0, 0)] = vm.alignment_entry(-2000, 40)
        setup.alignment[segment_address(3, projection, 1, 15)] = vm.alignment_entry(2000, -40)

    for layer, projection, arm, segment in LIMITS_DISABLED:
        setup.alignment[segment_address(layer, projection, arm, segment)] |= 1 << 32
    return setup


def exact_track(physics, arm, xs, ys, energy):
    hits = []
    for k in range(4):
        for q, row in ((0, xs), (1, ys)):
            strip = physics.exact_strip(k, q, arm, row[k])
            hits.append((k, q, strip, energy, 16))
    return hits


# ============================================================================
# Seed, road and slope cases
# ============================================================================

def far_seeds(physics, arm, projection, energies):
    """Layer-0 seeds far out in the arm, whose roads can never be candidates."""
    sign = 1 if arm else -1
    return [(0, projection, physics.strip_for(0, projection, arm, sign * (18000 + 1500 * m)), energy, 16)
            for m, energy in enumerate(energies)]


def arm_hits(hits, arm):
    return [hit for hit in hits if hit[2] >> 11 == arm]


def layer_hit(hits, arm, layer, projection):
    return [hit for hit in hits if hit[:2] == (layer, projection) and hit[2] >> 11 == arm][0]


def pairing_events(run, physics):
    """Every y seed slot of each arm holds the nearest seed once, the other arm's differs."""
    rng = physics.rng
    for electron_slot in range(8):
        slots = (electron_slot, (electron_slot + 3) % 8)
        for _ in range(50):
            hits = physics.pair_hits()
            seeds = []
            for arm in (0, 1):
                x_seed, y_seed = layer_hit(hits, arm, 0, 0), layer_hit(hits, arm, 0, 1)

                # near misses within 80 to 300, and a far one where the other arm's seed sits
                near = [energy for energy in range(190, 1020, 20) if 80 <= abs(energy - x_seed[3]) <= 300]
                far = [energy for energy in range(190, 1020, 20) if abs(energy - x_seed[3]) >= 400]
                rng.shuffle(near)
                energies = near[:6]
                energies.insert(slots[1 - arm] - (slots[1 - arm] > slots[arm]), rng.choice(far))
                others = far_seeds(physics, arm, 1, energies)
                hits.remove(y_seed)
                seeds.append(others[:slots[arm]] + [y_seed] + others[slots[arm]:])
            words = hit_words(seeds[0] + seeds[1] + hits)
            record = run.preview(words)[-1]
            chosen = [record.seeds[arm][1][slots[arm]] for arm in (0, 1)]
            if record.best is not None and all(seed[1] == seeds[arm][slots[arm]][3]
                                               for arm, seed in enumerate(chosen)):
                run.send(words)
                break
        else:
            raise GeneratorError("limits: no pairing event for y seed slots %s" % (slots,))


def late_road_event(run, physics):
    """Road 5 in both arms, positron hits after the electron hits of every layer."""
    for _ in range(50):
        hits = physics.pair_hits()
        lead = far_seeds(physics, 0, 0, [400] * 5) + far_seeds(physics, 1, 0, [400] * 5)
        words = hit_words(lead + arm_hits(hits, 0) + arm_hits(hits, 1))
        record = run.preview(words)[-1]
        if record.best is not None and record.best.index == 8 * 5 + 5:
            run.send(words)
            return
    raise GeneratorError("limits: no late road event")


def stale_road_events(run, physics):
    """Electron road 7 a candidate, then the same event without its layer-3 x hit."""
    for _ in range(50):
        tracks = physics.pair_positions()
        second = physics.pair_positions()
        near = physics.track_hits(0, tracks[0][1], energy=300)
        bent = physics.track_hits(0, second[0][1], energy=700)
        positron = physics.track_hits(1, tracks[1][1], energy=500)

        # a 4-strip kink in layer 2 x raises the residual of road 4
        kink = layer_hit(bent, 0, 2, 0)
        bent[bent.index(kink)] = (kink[0], kink[1], kink[2] - 4) + kink[3:]

        seeds = far_seeds(physics, 0, 0, [500] * 6)
        order = seeds[:4] + [layer_hit(bent, 0, 0, 0)] + seeds[4:] + [layer_hit(near, 0, 0, 0)]
        rest = [hit for hit in bent + near if hit not in order] + positron
        first_words = hit_words(order + rest)
        last = layer_hit(near, 0, 3, 0)
        second_words = hit_words(order + [hit for hit in rest if hit != last])

        records = run.preview(first_words + second_words)
        full, partial = records[-2:]
        if (sorted(full.candidates[0]) == [4, 7] and sorted(partial.candidates[0]) == [4]
                and full.best is not None and full.best.index == 8 * 7
                and partial.best is not None and partial.best.index == 8 * 4):
            run.send(first_words + second_words)
            return
    raise GeneratorError("limits: no stale road events")


def edge_seed_event(run, physics):
    """The fifth positron y seed, in word 1 of an even event, sets a window-edge match."""
    rng = physics.rng
    if run.model.number % 2:
        run.send([vm.event_end_word()])
    conv_y = to_signed(run.model.registers[vm.REG_CONV_Y], 16)
    physics.spread = 0
    for _ in range(50):
        electron, positron = physics.pair_positions()
        hits = physics.track_hits(*electron) + physics.track_hits(*positron)
        seed = layer_hit(hits, 1, 0, 1)
        x_seed = layer_hit(hits, 1, 0, 0)
        seed_y = physics.position(0, 1, seed[2])

        # layer-3 y hit at the window edge, on the side a change of 4 in the seed moves away from
        step = -4 if seed_y & 4 else 4
        centre = 4 * seed_y - 3 * conv_y
        edge = layer_hit(hits, 1, 3, 1)
        strip = physics.strip_for(3, 1, 1, centre - (100 if step > 0 else -100))
        offset = physics.position(3, 1, strip) - centre
        if offset * step >= 0:
            continue
        hits[hits.index(edge)] = (3, 1, strip) + edge[3:]

        energies = [energy for energy in range(200, 1000, 45) if abs(energy - x_seed[3]) >= 80]
        rng.shuffle(energies)
        others = far_seeds(physics, 1, 1, energies[:4])
        rest = [hit for hit in hits if hit != seed]
        words = hit_words(others + rest[:1] + [seed] + rest[1:])
        window = [vm.reg_write_word(vm.REG_ROAD_WINDOW, abs(offset))]
        record = run.preview(window + words)[-1]
        if record.best is not None and record.seeds[1][1][4] == (seed_y, seed[3]):
            run.send(window)
            run.send(words)
            physics.spread = 40
            return
    raise GeneratorError("limits: no window-edge seed event")


def eighth_seed_events(run, physics):
    """The true pair on the eighth seed of all four lists, in an even and then an odd event."""
    rng = physics.rng
    for parity in (0, 1):
        if run.model.number % 2 != parity:
            run.send([vm.event_end_word()])
        for _ in range(50):
            hits = physics.pair_hits()
            lead = []
            for arm in (0, 1):
                energy = layer_hit(hits, arm, 0, 0)[3]
                far = [value for value in range(190, 1020, 10) if abs(value - energy) >= 200]
                for q in (0, 1):
                    lead += far_seeds(physics, arm, q, rng.sample(far, 7))
            words = hit_words(lead + hits)
            record = run.preview(words)[-1]
            last = [record.seeds[arm][q][-1][1] == layer_hit(hits, arm, 0, q)[3]
                    and len(record.seeds[arm][q]) == 8 for arm in (0, 1) for q in (0, 1)]
            if all(last) and record.best is not None and record.best.index == 8 * 7 + 7:
                run.send(words)
                break
        else:
            raise GeneratorError("limits: no eighth-seed event in region %d" % parity)


def direction_resolves(record, track):
    """The primitive tells a reduced slope of -32768 from -32767 on this track."""
    fields = vm.slope_fields(record.best.slope)
    if fields[track] != -32768:
        return False
    fields[track] = -32767
    slope = sum((value & 0xFFFF) << (16 * k) for k, value in enumerate(fields))
    other = record.best._replace(slope=slope)
    return vm.make_primitive(record.number, *record.energy, other) != record.primitive


def resolving_event(run, physics, fixed, arm, sign, tracks):
    """Search straight tracks of one arm until the saturated slopes reach the directions."""
    free = {q: [(k, q, physics.strip_for(k, q, arm, sign * 640 * (k + 1)), 400, 16) for k in range(4)]
            for q in (0, 1)}

    # The energy weights change with every strip, so the projections are
    # searched in turn until both resolve the saturated slope.
    for _ in range(4):
        for q in (0, 1):
            for slope in range(300, 3000, 7):
                trial = dict(free)
                trial[q] = [(k, q, physics.strip_for(k, q, arm, sign * slope * (k + 1)), 400, 16) for k in range(4)]
                record = run.preview(hit_words(fixed + trial[0] + trial[1]))[-1]
                if record.best is not None and direction_resolves(record, tracks[q]):
                    free = trial
                    break
        words = hit_words(fixed + free[0] + free[1])
        record = run.preview(words)[-1]
        if record.best is not None and all(direction_resolves(record, track) for track in tracks):
            return words
    raise GeneratorError("limits: saturated slopes do not reach the direction fields")


def saturated_slope_events(run, physics, setup):
    """Slopes saturated at -32768 on each track that still move the direction fields."""
    electron = [(k, q, physics.strip_for(k, q, 0, -8000 * (k + 1)), 400, 16) for k in range(4) for q in (0, 1)]
    run.send(resolving_event(run, physics, electron, 1, 1, (0, 1)))

    # Segment 8 of the positron arm is realigned so that its strip 1088
    # lies on a track falling from the converter, then restored.
    strip = 2048 + 8 * 128 + 64
    addresses = [segment_address(k, q, 1, 8) for k in range(4) for q in (0, 1)]
    words = []
    for k in range(4):
        for q, slope in ((0, -2500), (1, -2300)):
            offset = slope * (k + 1) - 16 * (strip - 2048)
            words += vm.alignment_packet(segment_address(k, q, 1, 8), vm.alignment_entry(offset, 0))
    run.send(words)
    positron = [(k, q, strip, 400, 16) for k in range(4) for q in (0, 1)]
    run.send(resolving_event(run, physics, positron, 0, -1, (2, 3)))
    run.send([word for address in addresses for word in vm.alignment_packet(address, setup.alignment[address])])


# ============================================================================
# Pairs at placed positions
# ============================================================================

# Segments realigned for exact positions, electron then positron
PLACED_SEGMENTS = (9, 6)
PLACED_ELECTRON = ([-400, -800, -1200, -1600], [-320, -640, -960, -1280])


def placed_track(run, arm, xs, ys, energy=400):
    """Hits of one track at exact positions, and the alignment packets that put them there."""
    segment = PLACED_SEGMENTS[arm]
    strip = (arm << 11) | (segment << 7) | 64
    words, hits = [], []
    for k in range(4):
        for q, row in ((0, xs), (1, ys)):
            offset = row[k] - 16 * (strip - 2048)
            if not -32768 <= offset <= 32767:
                raise GeneratorError("limits: no offset places %d in segment %d" % (row[k], segment))
            address = segment_address(k, q, arm, segment)
            entry = vm.alignment_entry(offset, 0)
            if run.model.alignment[address] != entry:
                words += vm.alignment_packet(address, entry)
            hits.append((k, q, strip, energy, 16))
    return words, hits


def edge_operands(slope_diff, side):
    """Total difference whose 256|N| lies within 16 above or below a multiple M|D|, M = 3 mod 4.

    The differences are positron minus electron (S_p - S_e and T_p - T_e). M holds the quotient
    bits above bit 1, so the radix-4 step that sets bits 3:2 meets a remainder next to 3|D|.
    """
    denominator = abs(2 * slope_diff)
    for step in range(20000):
        total_diff = slope_diff + (step + 1) // 2 * 2 * (1 if step % 2 else -1)
        numerator = abs(5 * total_diff - 3 * slope_diff)
        if numerator >= 256 * denominator:
            continue
        multiple, rest = divmod(256 * numerator, denominator)
        if side == "above" and multiple % 4 == 3 and rest < 16:
            return total_diff
        if side == "below" and multiple % 4 == 2 and denominator - rest <= 16:
            return total_diff
    raise GeneratorError("limits: no quotient %s a radix-4 edge for S difference %d" % (side, slope_diff))


def vertex_operands(slope_diff, target):
    """Total difference that gives the vertex position target with the given slope difference."""
    denominator = -2 * slope_diff
    estimate = (target * denominator // 1024 + 3 * slope_diff) // 5
    for step in range(400):
        total_diff = estimate + (step + 1) // 2 * (1 if step % 2 else -1)
        if (total_diff - slope_diff) % 2:
            continue
        if vm.vertex_position(5 * total_diff - 3 * slope_diff, denominator) == target:
            return total_diff
    raise GeneratorError("limits: no vertex at %d for S difference %d" % (target, slope_diff))


def quotient_edge_events(run, physics, cut):
    """One pair on each tile with a quotient at a radix-4 edge, the other projection AGREE_CUT away."""

    # Both sides use one D, so a change of either sign next to 3|D| moves one of the quotients.
    edge_slope, other_slope = 8001, 6001
    for road in range(4):
        seeds = far_seeds(physics, 0, 0, [500] * road)
        for q in (0, 1):
            for side in ("above", "below"):
                edge_total = edge_operands(edge_slope, side)
                z = vm.vertex_position(5 * edge_total - 3 * edge_slope, -2 * edge_slope)
                for target in (z - cut, z + cut):
                    deltas = [None, None]
                    deltas[q] = delta_track(edge_slope, edge_total)
                    deltas[1 - q] = delta_track(other_slope, vertex_operands(other_slope, target))
                    positron = [[e + d for e, d in zip(PLACED_ELECTRON[p], deltas[p])] for p in (0, 1)]
                    words_e, hits_e = placed_track(run, 0, *PLACED_ELECTRON)
                    words_p, hits_p = placed_track(run, 1, *positron)
                    run.send(words_e + words_p)
                    run.send(hit_words(seeds + hits_e + hits_p))

                    pairs = run.model.events[-1].pairs
                    if not (len(pairs) == 1 and pairs[0][0] == 8 * road and pairs[0][3].passed
                            and pairs[0][4].disagreement == cut and pairs[0][4].vertex[q] == z):
                        raise GeneratorError("limits: edge pair on road %d does not pass at the cut" % road)


def twin_projection_events(run, physics):
    """One pair on each tile with equal x and y projections and no vertex, parallel and out of range."""
    electron = PLACED_ELECTRON[0]
    for road in range(4):
        seeds = far_seeds(physics, 0, 0, [500] * road)
        for deltas in ([1600] * 4, [1600, 1601, 1602, 1603]):
            positron = [e + d for e, d in zip(electron, deltas)]
            words_e, hits_e = placed_track(run, 0, electron, electron)
            words_p, hits_p = placed_track(run, 1, positron, positron)
            run.send(words_e + words_p)
            run.send(hit_words(seeds + hits_e + hits_p))

            pairs = run.model.events[-1].pairs
            detail = pairs[0][4] if len(pairs) == 1 else None
            if not (detail and pairs[0][0] == 8 * road and detail.vertex == [None, None]
                    and detail.pass_residual and detail.pass_angle):
                raise GeneratorError("limits: twin pair on road %d is not refused for its vertex alone" % road)


def placed_events(run, physics, setup, cut=40):
    open_cuts(run)
    run.send([vm.reg_write_word(vm.REG_CONV_X, 0), vm.reg_write_word(vm.REG_CONV_Y, 0),
              vm.reg_write_word(vm.REG_ROAD_WINDOW, 0xFFFF), vm.reg_write_word(vm.REG_AGREE_CUT, cut)])
    quotient_edge_events(run, physics, cut)
    twin_projection_events(run, physics)

    addresses = [segment_address(k, q, arm, PLACED_SEGMENTS[arm])
                 for arm in (0, 1) for k in range(4) for q in (0, 1)]
    run.send([word for address in addresses for word in vm.alignment_packet(address, setup.alignment[address])])
    restore_registers(run, setup)


def open_cuts(run):
    run.send([vm.reg_write_word(vm.REG_RES_CUT, 0xFFFFF), vm.reg_write_word(vm.REG_AGREE_CUT, 0xFFFFF),
              vm.reg_write_word(vm.REG_ANGLE_CUT, 0xFFFFF)])


def restore_registers(run, setup):
    run.send([vm.reg_write_word(address, value) for address, value in sorted(setup.registers.items())])


def limits_case(setup):
    run = Run("limits", 105)
    run.configure(setup)
    rng = run.rng
    physics = Physics(rng, run.model)

    # exactly one pair, then none
    run.send(hit_words(physics.event(pairs=1, total=25)))
    tracks = physics.pair_positions()
    hits = physics.track_hits(*tracks[0]) + [physics.noise_hit(rng.randint(0, 3), rng.randint(0, 1))
                                             for _ in range(20)]
    run.send(hit_words(hits))
    hits = [hit for hit in physics.pair_hits() if not (hit[0] == 2 and hit[1] == 0 and hit[2] >= 2048)]
    run.send(hit_words(hits + [physics.noise_hit(1, 1) for _ in range(9)]))

    # 32, 80 and 128 hits in one layer and projection
    run.send(hit_words(physics.event(pairs=2, counts=[32, 12, 12, 12, 12, 12, 12, 12])))
    run.send(hit_words(physics.event(pairs=2, counts=[12, 80, 12, 12, 12, 12, 12, 12])))

    tracks = physics.pair_hits() + physics.pair_hits()
    noise = [physics.noise_hit(2, 0, accepted=True) for _ in range(124)]
    noise += [physics.noise_hit(lp >> 1, lp & 1) for lp in (0, 1, 3, 5, 6, 7) for _ in range(4)]
    rng.shuffle(noise)
    rng.shuffle(tracks)
    run.send(hit_words(noise + tracks))

    # 160 hits in layer 0 x: the last 32 are dropped from storage, seeds among them
    stored_pair = physics.pair_hits()
    late_pair = physics.pair_hits()
    early = stored_pair + [hit for hit in late_pair if (hit[0], hit[1]) != (0, 0)]
    early += [physics.noise_hit(0, 0, accepted=True) for _ in range(126)]
    late = [hit for hit in late_pair if (hit[0], hit[1]) == (0, 0)]
    late += [physics.noise_hit(0, 0, accepted=True) for _ in range(30)]
    rng.shuffle(early)
    rng.shuffle(late)
    run.send(hit_words(early + late))
    run.send(read_counters())

    # more than 8 seeds in one arm and projection, true pair last
    seeds = [(0, 0, rng.randint(1700, 2040), rng.randint(300, 900), 16) for _ in range(10)]
    seeds += [(0, 1, rng.randint(2060, 2300), rng.randint(300, 900), 16) for _ in range(9)]
    run.send(hit_words(seeds + physics.pair_hits() + physics.pair_hits()))

    # eight pairs, 64 fits
    run.send(hit_words(physics.event(pairs=8, total=128, cap=128)))

    # empty events and EVENT_END endings
    run.send([vm.event_end_word(), vm.control_word(vm.OP_NOP)])
    run.send([vm.event_end_word(), vm.event_end_word()])
    run.send(hit_words(physics.event(pairs=2, total=40), end="event_end"))

    # last hit out of window, every hit out of window
    hits = physics.event(pairs=2, total=50)
    hits[-1] = hits[-1][:4] + (30,)
    run.send(hit_words(hits))
    hits = [physics.noise_hit(rng.randint(0, 3), rng.randint(0, 1))[:4] + (rng.choice([0, 3, 5, 27, 31]),)
            for _ in range(21)]
    run.send(hit_words(hits))

    # disabled segments: electron through layer 2 x segment 13, positron seed in y segment 2
    steep = Physics(rng, run.model)
    hits = []
    for arm, positions in steep.pair_positions(deflection=((1600, 1750), (120, 480))):
        hits += steep.track_hits(arm, positions)
    run.send(hit_words(hits + [physics.noise_hit(3, 1) for _ in range(5)]))
    hits = []
    for arm, positions in steep.pair_positions(deflection=((120, 480), (4900, 5200))):
        hits += steep.track_hits(arm, positions)
    run.send(hit_words(hits + physics.pair_hits()))

    # two identical electron roads, the lower index must win the tie
    open_cuts(run)
    physics.quiet = True
    hits = physics.pair_hits()
    duplicate = [hit for hit in hits if hit[:2] == (0, 0) and hit[2] < 2048][0]
    noise = [physics.noise_hit(rng.randint(0, 3), rng.randint(0, 1)) for _ in range(20)]
    run.send(hit_words(hits + [duplicate] + noise))
    physics.quiet = False

    # seed pairing, late roads, stale road registers and a window-edge seed
    pairing_events(run, physics)
    late_road_event(run, physics)
    stale_road_events(run, physics)
    edge_seed_event(run, physics)

    # exact tracks in an open road window
    run.send([vm.reg_write_word(vm.REG_ROAD_WINDOW, 0xFFFF)])
    electron = [-400, -800, -1200, -1600]
    electron_y = [-320, -640, -960, -1280]
    positron_y = [320, 640, 960, 1280]

    # parallel in x (D = 0)
    hits = exact_track(physics, 0, electron, electron_y, 500)
    hits += exact_track(physics, 1, [1600, 1200, 800, 400], positron_y, 300)
    run.send(hit_words(hits))

    # far vertex: |N| = 256|D| - 160 in both projections (z saturates), then |N| = 256|D| in x
    far = [16 * v for v in (102, 77, 53, 25)]
    boundary = [16 * v for v in (103, 77, 53, 26)]
    hits = exact_track(physics, 0, electron, electron, 500) + exact_track(physics, 1, far, far, 300)
    run.send(hit_words(hits))
    hits = exact_track(physics, 0, electron, electron, 500) + exact_track(physics, 1, boundary, far, 300)
    run.send(hit_words(hits))

    # out of range in x only
    hits = exact_track(physics, 0, electron, electron_y, 500)
    hits += exact_track(physics, 1, [4000, 3600, 3200, 2784], positron_y, 300)
    run.send(hit_words(hits))

    # the same two pairs on electron roads 1 and 5, behind far x seeds
    for lead in (1, 5):
        seeds = far_seeds(physics, 0, 0, [500] * lead)
        for positron_x in ([1600, 1200, 800, 400], [4000, 3600, 3200, 2784]):
            hits = seeds + exact_track(physics, 0, electron, electron_y, 500)
            hits += exact_track(physics, 1, positron_x, positron_y, 300)
            run.send(hit_words(hits))
            record = run.model.events[-1]
            if sorted(record.candidates[0]) != [lead] or record.best is not None:
                raise GeneratorError("limits: no vertex expected behind %d far seeds" % lead)

    # steep tracks into the saturated edge segments of layer 3
    run.send([vm.reg_write_word(vm.REG_CONV_X, 0), vm.reg_write_word(vm.REG_CONV_Y, 0),
              vm.reg_write_word(vm.REG_ROAD_WINDOW, 2048)])
    hits = []
    for arm, sign, edge in ((0, -1, 5), (1, 1, 4090)):
        for q in (0, 1):
            for k in range(3):
                hits.append((k, q, physics.strip_for(k, q, arm, sign * 8000 * (k + 1)), 600, 16))
            hits.append((3, q, edge, 600, 16))
    run.send(hit_words(hits))
    saturated_slope_events(run, physics, setup)
    restore_registers(run, setup)

    # energy sums saturate with full-scale gains
    segments = [(layer, q, arm, 5 if arm == 0 else 10) for layer in range(4) for q in (0, 1) for arm in (0, 1)]
    run.send([vm.table_write_word(vm.TABLE_GAIN, segment_address(*s), 0xFFFF) for s in segments])
    hits = []
    for n in range(128):
        arm = 0 if n < 80 else 1
        segment = 5 if arm == 0 else 10
        strip = (arm << 11) | (segment << 7) | rng.randint(0, 127)
        hits.append((rng.randint(0, 3), rng.randint(0, 1), strip, rng.randint(900, 1023), 16))
    run.send(hit_words(hits))
    run.send([vm.table_write_word(vm.TABLE_GAIN, segment_address(*s), setup.gain[segment_address(*s)])
              for s in segments])

    # eighth seeds of every list, then placed pairs on every tile: quotients at
    # radix-4 edges, and twin projections without a vertex
    eighth_seed_events(run, physics)
    placed_events(run, physics, setup)

    # read-back of the special entries and counters
    words = [vm.table_read_word(vm.TABLE_ALIGNMENT, segment_address(*s)) for s in LIMITS_DISABLED]
    words += [vm.table_read_word(vm.TABLE_ALIGNMENT, segment_address(3, 0, 0, 0)),
              vm.table_read_word(vm.TABLE_ALIGNMENT, segment_address(0, 0, 1, 0)),
              vm.table_read_word(vm.TABLE_GAIN, segment_address(0, 0, 0, 5))]
    run.send(words + read_counters())
    run.drain()
    return run


# ============================================================================
# Configuration run
# ============================================================================

def config_case(setup):
    run = Run("config", 106)
    run.configure(setup)
    rng = run.rng
    physics = Physics(rng, run.model)

    # register writes in the beat right after an event, then between events
    changes = [[(vm.REG_RES_CUT, 700), (vm.REG_AGREE_CUT, 40)],
               [(vm.REG_ANGLE_CUT, 350000)],
               [(vm.REG_SEED_THRESHOLD, 420)],
               [(vm.REG_ROAD_WINDOW, 96)],
               [(vm.REG_ROAD_WINDOW, 1500), (vm.REG_SEED_THRESHOLD, 180)],
               [(vm.REG_TIME_WINDOW, time_window(14, 18))],
               [(vm.REG_TIME_WINDOW, time_window(20, 10))],
               [(vm.REG_CONV_X, 200), (vm.REG_CONV_Y, -150 & 0xFFFF)],
               [(vm.REG_RES_CUT, 1400), (vm.REG_AGREE_CUT, 120), (vm.REG_ANGLE_CUT, 600000)]]
    run.send(hit_words(physics.event()))
    for change in changes:
        run.send([vm.reg_write_word(address, value) for address, value in change])
        run.send(hit_words(physics.event()))

    # converter register moved away from the physics converter
    stale = Physics(rng, run.model, converter=(200, -150))
    run.send([vm.reg_write_word(vm.REG_CONV_X, -300 & 0xFFFF), vm.reg_write_word(vm.REG_CONV_Y, 260)])
    run.send(hit_words(stale.event()))
    restore_registers(run, setup)

    # residual cut with bit 13 set, the best pair on each tile in turn
    run.send([vm.reg_write_word(vm.REG_RES_CUT, 0x02000)])
    for tile in range(4):
        run.send(chosen_event(run, physics, lambda record: record.best is not None
                              and (record.best.index >> 3) % 4 == tile))
    run.send([vm.reg_write_word(vm.REG_RES_CUT, setup.registers[vm.REG_RES_CUT])])

    # reads during traffic: a TABLE_READ keeps the event open, a REG_READ ends it
    words = hit_words(physics.event())
    run.send(words[:40] + [vm.table_read_word(0, rng.randint(0, 255)), vm.table_read_word(1, rng.randint(0, 255))]
             + words[40:])
    words = hit_words(physics.event())
    run.send(words[:50] + [vm.reg_read_word(vm.REG_EVENT_COUNT), vm.reg_read_word(vm.REG_RES_CUT)] + words[50:])

    # table write followed at once by two hits that use the new entry
    hits = physics.event()
    track = [hit for hit in hits if hit[0] == 1 and hit[1] == 0 and hit[3] > 200][0]
    hits.remove(track)
    address = vm.table_address(track[0], track[1], track[2])
    twin = (track[0], track[1], (track[2] & ~0x7F) | rng.randint(0, 127), 333, 16)
    older = (track[0], track[1], (track[2] & ~0x7F) | rng.randint(0, 127), 222, 16)
    offset = to_signed(setup.alignment[address], 16)
    entry = vm.alignment_entry(offset + 320, rng.randint(-100, 100))
    words = hit_words(hits)
    run.send(words[:60] + [vm.hit_word(*older)])
    run.send(vm.alignment_packet(address, entry) + [vm.table_write_word(1, address, 9000)])
    run.send([vm.hit_word(*track), vm.hit_word(*twin)])
    run.send([vm.table_read_word(0, address), vm.table_read_word(1, address)] + words[60:])
    run.send(vm.alignment_packet(address, setup.alignment[address])
             + [vm.table_write_word(1, address, setup.gain[address])])

    # two control words in one beat
    run.send([vm.reg_read_word(vm.REG_CONV_X), vm.reg_read_word(vm.REG_ROAD_WINDOW)])
    run.send(hit_words(physics.event(total=30), end=None))
    run.send([vm.event_end_word(), vm.reg_write_word(vm.REG_RES_CUT, 800)])
    run.send([vm.event_end_word(), vm.event_end_word()])
    run.send([vm.reg_write_word(vm.REG_SEED_THRESHOLD, 250), vm.reg_read_word(vm.REG_SEED_THRESHOLD)])
    run.send([vm.table_write_word(1, 0x44, 0x1234), vm.table_read_word(1, 0x44)])
    run.send([vm.table_read_word(0, 0x44), vm.table_read_word(1, 0x45)])
    run.send([vm.table_write_word(1, 0x44, setup.gain[0x44])])

    # REG_WRITE into an open event ends it
    run.send(hit_words(physics.event(total=48), end=None) + [vm.reg_write_word(vm.REG_SEED_THRESHOLD, 180)])

    # reserved opcodes and NOP inside and between events
    ignored = [vm.control_word(opcode, rng.getrandbits(26)) for opcode in range(7, 16)]
    ignored.append(vm.control_word(vm.OP_NOP, rng.getrandbits(26)))
    words = hit_words(physics.event())
    run.send(words[:30] + ignored[:5] + words[30:70] + ignored[5:] + words[70:])
    run.send(ignored[::-1])

    # read-only, unused and masked registers
    run.send([vm.reg_write_word(vm.REG_ID, 0x12345), vm.reg_write_word(vm.REG_EVENT_COUNT, 0x55),
              vm.reg_write_word(vm.REG_DROP_COUNT, 7), vm.reg_write_word(0x0B, 1),
              vm.reg_write_word(0x3F, 3), vm.control_word(vm.OP_NOP)])
    run.send([vm.reg_read_word(address) for address in (vm.REG_ID, vm.REG_EVENT_COUNT, vm.REG_DROP_COUNT,
                                                        0x0B, 0x20, 0x3F)])
    masked = [(vm.REG_CONV_X, 0xABCDE), (vm.REG_SEED_THRESHOLD, 0xFFFFF), (vm.REG_TIME_WINDOW, 0xFFFFF),
              (vm.REG_ROAD_WINDOW, 0x7FFFF)]
    run.send([vm.reg_write_word(address, value) for address, value in masked]
             + [vm.reg_read_word(address) for address in range(0x0C)])
    restore_registers(run, setup)

    # staging register: three TABLE_DATA words, then one
    words = [vm.table_data_word(0xDEAD), vm.table_data_word(0x5AF4), vm.table_data_word(0x0050),
             vm.table_write_word(0, 0x7A, 0xFFF0), vm.table_read_word(0, 0x7A),
             vm.table_data_word(0x0012), vm.table_write_word(0, 0x7B, 0x0020), vm.table_read_word(0, 0x7B)]
    run.send(words)
    physics_words = hit_words(physics.event())
    run.send(physics_words)
    run.send(vm.alignment_packet(0x7A, setup.alignment[0x7A]) + vm.alignment_packet(0x7B, setup.alignment[0x7B]))

    # event ends in word 0 and the next one starts in word 1
    first = hit_words(physics.event(total=41))
    second = hit_words(physics.event(total=87))
    run.send(first + second)

    run.send(read_counters())
    run.drain()
    return run


# ============================================================================
# Backpressure run
# ============================================================================

def read_burst(rng, beats):
    words = []
    for _ in range(beats):
        if rng.random() < 0.2:
            words += [vm.reg_read_word(rng.randint(0, 0x0B)), vm.reg_read_word(rng.randint(0, 0x0B))]
        else:
            words += [vm.table_read_word(rng.randint(0, 1), rng.randint(0, 255)) for _ in range(2)]
    return words


def backpressure_case(setup):
    run = Run("backpressure", 107)
    run.configure(setup)
    rng = run.rng
    physics = Physics(rng, run.model)

    for _ in range(4):
        run.send(hit_words(physics.event()))
    run.ready(READY_STALL, low=2000)
    for _ in range(6):
        run.send(hit_words(physics.event()))
    run.send(read_burst(rng, 14))
    for _ in range(8):
        run.send(hit_words(physics.event()))

    run.ready(READY_RANDOM, probability=96)
    for n in range(20):
        run.send(hit_words(physics.event()))
        if n % 2:
            run.send(read_burst(rng, 2))
    run.ready(READY_RANDOM, probability=24)
    for _ in range(4):
        run.send(read_burst(rng, 3) + hit_words(physics.event()))
    run.ready(READY_HIGH)
    run.send(read_counters())
    run.drain()
    return run


# ============================================================================
# Reset run
# ============================================================================

def reset_case(setup):
    run = Run("reset", 108)
    run.configure(setup)
    rng = run.rng
    physics = Physics(rng, run.model)

    # traffic, then reset inside an event
    for _ in range(5):
        run.send(hit_words(physics.event()))
    run.send([vm.table_read_word(0, 0x05), vm.reg_read_word(vm.REG_RES_CUT)])
    run.send(hit_words(physics.event())[:60])
    run.reset(3)

    # first beat right after reset, registers at reset values
    fresh = Physics(rng, run.model)
    fresh.quiet = True
    tracks = fresh.pair_hits() + fresh.pair_hits()
    noise = [fresh.noise_hit(rng.randint(0, 3), rng.randint(0, 1)) for _ in range(96)]
    rng.shuffle(noise)
    run.send(hit_words(tracks + noise))
    run.send([vm.reg_read_word(address) for address in range(0x0B)])
    run.send([vm.table_read_word(table, address) for table in (0, 1) for address in (0x00, 0x5A, 0xFF)])

    # staging is clear after reset
    run.send([vm.table_write_word(0, 0x33, 0x0010), vm.table_read_word(0, 0x33)])
    run.send(vm.alignment_packet(0x33, setup.alignment[0x33]))

    run.configure(setup, tables=False)
    for _ in range(3):
        run.send(hit_words(physics.event()))
    run.drain()

    # second reset with events and reads in flight and a late table write
    for _ in range(3):
        run.send(hit_words(physics.event()))
    run.send([vm.reg_read_word(vm.REG_EVENT_COUNT), vm.table_read_word(1, 0x10)])
    late = segment_address(3, 1, 0, 2)
    run.send([vm.table_write_word(1, late, 5000)])
    run.send(hit_words(physics.event())[:8])
    run.reset(20)
    if run.model.gain[late] is not None:
        raise GeneratorError("reset: late gain write is not marked unknown")

    run.send(hit_words(fresh.event(pairs=2, total=100)))
    run.send([vm.table_write_word(1, late, setup.gain[late]), vm.table_read_word(1, late)]
             + read_counters())
    run.configure(setup, tables=False)
    for _ in range(3):
        run.send(hit_words(physics.event()))
    run.drain()

    # third reset two beats after full events, primitives and read-backs in flight
    for n in range(3):
        run.send(hit_words(physics.event()))
        run.send([vm.table_read_word(n % 2, rng.randint(0, 255)) for _ in range(2)])
    run.beat(0, 0)
    run.beat(0, 0)
    run.reset(3)

    run.configure(setup, tables=False)
    for _ in range(2):
        run.send(hit_words(physics.event()))
    run.send(read_counters())
    run.drain()
    return run


# ============================================================================
# Table writes waiting at reset
# ============================================================================

# The spacing counts from the edge that takes the write's beat to the edge
# that samples rst_n low, so the bench idles one cycle less than the spacing.
# A spacing of 9 is the shortest for which the write must take effect.
ACCESS_WAIT_SPACINGS = (9, 10, 12, 16, 24, 32, 48, 64, 80, 96, 112, 124, 140, 200)
READ_WAIT_COUNTS     = range(3, 11)
READ_WAIT_SPACINGS   = (9, 20, 60, 120, 200)
REGION_WAIT_EVENTS   = range(2, 15)
REGION_WAIT_SPACINGS = (9, 30, 90, 200)
STALL_MARGIN         = 300


def fresh_entry(run, rng, table, address):
    """A value that differs from the entry, its TABLE_DATA words and its TABLE_WRITE."""
    entries = run.model.alignment if table == vm.TABLE_ALIGNMENT else run.model.gain
    while True:
        if table == vm.TABLE_ALIGNMENT:
            value = vm.alignment_entry(rng.randint(-64, 64), rng.randint(-160, 160), spare=rng.getrandbits(15))
        else:
            value = rng.randint(3300, 4900)
        if value != entries[address]:
            break
    staging = vm.alignment_packet(address, value)[:2] if table == vm.TABLE_ALIGNMENT else []
    return value, staging, vm.table_write_word(table, address, value)


def send_stalled(run, beats, spacing):
    """Beats behind an output stall that outlasts them and the reset spacing."""
    run.ready(READY_STALL, low=len(beats) + spacing + STALL_MARGIN)
    for word0, word1 in beats:
        run.beat(word0, word1)


def reset_after_write(run, setup, spacing, table, address, value):
    run.idle(spacing - 1)
    run.reset(1)
    entries = run.model.alignment if table == vm.TABLE_ALIGNMENT else run.model.gain
    if entries[address] != value:
        raise GeneratorError("%s: write %d cycles before reset is not kept" % (run.name, spacing))

    # The empty event's primitive keeps the flag-1 groups of two resets apart.
    run.ready(READY_HIGH)
    run.configure(setup, tables=False)
    run.send([vm.event_end_word(), vm.table_read_word(table, address)])

    # Restore the entry, so that a lost write shows in its own read-back only.
    if table == vm.TABLE_ALIGNMENT:
        run.send(vm.alignment_packet(address, setup.alignment[address]))
    else:
        run.send([vm.table_write_word(table, address, setup.gain[address])])
    run.drain()


def access_wait(run, setup):
    rng = run.rng
    physics = Physics(rng, run.model)
    physics.quiet = True
    four_roads = lambda record: all(len(record.candidates[arm]) == 4 for arm in (0, 1))

    # write beside a REG_READ or REG_WRITE that waits for the event's primitive
    read = vm.reg_read_word(vm.REG_CONV_X)
    write = vm.reg_write_word(vm.REG_CONV_X, setup.registers[vm.REG_CONV_X])
    trials = ([(read, vm.TABLE_GAIN, spacing) for spacing in ACCESS_WAIT_SPACINGS]
              + [(write, vm.TABLE_GAIN, spacing) for spacing in (9, 64, 124)]
              + [(read, vm.TABLE_ALIGNMENT, spacing) for spacing in (9, 64, 124)])
    for access, table, spacing in trials:
        address = rng.randint(0, 255)
        value, staging, table_write = fresh_entry(run, rng, table, address)
        run.send(chosen_event(run, physics, four_roads, pairs=4, total=64, cap=128) + staging)
        run.beat(access, table_write)
        reset_after_write(run, setup, spacing, table, address, value)


def read_wait(run, setup):
    rng = run.rng

    # write behind TABLE_READs that wait for read-back room, its TABLE_DATA
    # words before the reads or, at the fourth spacing, between them and it
    for reads in READ_WAIT_COUNTS:
        for n, spacing in enumerate(READ_WAIT_SPACINGS):
            table = vm.TABLE_ALIGNMENT if n % 2 else vm.TABLE_GAIN
            address = rng.randint(0, 255)
            value, staging, table_write = fresh_entry(run, rng, table, address)
            reads_first = n == 3
            beats = [] if reads_first else packed(staging)
            beats += [(vm.table_read_word(rng.randint(0, 1), rng.randint(0, 255)), 0) for _ in range(reads)]
            if reads_first:
                beats += packed(staging)
            send_stalled(run, beats + [(table_write, 0)], spacing)
            reset_after_write(run, setup, spacing, table, address, value)


def region_wait(run, setup):
    rng = run.rng
    physics = Physics(rng, run.model)

    # write behind an empty event that waits for its region
    for events in REGION_WAIT_EVENTS:
        for n, spacing in enumerate(REGION_WAIT_SPACINGS):
            table = vm.TABLE_ALIGNMENT if (events + n) % 3 == 0 else vm.TABLE_GAIN
            address = rng.randint(0, 255)
            value, staging, table_write = fresh_entry(run, rng, table, address)
            beats = packed(staging)
            for _ in range(events):
                pairs = rng.randint(1, 8)
                beats += packed(hit_words(physics.event(pairs=pairs, total=16 * pairs + rng.randint(0, 24),
                                                        cap=128)))
            send_stalled(run, beats + [(vm.event_end_word(), 0), (table_write, 0)], spacing)
            reset_after_write(run, setup, spacing, table, address, value)


def reset_wait_case(setup):
    run = Run("reset_wait", 110)
    run.configure(setup)
    access_wait(run, setup)
    read_wait(run, setup)
    region_wait(run, setup)
    return run


# ============================================================================
# Random run
# ============================================================================

def random_registers(rng):
    return [(vm.REG_CONV_X, rng.randint(-80, 80) & 0xFFFF), (vm.REG_CONV_Y, rng.randint(-80, 80) & 0xFFFF),
            (vm.REG_SEED_THRESHOLD, rng.randint(100, 300)),
            (vm.REG_TIME_WINDOW, time_window(rng.randint(0, 10), rng.randint(20, 31))),
            (vm.REG_ROAD_WINDOW, rng.randint(150, 900)),
            (vm.REG_RES_CUT, rng.randint(300, 1500)),
            (vm.REG_AGREE_CUT, rng.randint(10, 200)),
            (vm.REG_ANGLE_CUT, rng.randint(200000, 700000))]


def random_case(setup):
    run = Run("random", 109)
    run.configure(setup)
    rng = run.rng
    physics = Physics(rng, run.model)
    run.gaps(64)
    run.ready(READY_RANDOM, probability=160)

    for _ in range(110):
        choice = rng.random()
        if choice < 0.45:
            total = rng.choice([1, 16, 40, 64, 96, 128, 128, 128, 170])
            pairs = min(rng.randint(0, 4), total // 16)
            cap = rng.choice([32, 32, 64])
            ending = rng.random()
            if ending < 0.7:
                words = hit_words(physics.event(pairs=pairs, total=total, cap=cap))
            elif ending < 0.85:
                words = hit_words(physics.event(pairs=pairs, total=total, cap=cap), end="event_end")
            else:
                words = hit_words(physics.event(pairs=pairs, total=total, cap=cap), end=None)
                words.append(rng.choice([vm.reg_read_word(rng.randint(0, 63)),
                                         vm.reg_write_word(*rng.choice(random_registers(rng)))]))
            if rng.random() < 0.2:
                cut = rng.randint(0, len(words) - 1)
                words[cut:cut] = [vm.table_read_word(rng.randint(0, 1), rng.randint(0, 255)),
                                  vm.control_word(rng.choice([0, 7, 9, 15]), rng.getrandbits(26))]
            run.send(words)
        elif choice < 0.53:
            run.send([vm.event_end_word() for _ in range(rng.randint(1, 3))])
        elif choice < 0.63:
            run.send([vm.reg_write_word(*change) for change in rng.sample(random_registers(rng), rng.randint(1, 3))])
        elif choice < 0.73:
            run.send(read_burst(rng, rng.randint(1, 3)))
        elif choice < 0.80:
            address = rng.randint(0, 255)
            entry = vm.alignment_entry(clamp(round(rng.gauss(0, 24)), -64, 64), rng.randint(-160, 160))
            run.send(vm.alignment_packet(address, entry) + [vm.table_write_word(1, address, rng.randint(3300, 4900)),
                                                            vm.table_read_word(0, address)])
        elif choice < 0.85:
            run.send([vm.control_word(rng.choice([0, 7, 8, 10, 11, 12, 13, 14, 15]), rng.getrandbits(26))
                      for _ in range(rng.randint(1, 4))])
        elif choice < 0.90:
            run.gaps(rng.choice([0, 16, 64, 128, 192]))
        elif choice < 0.95:
            if rng.random() < 0.3:
                run.ready(READY_STALL, low=rng.randint(50, 400))
            else:
                run.ready(READY_RANDOM, probability=rng.randint(32, 255))
        else:
            run.idle(rng.randint(5, 300))

    run.gaps(0)
    run.ready(READY_HIGH)
    run.send(read_counters())
    run.drain()
    return run


# ============================================================================
# Tile runs
# ============================================================================

def pair_vector(electron, positron):
    ex, ey = vm.unpack_candidate(electron)
    px, py = vm.unpack_candidate(positron)
    return ex + ey + px + py


def vector_pair(vector):
    return vm.pack_candidate(vector[0:4], vector[4:8]), vm.pack_candidate(vector[8:12], vector[12:16])


def in_range(vector):
    return all(-32768 <= value <= 32767 for value in vector)


def evaluate(cuts, vector):
    electron, positron = vector_pair(vector)
    return vm.fit_pair_detail(cuts, 0, 0, electron, positron)[1]


def raw_widths(vector):
    widths = []
    for q in (0, 1):
        electron = vm.fit_track(vector[4 * q:4 * q + 4])
        positron = vm.fit_track(vector[8 + 4 * q:12 + 4 * q])
        widths.append((electron.slope - positron.slope) >> 14)
    return widths


def physics_pairs(seed, events):
    run = Run("scratch", seed)
    setup = realistic_setup(run.rng)
    registers = dict(setup.registers)
    for address in (vm.REG_RES_CUT, vm.REG_AGREE_CUT, vm.REG_ANGLE_CUT):
        registers[address] = 0xFFFFF
    setup.registers = registers
    run.configure(setup)
    physics = Physics(run.rng, run.model)
    for _ in range(events):
        run.send(hit_words(physics.event()))
    return [(record.number & 0xF, index, electron, positron)
            for record in run.model.events for index, electron, positron, _, _ in record.pairs]


# ----------------------------------------------------------------------------
# Random candidates
# ----------------------------------------------------------------------------

def random_track(rng, style):
    if style == "uniform":
        return [rng.randint(-32768, 32767) for _ in range(4)]
    if style == "zigzag":
        high = rng.randint(20000, 32767)
        return [high, -high - 1, high, -high - 1] if rng.random() < 0.5 else [-high - 1, high, -high - 1, high]
    if style == "steep":
        start = rng.randint(-32768, -20000)
        return [clamp(start + k * rng.randint(15000, 22000), -32768, 32767) for k in range(4)]
    intercept = rng.randint(-30000, 30000)
    slope = rng.randint(-9000, 9000)
    return [clamp(intercept + k * slope + rng.randint(-6, 6), -32768, 32767) for k in range(4)]


def random_vector(rng):
    style = rng.choice(["uniform", "straight", "straight", "zigzag", "steep", "parallel"])
    if style == "parallel":
        vector = [value for _ in range(2) for value in random_track(rng, "straight")]
        for q in (0, 1):
            shift = rng.randint(-3000, 3000)
            track = [value + shift for value in vector[4 * q:4 * q + 4]]
            if not in_range(track):
                track = vector[4 * q:4 * q + 4]
            vector += track
        return vector
    return [value for _ in range(4) for value in random_track(rng, rng.choice([style, style, "straight"]))]


# ----------------------------------------------------------------------------
# Boundary search
# ----------------------------------------------------------------------------

def mutate(rng, vector, moves):
    vector = list(vector)
    move = rng.choice(moves)
    track = rng.randint(0, 3)
    step = rng.choice([-3, -2, -1, 1, 2, 3])
    for k in range(4):
        if move == "shift":
            vector[4 * track + k] += step
        elif move == "ramp":
            vector[4 * track + k] += (k + 1) * step
    if move == "poke":
        vector[4 * track + rng.randint(0, 3)] += step
    return vector


def tune(rng, cuts, start, distance, moves, steps=6000, patience=800):
    """Greedy walk until distance() is 0; distance() returns None for a vector to avoid."""
    current = start
    current_distance = distance(current, evaluate(cuts, current))
    if current_distance is None:
        return None
    last_gain = 0
    for step in range(steps):
        if current_distance == 0:
            return current
        if step - last_gain > patience:
            return None
        candidate = mutate(rng, current, moves)
        if not in_range(candidate):
            continue
        candidate_distance = distance(candidate, evaluate(cuts, candidate))
        if candidate_distance is not None and candidate_distance <= current_distance:
            if candidate_distance < current_distance:
                last_gain = step
            current, current_distance = candidate, candidate_distance
    return current if current_distance == 0 else None


def residual_goal(target):
    def distance(vector, detail):
        if not (detail.pass_agree and detail.pass_angle):
            return None
        return abs(detail.residual - target)
    return distance


def agree_goal(target):
    def distance(vector, detail):
        if not (detail.pass_residual and detail.pass_angle) or detail.disagreement is None:
            return None
        return abs(detail.disagreement - target)
    return distance


def width_goal(targets, others=True):
    def distance(vector, detail):
        if others and not (detail.pass_residual and detail.pass_agree):
            return None
        widths = raw_widths(vector)
        return sum(abs(widths[q] - targets[q]) for q in (0, 1) if targets[q] is not None)
    return distance


def angle_targets(cut_near):
    """Width pairs whose A >> 1 lands exactly on a cut C and on C + 1."""
    halves = {}
    for c in range(500, 900):
        for d in range(c, 900):
            halves.setdefault((c * c + d * d) >> 1, (c, d))
    for value in sorted(halves):
        if value >= cut_near and value + 1 in halves:
            return value, halves[value], halves[value + 1]
    raise GeneratorError("no angle boundary near %d" % cut_near)


def delta_track(slope_sum, total):
    delta = [round(total / 4 + (k - 1.5) * slope_sum / 10) for k in range(4)]
    error_total = total - sum(delta)
    error_slope = slope_sum - (3 * (delta[3] - delta[0]) + (delta[2] - delta[1]))
    shift = (error_slope - error_total) // 2
    delta[3] += shift
    delta[2] += error_total - shift
    return delta


def quotient_case(vector, q, numerator_sign, slope_diff, gap):
    """Positron track of projection q at |N| = 256|D| - gap with the given signs."""
    for s in range(slope_diff, slope_diff + 200):
        for signed_s in (s, -s):
            numerator = numerator_sign * (512 * abs(signed_s) - gap)
            if (numerator + 3 * signed_s) % 5:
                continue
            total = (numerator + 3 * signed_s) // 5
            if (total - signed_s) % 2:
                continue
            if (signed_s > 0) != (slope_diff > 0):
                continue
            electron = vector[4 * q:4 * q + 4]
            positron = [e + d for e, d in zip(electron, delta_track(signed_s, total))]
            result = list(vector)
            result[8 + 4 * q:12 + 4 * q] = positron
            if in_range(result):
                return result
    return None


# ----------------------------------------------------------------------------
# Tile case assembly
# ----------------------------------------------------------------------------

def crafted_vectors(rng, cuts, bases, angle_widths):
    res_cut, agree_cut, _ = cuts
    crafted = []

    def from_bases(distance, moves, count):
        found = 0
        for base in bases:
            vector = tune(rng, cuts, base, distance, moves)
            if vector is not None:
                crafted.append(vector)
                found += 1
                if found == count:
                    return
        raise GeneratorError("boundary search failed")

    # residual, agreement and angle boundaries
    for target in (res_cut, res_cut + 2):
        from_bases(residual_goal(target), ["poke"], 3)
    for target in (agree_cut, agree_cut + 1):
        from_bases(agree_goal(target), ["shift", "poke"], 3)
    from_bases(agree_goal(8192 + agree_cut // 2), ["shift", "poke"], 2)
    for widths in angle_widths:
        for sign_x, sign_y in ((-1, -1), (-1, -1), (-1, 1)):
            from_bases(width_goal((sign_x * widths[0], sign_y * widths[1])), ["ramp", "poke"], 1)

    # clamp of the opening-angle width
    for target in (-1023, -1024, -1025, 1023, 1024):
        from_bases(width_goal((target, None), others=False), ["ramp"], 1)

    # quotient range boundaries, each projection alone and both
    for numerator_sign in (1, -1):
        for slope_diff in (3, -3, 17, -17, 40, -40, 150, -150):
            for gap in (2, 0):
                for q in (0, 1):
                    vector = rng.choice(bases)
                    single = quotient_case(vector, q, numerator_sign, slope_diff, gap)
                    if single is None:
                        continue
                    crafted.append(single)
                    if q == 0:
                        positron_y = [v + (p - e) for v, p, e in zip(vector[4:8], single[8:12], single[0:4])]
                        twin = single[:12] + positron_y
                        if in_range(twin):
                            crafted.append(twin)

    # zero numerator and zero denominator
    for base in bases[:6]:
        for s, t in ((5, 3), (-10, -6), (0, 40), (0, -4)):
            vector = list(base)
            vector[8:12] = [e + d for e, d in zip(base[0:4], delta_track(s, t))]
            if in_range(vector):
                crafted.append(vector)
    return crafted


def tile_case(name, seed, cuts_near, events, random_count):
    rng = random.Random(seed)
    angle_cut, pass_widths, fail_widths = angle_targets(cuts_near[2])
    cuts = (cuts_near[0], cuts_near[1], angle_cut)

    pairs = physics_pairs(seed, events)
    bases = [pair_vector(electron, positron) for _, _, electron, positron in pairs]
    rng.shuffle(bases)
    passing = [vector for vector in bases if all(evaluate(cuts, vector)[8:11])][:60]
    entries = [(tag, index, electron, positron) for tag, index, electron, positron in pairs]

    for vector in crafted_vectors(rng, cuts, passing + bases[:200], (pass_widths, fail_widths)):
        entries.append((rng.randint(0, 15), rng.randint(0, 63)) + vector_pair(vector))
    for _ in range(random_count):
        entries.append((rng.randint(0, 15), rng.randint(0, 63)) + vector_pair(random_vector(rng)))

    head = len(pairs)
    tail = entries[head:]
    rng.shuffle(tail)
    entries = entries[:head // 2] + tail + entries[head // 2:head]

    results = [vm.fit_pair(cuts, *entry) for entry in entries]
    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "cfg.hex", list(cuts), CFG_DIGITS)
    write_hex(folder / "pairs.hex", [vm.pack_pair(*entry) for entry in entries], PAIR_DIGITS)
    write_hex(folder / "result.hex", [vm.pack_tile_result(result) for result in results], RESULT_DIGITS)
    return cuts, entries, results


def tile_coverage(cuts, entries):
    counts = {}

    def count(key, condition):
        counts[key] = counts.get(key, 0) + int(bool(condition))

    for tag, index, electron, positron in entries:
        result, detail = vm.fit_pair_detail(cuts, tag, index, electron, positron)
        vector = pair_vector(electron, positron)
        count("pass", result.passed)
        count("fail", not result.passed)
        for name, passed in (("residual", detail.pass_residual), ("agree", detail.pass_agree),
                             ("angle", detail.pass_angle)):
            count(name + " pass", passed)
            count(name + " fail", not passed)
            others = [detail.pass_residual, detail.pass_agree, detail.pass_angle]
            others.remove(passed)
            count(name + " only fail", not passed and all(others))
        count("residual at cut", detail.residual == cuts[0])
        count("residual at cut + 2", detail.residual == cuts[0] + 2)
        count("agree at cut", detail.disagreement == cuts[1])
        count("agree at cut + 1", detail.disagreement == cuts[1] + 1)
        count("angle at cut", detail.angle >> 1 == cuts[2])
        count("angle at cut + 1", detail.angle >> 1 == cuts[2] + 1)
        count("zero D", 0 in detail.denominator)
        numerators, denominators = detail.numerator, detail.denominator
        count("|N| = 256|D|", any(d and abs(n) == 256 * abs(d) for n, d in zip(numerators, denominators)))
        count("|N| = 256|D| - 2", any(d and abs(n) == 256 * abs(d) - 2 for n, d in zip(numerators, denominators)))
        count("out of range", any(d and abs(n) > 256 * abs(d) for n, d in zip(numerators, denominators)))
        count("negative z", result.z < 0)
        count("positive z", result.z > 0)
        count("zero N", any(d and n == 0 for n, d in zip(numerators, denominators)))
        count("residual saturated", detail.residual > vm.RESIDUAL_MAX)
        count("slope saturated", any(abs(u) >= 32767 for u in vm.slope_fields(result.slope)))
        count("width clamped", any(abs(w) > 1023 for w in raw_widths(vector)))
    return counts


# ============================================================================
# Checks and main
# ============================================================================

README = """Newberg-VTX testbench vectors
=============================

Every case folder below this one is generated by the reference model of
Newberg-VTX and must not be edited by hand. To regenerate them, run from the
root of the repository:

    python3 tests/cases/gen_cases.py

The generator uses fixed seeds, so the files only change when the model or
the generator changes. Top-level folders hold stim.hex, prim.hex and rb.hex,
and tile folders hold cfg.hex, pairs.hex and result.hex.

The reset_wait run gives a one-cycle reset 9 to 200 cycles after the
beat of a table write is taken behind a register access that waits for an
event's primitive, behind TABLE_READs that wait for read-back room, or behind
an empty event that waits for its region. The read-back after each reset must
return the new entry, because the specification lets only a write taken in
the last 8 cycles before reset go missing. The model counts each beat and
each idle cycle as one cycle when it decides which writes a reset may lose.
"""


def verify_folder(folder, widths):
    for name, digits in widths.items():
        lines = (folder / name).read_text().split("\n")
        if lines[-1] != "":
            raise GeneratorError("%s/%s: missing final newline" % (folder.name, name))
        lines = lines[:-1]
        if int(lines[0], 16) != len(lines) - 1:
            raise GeneratorError("%s/%s: count line does not match" % (folder.name, name))
        for line in lines:
            if len(line) != digits or line.strip("0123456789abcdef"):
                raise GeneratorError("%s/%s: bad line %r" % (folder.name, name, line))


def check_full_rate(run):
    """Every event of the run is 64 beats with at most 32 hits per layer and projection."""
    beats, counts = 0, [0] * 8
    for command, data in run.stim:
        if command != CMD_BEAT or vm.word_kind(data) == vm.KIND_CONTROL:
            continue
        beats += 1
        for word in (data & 0xFFFFFFFF, data >> 32):
            counts[(word >> 27) & 7] += 1
            if vm.word_kind(word) == vm.KIND_LAST:
                if beats != 64 or max(counts) > 32:
                    raise GeneratorError("%s: event of %d beats, %d hits in one lp" % (run.name, beats, max(counts)))
                beats, counts = 0, [0] * 8


def pair_statistics(run):
    pairs = [pair for record in run.model.events for pair in record.pairs]
    details = [pair[4] for pair in pairs]
    return {"events":        len(run.model.events),
            "vertex events": sum(record.best is not None for record in run.model.events),
            "pairs":         len(pairs),
            "passing":       sum(pair[3].passed for pair in pairs),
            "fail residual": sum(not detail.pass_residual for detail in details),
            "fail agree":    sum(not detail.pass_agree for detail in details),
            "fail angle":    sum(not detail.pass_angle for detail in details)}


def main():
    global CASES
    parser = argparse.ArgumentParser(description="Writes the bench case folders.")
    parser.add_argument("--out", type=Path, default=CASES, help="folder that receives the case folders")
    CASES = parser.parse_args().out

    setup = realistic_setup(random.Random(11))
    runs = [workload_case(setup), quarter_case(setup), idle_case(setup), sorted_case(setup),
            limits_case(limits_setup(random.Random(15))), config_case(setup),
            backpressure_case(setup), reset_case(setup), random_case(realistic_setup(random.Random(19))),
            reset_wait_case(setup)]

    CASES.mkdir(parents=True, exist_ok=True)
    (CASES / "README.txt").write_text(README)
    total = 0
    for run in runs:
        run.write()
        verify_folder(CASES / run.name, {"stim.hex": STIM_DIGITS, "prim.hex": OUTPUT_DIGITS,
                                         "rb.hex": OUTPUT_DIGITS})
        statistics = pair_statistics(run)
        print(run.summary(), " ".join("%s=%d" % item for item in statistics.items()))
        total += run.cycles
    print("top-level cycles (estimate) %d" % total)

    # the full-rate runs must hold the workload shape
    for run in runs[:2]:
        check_full_rate(run)
    statistics = pair_statistics(runs[0])
    for key in ("fail residual", "fail agree", "fail angle"):
        if not 0 < statistics[key] < statistics["pairs"]:
            raise GeneratorError("workload: no spread on %s" % key)
    if statistics["passing"] < statistics["pairs"] // 5:
        raise GeneratorError("workload: too few passing pairs")

    for name, seed, cuts, events, random_count in (("tile_random", 110, (900, 64, 480000), 200, 900),
                                                    ("tile_gaps", 111, (1200, 100, 400000), 50, 250)):
        cuts, entries, _ = tile_case(name, seed, cuts, events, random_count)
        verify_folder(CASES / name, {"cfg.hex": CFG_DIGITS, "pairs.hex": PAIR_DIGITS,
                                     "result.hex": RESULT_DIGITS})
        coverage = tile_coverage(cuts, entries)
        missing = [key for key, value in coverage.items() if value == 0 and key != "residual at cut"]
        print("%-12s %6d pairs cuts %s" % (name, len(entries), cuts))
        print("    " + ", ".join("%s %d" % item for item in coverage.items()))
        if missing:
            raise GeneratorError("%s: not covered: %s" % (name, ", ".join(missing)))


if __name__ == "__main__":
    main()

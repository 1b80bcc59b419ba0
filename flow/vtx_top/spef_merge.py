#!/usr/bin/env python3
# ============================================================================
# spef_merge.py   Extracted parasitics with estimates for the nets that changed
# ============================================================================
# spef_merge.py EXTRACTED ESTIMATE OUT [LONG_CAP LONG_SCALE]
#
# The timer keeps one set of parasitics a corner: read_spef drops whatever
# estimate_parasitics gave before it, so that a net that an ECO round makes
# anew, and that the extraction of the routed layout does not name, is timed
# with no wire at all. This script writes one SPEF a corner for such a round:
# every net of EXTRACTED (the routed layout's extraction) whose pins are
# still those of the database, and for every other net of ESTIMATE (written
# by estimate_parasitics -spef_file on the round's current database) its
# placement estimate. A net counts as changed when EXTRACTED does not name it
# or names other pins for it. The estimates are converted to EXTRACTED's
# capacitance and resistance units. A changed net whose estimated wire
# capacitance exceeds LONG_CAP pF gets LONG_SCALE times its estimated
# capacitance and resistance: on the layout of the wire round of
# top_wires_t, the nets that the round made with more than 0.06 pF of
# estimate came out 1.31 to 1.42 times as large once routed, those under it
# within 8%. Prints the counts; exits non-zero on an input that it cannot
# read.

import pickle
import re
import sys
from pathlib import Path

UNITS = {b"PF": 1.0, b"FF": 1e-3, b"NF": 1e3, b"OHM": 1.0, b"KOHM": 1e3, b"MOHM": 1e6}


def fail(message):
    print(f"spef_merge: error: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    """A name without escapes, as both writers' names compare."""
    return name.replace(b"\\", b"")


def units(text, path):
    found = {}
    for key in (b"C_UNIT", b"R_UNIT"):
        match = re.search(rb"^\*" + key + rb"\s+(\S+)\s+(\S+)\s*$", text, re.M)
        if not match or match.group(2).upper() not in UNITS:
            fail(f"no *{key.decode()} line that it can read in {path}")
        found[key] = float(match.group(1)) * UNITS[match.group(2).upper()]
    return found[b"C_UNIT"], found[b"R_UNIT"]


def blocks(text):
    """(start, end) of each *D_NET block, in order."""
    starts = [m.start() + 1 for m in re.finditer(rb"\n\*D_NET ", text)]
    ends = starts[1:] + [len(text)]
    return list(zip(starts, ends))


def connections(block, names):
    """Net name and its set of pins (instance:pin or port) from a *D_NET block."""
    lines = block.split(b"\n")
    head = lines[0].split()
    if len(head) < 3:
        fail(f"unreadable line {lines[0][:80]!r}")
    net = plain(names.get(head[1], head[1]))
    pins = set()
    for line in lines[1:]:
        if line.startswith(b"*CAP") or line.startswith(b"*RES") or line.startswith(b"*END"):
            break
        fields = line.split()
        if len(fields) < 2 or fields[0] not in (b"*I", b"*P"):
            continue
        pin = fields[1]
        if fields[0] == b"*I":
            inst, _, term = pin.rpartition(b":")
            pin = plain(names.get(inst, inst)) + b":" + term
        else:
            pin = plain(names.get(pin, pin))
        pins.add(pin)
    return net, frozenset(pins)


def index_of(path):
    """Name map, units and blocks of the extraction, kept beside it."""
    stat = path.stat()
    cache = path.with_name(path.name + ".merge_index")
    key = (stat.st_size, stat.st_mtime_ns)
    if cache.exists():
        try:
            with cache.open("rb") as stream:
                saved = pickle.load(stream)
            if saved["key"] == key:
                return saved
        except Exception:
            pass
    text = path.read_bytes()
    names = {}
    start = text.find(b"*NAME_MAP")
    if start >= 0:
        end = text.find(b"\n*D_NET ", start)
        for line in text[start:end].split(b"\n")[1:]:
            fields = line.split(None, 1)
            if len(fields) == 2 and fields[0].startswith(b"*"):
                names[fields[0]] = fields[1].strip()
    c_unit, r_unit = units(text[:4096], path)
    nets = {}
    for begin, end in blocks(text):
        net, pins = connections(text[begin:end], names)
        nets[net] = (begin, end, pins)
    if not nets:
        fail(f"no *D_NET in {path}")
    saved = {"key": key, "c_unit": c_unit, "r_unit": r_unit, "nets": nets}
    with cache.open("wb") as stream:
        pickle.dump(saved, stream)
    return saved


def convert(block, c_scale, r_scale):
    """A block of the estimate in the extraction's units."""
    out = []
    section = b""
    for line in block.split(b"\n"):
        if line.startswith(b"*D_NET "):
            fields = line.split()
            fields[2] = repr(float(fields[2]) * c_scale).encode()
            line = b" ".join(fields)
        elif line.startswith(b"*"):
            section = line.split()[0]
        elif section in (b"*CAP", b"*RES") and line.strip():
            fields = line.split()
            scale = c_scale if section == b"*CAP" else r_scale
            fields[-1] = repr(float(fields[-1]) * scale).encode()
            line = b" ".join(fields)
        out.append(line)
    return b"\n".join(out)


def main():
    if len(sys.argv) not in (4, 6):
        fail("usage: spef_merge.py EXTRACTED ESTIMATE OUT [LONG_CAP LONG_SCALE]")
    extracted, estimate, out = (Path(arg) for arg in sys.argv[1:4])
    long_cap, long_scale = (float(arg) for arg in sys.argv[4:6]) if len(sys.argv) == 6 else (1e9, 1.0)
    for path in (extracted, estimate):
        if not path.is_file():
            fail(f"no file {path}")
    index = index_of(extracted)
    text = estimate.read_bytes()
    c_unit, r_unit = units(text[:4096], estimate)
    c_scale = c_unit / index["c_unit"]
    r_scale = r_unit / index["r_unit"]
    taken = []
    dropped = []
    fresh = 0
    scaled = 0
    spans = blocks(text)
    if not spans:
        fail(f"no *D_NET in {estimate}")
    for begin, end in spans:
        block = text[begin:end]
        net, pins = connections(block, {})
        known = index["nets"].get(net)
        if known is not None and known[2] == pins:
            continue
        if known is None:
            fresh += 1
        else:
            dropped.append(known[:2])
        factor = 1.0
        if float(block.split(b"\n", 1)[0].split()[2]) * c_unit > long_cap:
            factor = long_scale
            scaled += 1
        taken.append(convert(block.rstrip(b"\n"), c_scale * factor, r_scale * factor))
    source = extracted.read_bytes()
    dropped.sort()
    with out.open("wb") as stream:
        position = 0
        for begin, end in dropped:
            stream.write(source[position:begin])
            position = end
        stream.write(source[position:].rstrip(b"\n"))
        stream.write(b"\n\n")
        for block in taken:
            stream.write(block)
            stream.write(b"\n\n")
    print(f"spef_merge: {len(index['nets'])} extracted nets, {len(spans)} estimated, "
          f"{fresh} new and {len(dropped)} with other pins taken from the estimate, "
          f"{scaled} of them over {long_cap:g} pF scaled by {long_scale:g}")


if __name__ == "__main__":
    main()

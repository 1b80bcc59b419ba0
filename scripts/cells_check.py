#!/usr/bin/env python3
# ============================================================================
# cells_check.py   Compares the functional cell models with the kit's own
# ============================================================================
# Every cell of the kit's Verilog models that has an output is simulated in
# Icarus beside the model of the same name from the functional models, the
# kit's renamed with a prefix. Cells without an output (fill, decap, antenna
# and sighold, whose only pin is an inout) are not compared. Cells without
# state get every input combination. Cells with state get a seeded random
# sequence in which the clock or latch gate changes alone, between steps
# that change data, scan, reset and set. Outputs are compared 1 ns after
# each change wherever the kit's output is not X. The check fails on any
# difference, on a cell without a model, on a compared cell that was never
# sampled, and on a failed build or run.
#
#   cells_check.py --kit KIT_DIR --work DIR MODEL.v...

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

STEPS = 4000
SEED = 20261220

# The clock of a flop or clock gate, or the gate of a latch, changes alone,
# between changes of the other inputs.
# Asynchronous controls, asserted low and asserted rarely.
CONTROLS = {"RESET_B", "SET_B"}


def fail(text):
    print(f"cells: {text}")
    print("CELLS FAIL")
    sys.exit(1)


def modules(text):
    """Module name to list of (direction, port), in declaration order."""
    found = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name, header, body = match.groups()
        order = [port.strip() for port in header.split(",") if port.strip()]
        directions = {}
        for kind, names in re.findall(r"^\s*(input|output|inout)\s+([^;]*);", body, re.M):
            for port in names.split(","):
                directions[port.strip()] = kind
        if set(directions) != set(order):
            fail(f"unparsed ports of {name}: {header}")
        found[name] = [(directions[port], port) for port in order]
    return found


def stateful(kit_text, name):
    body = re.search(rf"^module\s+{name}\s*\(.*?^endmodule", kit_text, re.S | re.M).group(0)
    return re.search(r"\bihp_(dff|latch)", body) is not None


def bench(name, ports, sequential, rng):
    inputs = [port for kind, port in ports if kind == "input"]
    outputs = [port for kind, port in ports if kind in ("output", "inout")]
    lines = [f"  reg {port};" for port in inputs]
    lines += [f"  wire kit_{port}, new_{port};" for port in outputs]
    lines.append(f"  kit_{name} kit_cell ({', '.join(f'.{p}({p})' if k == 'input' else f'.{p}(kit_{p})' for k, p in ports)});")
    lines.append(f"  {name} new_cell ({', '.join(f'.{p}({p})' if k == 'input' else f'.{p}(new_{p})' for k, p in ports)});")
    compare = " ".join(
        f"if (kit_{port} !== 1'bx) begin compared = compared + 1; "
        f"if (kit_{port} !== new_{port}) begin errors = errors + 1; "
        f"if (errors < 4) $display(\"cells: {name} {port} kit %b model %b at %0t\", kit_{port}, new_{port}, $time); end end"
        for port in outputs)
    steps = []
    if not sequential:
        for value in range(1 << len(inputs)):
            assign = " ".join(f"{port} = 1'b{(value >> index) & 1};" for index, port in enumerate(inputs))
            steps.append(f"    {assign} #1; {compare}")
    else:
        state = {port: (1 if port in CONTROLS else 0) for port in inputs}
        clocks = ["CLK"] if "CLK" in inputs else [port for port in inputs if port in ("GATE", "GATE_N")]
        data = [port for port in inputs if port not in clocks]
        steps.append("    " + " ".join(f"{p} = 1'b{v};" for p, v in state.items()) + " #1;")
        for step in range(STEPS):
            group = clocks if (step % 2 and clocks) else data
            for port in group:
                if port in CONTROLS:
                    state[port] = 0 if rng.random() < 0.08 else 1
                elif rng.random() < 0.5:
                    state[port] ^= 1
            steps.append("    " + " ".join(f"{p} = 1'b{state[p]};" for p in group) + f" #1; {compare}")
    return "\n".join([
        "`timescale 1ns/1ps",
        f"module check_{name};",
        *lines,
        "  integer errors = 0, compared = 0;",
        "  initial begin",
        *steps,
        f"    $display(\"CELL {name} compared %0d errors %0d\", compared, errors);",
        "  end",
        "endmodule",
    ])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()

    kit_dir = Path(args.kit)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        kit_text = (kit_dir / "sg13g2_stdcell.v").read_text()
        udp = kit_dir / "sg13g2_udp.v"
        model_text = "\n".join(Path(path).read_text() for path in args.models)
    except OSError as error:
        fail(str(error))

    kit = modules(kit_text)
    models = modules(model_text)
    missing = sorted(set(kit) - set(models))
    if missing:
        fail(f"no model of {' '.join(missing)}")
    for name in kit:
        if kit[name] and sorted(kit[name]) != sorted(models[name]):
            fail(f"ports of {name} differ: kit {kit[name]}, model {models[name]}")

    # The kit's models under other names, so that both sit in one design
    renamed = re.sub(r"^module\s+(\w+)", r"module kit_\1", kit_text, flags=re.M)
    (work / "kit_cells.v").write_text(renamed)

    rng = random.Random(SEED)
    tops = []
    text = []
    for name in sorted(kit):
        if not any(kind == "output" for kind, _ in kit[name]):
            continue
        text.append(bench(name, kit[name], stateful(kit_text, name), rng))
        tops.append(f"check_{name}")
    (work / "cells_check_tb.v").write_text("\n\n".join(text) + "\n")

    binary = work / "cells_check.vvp"
    command = ["iverilog", "-g2005", "-o", str(binary), *[arg for top in tops for arg in ("-s", top)],
               str(work / "cells_check_tb.v"), str(work / "kit_cells.v"), str(udp), *args.models]
    try:
        build = subprocess.run(command, capture_output=True, text=True, timeout=600)
        if build.returncode != 0:
            fail(f"iverilog failed: {build.stdout}{build.stderr}".strip())
        run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(str(error))
    (work / "cells_check.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"vvp ended with {run.returncode}, see {work / 'cells_check.log'}")

    results = {}
    for line in run.stdout.splitlines():
        match = re.fullmatch(r"CELL (\w+) compared (\d+) errors (\d+)", line)
        if match:
            results[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif line.startswith("cells: "):
            print(line)
        elif line.strip() and not line.startswith("VCD"):
            fail(f"unparsed line: {line}")

    failures = 0
    for top in tops:
        name = top[len("check_"):]
        if name not in results:
            print(f"cells: {name} reported nothing")
            failures += 1
            continue
        compared, errors = results[name]
        if errors or compared == 0:
            print(f"cells: {name} compared {compared} errors {errors}")
            failures += 1
    print(f"cells: {len(results)} cells compared with the kit's models, {failures} differ")
    print("CELLS FAIL" if failures else "CELLS PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

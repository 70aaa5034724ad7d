#!/usr/bin/env python3
# ===================================================================
# derive_kit.py - updated kit derived from the installed one
# ===================================================================
"""Writes the updated kit's cell bans, extraction rules and layer RC.

The update bans every SLVT flip-flop and the lowest drive of every AOI
and OAI function with three or more inputs, and raises the wire
capacitance per unit length by 12% on M2 to M7.
"""

import argparse
import gzip
import re
import sys
from pathlib import Path

CELL_NAME = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
PIN_NAME = re.compile(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
FLOP_GROUP = re.compile(r"^\s*ff\s*\(")
DRIVE = re.compile(r"^([A-Z]+[0-9]*)x(p?[0-9]+(?:p[0-9]+)?)_ASAP7_75t_([A-Z]+)$")


def fail(message):
    print(f"derive_kit: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_cells(path):
    """Cell name -> (input count, is a flip-flop)."""
    cells = {}
    name = None
    pin = None
    for line in read_text(path).splitlines():
        match = CELL_NAME.match(line)
        if match:
            name = match.group(1)
            cells[name] = [0, False]
            continue
        if name is None:
            continue
        match = PIN_NAME.match(line)
        if match:
            pin = match.group(1)
            continue
        match = DIRECTION.match(line)
        if match and pin is not None:
            if match.group(1) == "input":
                cells[name][0] += 1
            pin = None
            continue
        if FLOP_GROUP.match(line):
            cells[name][1] = True
    return cells


def drive_value(text):
    # p33 is 0.33, 1p5 is 1.5
    whole, _, fraction = text.partition("p")
    return float(f"{whole or 0}.{fraction or 0}")


# -------------------------------------------------------------------
# Banned cells
# -------------------------------------------------------------------
def banned_cells(platform, corner):
    libraries = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{corner}_nldm_*.lib*"))
    if not libraries:
        fail(f"no {corner} libraries under {platform}/lib/NLDM")

    cells = {}
    for library in libraries:
        cells.update(read_cells(library))

    flops = sorted(name for name, (_, flop) in cells.items()
                   if flop and name.endswith("_ASAP7_75t_SL"))
    if not flops:
        fail("no SLVT flip-flop found, the libraries were not read")

    families = {}
    for name, (inputs, _) in cells.items():
        match = DRIVE.match(name)
        if not match or not match.group(1).startswith(("AOI", "OAI")):
            continue
        function, drive, flavour = match.groups()
        if inputs >= 3:
            families.setdefault((function, flavour), []).append((drive_value(drive), name))
    if not families:
        fail("no AOI or OAI cell of three or more inputs found")
    weakest = sorted(min(members)[1] for members in families.values())
    return flops, weakest


# -------------------------------------------------------------------
# Extraction rules and layer RC
# -------------------------------------------------------------------
CAPACITANCE_TABLES = ("OVER", "UNDER", "OVERUNDER", "DIAGUNDER")


def scale_rules(text, layers, factor):
    """Scales the coupling and fringe columns of every capacitance table
    of the given metal numbers. Resistance tables stay as they are."""
    lines = text.splitlines()
    scaled = 0
    in_table = False
    output = []
    for line in lines:
        fields = line.split()
        if len(fields) >= 3 and fields[0] == "Metal":
            in_table = int(fields[1]) in layers and fields[2] in CAPACITANCE_TABLES
        elif fields[:2] == ["END", "DIST"]:
            pass
        elif in_table and len(fields) == 4 and re.match(r"^[0-9.]", fields[0]):
            coupling = float(fields[1]) * factor
            fringe = float(fields[2]) * factor
            line = f"{fields[0]} {coupling:.6g} {fringe:.6g} {fields[3]}"
            scaled += 1
        output.append(line)
    return "\n".join(output) + "\n", scaled


def scale_layer_rc(text, layers, factor):
    output = []
    scaled = 0
    for line in text.splitlines():
        match = re.match(r"^(set_layer_rc -layer M(\d+) .*-capacitance )(\S+)(.*)$", line)
        if match and int(match.group(2)) in layers:
            line = f"{match.group(1)}{float(match.group(3)) * factor:.6g}{match.group(4)}"
            scaled += 1
        match = re.match(r"^(set_wire_rc -(signal|clock) .*-capacitance )(\S+)(.*)$", line)
        if match:
            line = f"{match.group(1)}{float(match.group(3)) * factor:.6g}{match.group(4)}"
            scaled += 1
        output.append(line)
    return "\n".join(output) + "\n", scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--factor", type=float, default=1.12)
    parser.add_argument("--first-layer", type=int, default=2)
    parser.add_argument("--last-layer", type=int, default=7)
    arguments = parser.parse_args()

    layers = set(range(arguments.first_layer, arguments.last_layer + 1))
    arguments.out.mkdir(parents=True, exist_ok=True)
    header = "generated by flow/derive_kit.py from the installed kit, do not edit"

    flops, weakest = banned_cells(arguments.platform, arguments.corner)
    with open(arguments.out / "banned_cells.txt", "w") as handle:
        handle.write(f"# {header}\n")
        for name in flops + weakest:
            handle.write(name + "\n")

    rules, count = scale_rules(read_text(arguments.platform / "rcx_patterns.rules"), layers,
                               arguments.factor)
    if count == 0:
        fail("no capacitance entry scaled in the extraction rules")
    with open(arguments.out / "rcx_patterns.rules", "w") as handle:
        handle.write(rules)

    layer_rc, layer_count = scale_layer_rc(read_text(arguments.platform / "setRC.tcl"), layers,
                                           arguments.factor)
    if layer_count != len(layers) + 2:
        fail(f"scaled {layer_count} layer RC lines, expected {len(layers) + 2}")
    with open(arguments.out / "setRC.tcl", "w") as handle:
        handle.write(f"# {header}\n" + layer_rc)

    print(f"banned: {len(flops)} SLVT flip-flops, {len(weakest)} weakest AOI and OAI cells")
    print(f"extraction rules: {count} capacitance entries scaled by {arguments.factor}")
    print(f"layer RC: {layer_count} lines scaled")


if __name__ == "__main__":
    main()

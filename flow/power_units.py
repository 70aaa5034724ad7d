#!/usr/bin/env python3
# ===================================================================
# power_units.py - instance power summed by unit and cell class
# ===================================================================
# usage: flow/power_units.py INSTANCES_TSV [INSTANCES_TSV ...]

import csv
import re
import sys

UNITS = [
    (r"^g_engine\[(\d)\]\.", "engine {}"),
    (r"^u_xbar\.", "crossbar"),
    (r"^u_match\.", "matcher"),
    (r"^u_roi\.", "ROI lists"),
    (r"^u_ingress\.", "ingress"),
    (r"^u_recq\.", "record queue"),
    (r"^u_regs\.", "registers"),
    (r"^u_(core|reg)_reset\.", "reset synchronizers"),
]

CLASSES = ["clock tree", "clock gates", "flip-flops", "logic", "memories"]


def cell_class(instance, cell):
    if cell.startswith("fakeram"):
        return "memories"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", cell):
        return "flip-flops"
    if re.match(r"(clkbuf_|memory_clock_buffer|\w+_root_buffer)", instance):
        return "clock tree"
    return "logic"


def unit_of(instance):
    for pattern, name in UNITS:
        match = re.match(pattern, instance)
        if match:
            return name.format(*match.groups())
    if re.match(r"(hold|rebuffer|split|input|output)\d+", instance):
        return "repair and port buffers"
    return "top level"


def read(path):
    totals = {}
    counts = {}
    with open(path) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for field in ("instance", "cell", "total_w"):
            if field not in rows.fieldnames:
                sys.exit(f"FAIL {path}: no column {field}")
        for row in rows:
            cell = row["cell"]
            if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            kind = cell_class(row["instance"], cell)
            unit = "clock tree" if kind == "clock tree" else unit_of(row["instance"])
            key = (unit, kind)
            totals[key] = totals.get(key, 0.0) + float(row["total_w"]) * 1e3
            counts[key] = counts.get(key, 0) + 1
    if not totals:
        sys.exit(f"FAIL {path}: no instances")
    return totals, counts


tables = [read(path) for path in sys.argv[1:]]
if not tables:
    sys.exit("usage: power_units.py INSTANCES_TSV [INSTANCES_TSV ...]")

# Class totals
print(f"{'class':<26}" + "".join(f"{'run ' + str(i + 1):>12}" for i in range(len(tables))))
for kind in CLASSES:
    line = f"{kind:<26}"
    for totals, counts in tables:
        line += f"{sum(v for (u, k), v in totals.items() if k == kind):>12.3f}"
    print(line)
line = f"{'logic power (no memories)':<26}"
for totals, counts in tables:
    line += f"{sum(v for (u, k), v in totals.items() if k != 'memories'):>12.3f}"
print(line + "\n")

# Units: flip-flops with their gates, and logic
units = sorted({u for totals, counts in tables for (u, k) in totals if k != "memories"})
print(f"{'unit':<26}" + "".join(f"{'ffs':>7}{'gates':>6}{'ff+gate':>9}{'logic':>8}" for t in tables))
for unit in units:
    line = f"{unit:<26}"
    for totals, counts in tables:
        flops = counts.get((unit, "flip-flops"), 0)
        gates = counts.get((unit, "clock gates"), 0)
        sequential = totals.get((unit, "flip-flops"), 0.0) + totals.get((unit, "clock gates"), 0.0)
        logic = totals.get((unit, "logic"), 0.0) + totals.get((unit, "clock tree"), 0.0)
        line += f"{flops:>7}{gates:>6}{sequential:>9.3f}{logic:>8.3f}"
    print(line)

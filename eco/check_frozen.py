#!/usr/bin/env python3
# ===================================================================
# check_frozen.py - ECO layout against the frozen one
# ===================================================================
"""Compares the ECO's DEF with the frozen DEF: die, rows, pins, macro
placement and the power grid must be identical, and no instance of a
banned cell may remain. With --changes-at-most, the standard cells that
were added, removed, moved or resized are counted and limited; a cell
that only changed its name is counted apart."""

import argparse
import re
import sys


def section(text, name, path):
    match = re.search(rf"^{name}\b.*?^END {name}\b", text, re.M | re.S)
    if not match:
        raise SystemExit(f"FAIL {path}: no {name} section")
    return match.group(0)


def single(text, keyword, path):
    lines = [line.strip() for line in text.splitlines() if line.startswith(keyword + " ")]
    if not lines:
        raise SystemExit(f"FAIL {path}: no {keyword} line")
    return lines


def components(text, path):
    body = section(text, "COMPONENTS", path)
    entries = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", body, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        entries[name] = (master, place.groups() if place else None)
    if not entries:
        raise SystemExit(f"FAIL {path}: no component read")
    return entries


def cell_changes(frozen_cells, eco_cells, macros):
    def kept(cells):
        return {name: entry for name, entry in cells.items()
                if entry[0] not in macros and not entry[0].startswith("FILLER")}

    before = kept(frozen_cells)
    after = kept(eco_cells)
    removed = {name: entry for name, entry in before.items() if name not in after}
    added = {name: entry for name, entry in after.items() if name not in before}

    # A removed and an added cell of one master at one place is a rename
    renamed = []
    by_place = {entry: name for name, entry in removed.items()}
    for name, entry in list(added.items()):
        old_name = by_place.get(entry)
        if old_name is not None and old_name in removed:
            renamed.append(f"{old_name} -> {name}")
            del removed[old_name]
            del added[name]

    moved = [name for name, entry in after.items()
             if name in before and before[name][0] == entry[0] and before[name][1] != entry[1]]
    resized = [f"{name}: {before[name][0]} -> {entry[0]}" for name, entry in after.items()
               if name in before and before[name][0] != entry[0]]
    return {
        "added": [f"{name} {entry[0]}" for name, entry in sorted(added.items())],
        "removed": [f"{name} {entry[0]}" for name, entry in sorted(removed.items())],
        "moved": sorted(moved),
        "resized": sorted(resized),
        "renamed": sorted(renamed),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--banned", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--changes-at-most", type=int)
    arguments = parser.parse_args()

    frozen = open(arguments.frozen).read()
    eco = open(arguments.eco).read()
    banned = {line.strip() for line in open(arguments.banned)
              if line.strip() and not line.startswith("#")}
    if not banned:
        raise SystemExit("FAIL no banned cell listed")

    failures = []

    # Die, rows, pins and power grid
    for keyword in ("DIEAREA", "ROW"):
        if single(frozen, keyword, arguments.frozen) != single(eco, keyword, arguments.eco):
            failures.append(f"{keyword} lines differ")
    for name in ("PINS", "SPECIALNETS"):
        if section(frozen, name, arguments.frozen) != section(eco, name, arguments.eco):
            failures.append(f"{name} section differs")

    # Macro placement
    frozen_cells = components(frozen, arguments.frozen)
    eco_cells = components(eco, arguments.eco)
    macros = 0
    for name, (master, place) in frozen_cells.items():
        if master not in arguments.macros:
            continue
        macros += 1
        if eco_cells.get(name) != (master, place):
            failures.append(f"macro {name} moved or changed: {eco_cells.get(name)} against {(master, place)}")
    if macros == 0:
        failures.append("no macro found in the frozen layout")

    # Banned cells
    left = sorted(name for name, (master, _) in eco_cells.items() if master in banned)
    if left:
        failures.append(f"{len(left)} banned instances, first {left[0]}")

    print(f"macros compared: {macros}, instances: {len(frozen_cells)} frozen, {len(eco_cells)} ECO, "
          f"banned left: {len(left)}")

    # Standard cells that changed, fillers aside
    if arguments.changes_at_most is not None:
        changes = cell_changes(frozen_cells, eco_cells, arguments.macros)
        for kind in ("added", "removed", "moved", "resized", "renamed"):
            print(f"{kind}: {len(changes[kind])}")
            for item in changes[kind][:20]:
                print(f"  {item}")
        count = sum(len(changes[kind]) for kind in ("added", "removed", "moved", "resized"))
        if count > arguments.changes_at_most:
            failures.append(f"{count} standard cells changed, more than {arguments.changes_at_most}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS die, rows, pins, power grid and macro placement as frozen; no banned instance")


if __name__ == "__main__":
    main()

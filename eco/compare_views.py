#!/usr/bin/env python3
# ===================================================================
# compare_views.py - view set of an ECO against its base's
# ===================================================================
"""Compares two view folders as the top level sees them: the abstracts
line by line, and each timing model arc by arc. Prints every pin whose
timing or capacitance moved by more than the threshold, and fails when
a file is missing, a model has a pin or arc that the other lacks, or
no table could be read."""

import argparse
import os
import re
import sys

MODELS = ["lusaka_crs_func_SS.lib", "lusaka_crs_func_FF.lib",
          "lusaka_crs_shift_SS.lib", "lusaka_crs_shift_FF.lib"]


def read(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL {path} is missing")
    with open(path) as handle:
        return handle.read()


def body(text):
    return [line for line in text.splitlines() if "generated-by" not in line]


def pin_blocks(text, path):
    """Each top pin's text, by name, found by brace depth."""
    blocks = {}
    for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    blocks[match.group(1)] = text[match.end():index]
                    break
        else:
            raise SystemExit(f"FAIL {path}: pin {match.group(1)} is not closed")
    if not blocks:
        raise SystemExit(f"FAIL {path}: no pin read")
    return blocks


def arcs(block):
    """Numbers of each timing group and capacitance, keyed by the
    related pin, timing type and table name in the order found."""
    found = {}
    for match in re.finditer(r'^\s*capacitance\s*:\s*([-0-9.eE]+)', block, re.M):
        found[("capacitance",)] = [float(match.group(1))]
    for group in re.finditer(r'timing\s*\(\)\s*\{(.*?)\n\s{6}\}', block, re.S):
        text = group.group(1)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', text)
        kind = re.search(r'timing_type\s*:\s*(\w+)', text)
        sense = re.search(r'timing_sense\s*:\s*(\w+)', text)
        key_base = (related.group(1) if related else "",
                    kind.group(1) if kind else "combinational",
                    sense.group(1) if sense else "")
        for table in re.finditer(r'(\w+)\s*\(\s*\w*\s*\)\s*\{\s*(?:index_\d[^;]*;\s*)*values\s*\(([^;]*)\)\s*;',
                                 text, re.S):
            numbers = [float(value) for value in re.findall(r'-?[0-9.]+(?:[eE]-?[0-9]+)?', table.group(2))]
            key = key_base + (table.group(1),)
            while key in found:
                key = key + ("again",)
            found[key] = numbers
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--threshold-ps", type=float, default=0.5)
    arguments = parser.parse_args()

    failures = []
    base_lef = body(read(os.path.join(arguments.base, "lusaka_crs.lef")))
    eco_lef = body(read(os.path.join(arguments.eco, "lusaka_crs.lef")))
    differing = sum(1 for left, right in zip(base_lef, eco_lef) if left != right) + abs(len(base_lef) - len(eco_lef))
    print(f"abstract: {len(eco_lef)} lines, {differing} differ from the base")

    tables = 0
    for model in MODELS:
        base_path = os.path.join(arguments.base, model)
        eco_path = os.path.join(arguments.eco, model)
        base_pins = pin_blocks(read(base_path), base_path)
        eco_pins = pin_blocks(read(eco_path), eco_path)
        if set(base_pins) != set(eco_pins):
            failures.append(f"{model}: pins differ: {sorted(set(base_pins) ^ set(eco_pins))[:5]}")
            continue
        moved = []
        for pin in sorted(eco_pins):
            base_arcs = arcs(base_pins[pin])
            eco_arcs = arcs(eco_pins[pin])
            if set(base_arcs) != set(eco_arcs):
                failures.append(f"{model}: arcs of {pin} differ")
                continue
            worst = 0.0
            worst_key = None
            for key, values in eco_arcs.items():
                tables += 1
                if len(values) != len(base_arcs[key]):
                    failures.append(f"{model}: table {key} of {pin} changed size")
                    continue
                for left, right in zip(base_arcs[key], values):
                    if abs(right - left) > abs(worst):
                        worst = right - left
                        worst_key = key
            if abs(worst) > arguments.threshold_ps:
                moved.append((pin, worst, worst_key))
        print(f"{model}: {len(eco_pins)} pins, {len(moved)} with an entry moved by more than "
              f"{arguments.threshold_ps} ps or fF")
        for pin, worst, key in moved:
            print(f"  {pin:16s} {worst:+8.2f}  {' '.join(part for part in key if part)}")

    if tables == 0:
        failures.append("no timing table read")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS {tables} tables compared")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ===================================================================
# layer_usage.py - signal wire length and track use by layer
# ===================================================================

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class Failure(Exception):
    pass


def layer_pitches(tech_lef):
    with open(tech_lef) as source:
        text = source.read()
    pitches = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
        if not re.search(r"^\s*TYPE ROUTING", body, re.M):
            continue
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
        direction = re.search(r"^\s*DIRECTION\s+(\S+)", body, re.M)
        if pitch and direction:
            pitches[name] = (float(pitch.group(1)), direction.group(1))
    if not pitches:
        raise Failure(f"no routing layer with a pitch in {tech_lef}")
    return pitches


# Wire length of the regular nets, by layer
def wire_lengths(def_path):
    with open(def_path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    core = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if not units or not core or start < 0 or end < 0:
        raise Failure(f"{def_path} has no units, die area or NETS section")
    units = int(units.group(1))
    die = [int(value) / units for value in core.groups()]
    lengths = {}
    for piece in re.split(r"\+ ROUTED|\bNEW\b", text[start:end])[1:]:
        words = piece.split(None, 1)
        if len(words) < 2:
            continue
        layer = words[0]
        points = POINT.findall(words[1].split(";")[0].split("+")[0])
        previous = None
        for x, y in points:
            if previous is None:
                current = (int(x), int(y))
            else:
                current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                length = abs(current[0] - previous[0]) + abs(current[1] - previous[1])
                lengths[layer] = lengths.get(layer, 0.0) + length / units
            previous = current
    if not lengths:
        raise Failure(f"no routed wire in {def_path}")
    return die, lengths


def main():
    parser = argparse.ArgumentParser(description="signal wire length and track use by layer")
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7"])
    parser.add_argument("--reserved", default="M7:3", help="LAYER:N, one track in N left to the top level")
    args = parser.parse_args()

    pitches = layer_pitches(args.tech_lef)
    die, lengths = wire_lengths(args.def_file)
    reserved_layer, every = args.reserved.split(":")
    width, height = die[2] - die[0], die[3] - die[1]

    # Track length is the number of tracks across the die times their
    # length. The reserved tracks are left out of their layer's share.
    print(f"{'layer':<6} {'wire (um)':>12} {'tracks (um)':>12} {'use':>7}")
    for layer in args.layers:
        if layer not in pitches:
            raise Failure(f"{layer} has no pitch in {args.tech_lef}")
        pitch, direction = pitches[layer]
        across, along = (height, width) if direction == "HORIZONTAL" else (width, height)
        tracks = across / pitch * along
        if layer == reserved_layer:
            tracks *= 1 - 1 / int(every)
        wire = lengths.get(layer, 0.0)
        print(f"{layer:<6} {wire:>12,.0f} {tracks:>12,.0f} {100 * wire / tracks:>6.1f}%")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, ValueError) as error:
        print(f"LAYER USAGE FAIL: {error}")
        sys.exit(1)

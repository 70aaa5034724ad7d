#!/usr/bin/env python3
# ===================================================================
# abstract_tracks.py - reserved M7 tracks opened in the abstract
# ===================================================================
"""The abstract blocks every layer that the block uses. On the reserved
layer the obstruction is replaced by the die minus one channel for each
reserved track, widened by the layer's spacing, so that the top level
can route on those tracks over the block."""

import argparse
import re
import sys


def fail(message):
    print(f"abstract_tracks: {message}", file=sys.stderr)
    sys.exit(1)


def layer_spacing(tech_lef, layer):
    text = open(tech_lef).read()
    block = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}\b", text, re.M | re.S)
    if not block:
        fail(f"no layer {layer} in {tech_lef}")
    spacing = re.search(r"^\s*SPACING\s+([0-9.]+)\s*;", block.group(1), re.M)
    if not spacing:
        fail(f"no spacing for {layer} in {tech_lef}")
    return float(spacing.group(1))


def reserved_tracks(def_path, layer):
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^BLOCKAGES\b.*?^END BLOCKAGES", text, re.M | re.S)
    if not units or not section:
        fail(f"no units or no blockages in {def_path}")
    scale = float(units.group(1))
    tracks = []
    pattern = rf"LAYER {layer}\b[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
    for match in re.finditer(pattern, section.group(0), re.S):
        x1, y1, x2, y2 = (int(value) / scale for value in match.groups())
        tracks.append((x1, x2))
    if not tracks:
        fail(f"no {layer} blockage in {def_path}")
    return sorted(set(tracks))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    spacing = layer_spacing(arguments.tech_lef, arguments.layer)
    tracks = reserved_tracks(arguments.def_path, arguments.layer)
    lines = open(arguments.lef).read().splitlines()

    # Find the obstruction of the layer: one rectangle over the die
    obstructions = [index for index, line in enumerate(lines) if line.strip() == "OBS"]
    if len(obstructions) != 1:
        fail(f"expected one OBS section in {arguments.lef}, found {len(obstructions)}")
    start = None
    for index in range(obstructions[0], len(lines) - 1):
        line = lines[index]
        if line.strip() == "END":
            break
        if line.strip() == f"LAYER {arguments.layer} ;" and start is None:
            following = lines[index + 1].split()
            if following and following[0] == "RECT":
                start = index
    if start is None:
        fail(f"no {arguments.layer} obstruction in {arguments.lef}")
    rectangles = []
    end = start + 1
    while end < len(lines) and lines[end].split()[:1] == ["RECT"]:
        rectangles.append([float(value) for value in lines[end].split()[1:5]])
        end += 1
    if len(rectangles) != 1:
        fail(f"expected one {arguments.layer} rectangle over the die, found {len(rectangles)}")
    x_low, y_low, x_high, y_high = rectangles[0]

    # Die minus the widened channels
    indent = lines[start + 1][:len(lines[start + 1]) - len(lines[start + 1].lstrip())]
    kept = []
    left = x_low
    for track_low, track_high in tracks:
        channel_low = max(x_low, track_low - spacing)
        channel_high = min(x_high, track_high + spacing)
        if channel_low > left:
            kept.append((left, channel_low))
        left = max(left, channel_high)
    if left < x_high:
        kept.append((left, x_high))
    new_lines = [f"{indent}RECT  {a:.4f} {y_low:g} {b:.4f} {y_high:g} ;" for a, b in kept]
    lines[start + 1:end] = new_lines

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"abstract_tracks: {len(tracks)} reserved {arguments.layer} tracks opened, "
          f"{len(new_lines)} obstructions kept")


if __name__ == "__main__":
    main()

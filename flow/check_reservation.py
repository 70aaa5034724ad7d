# ===================================================================
# check_reservation.py - no signal metal on reserved M7 tracks
# ===================================================================

import argparse
import re
import sys


def setting(text, name):
    found = re.search(rf"^set\s+{name}\s+(\S+)", text, re.M)
    if not found:
        sys.exit(f"check_reservation: {name} is not set")
    return found.group(1)


def lef_layers_and_vias(paths, layer_name):
    width = None
    vias = {}
    for path in paths:
        text = open(path).read()
        block = re.search(rf"^LAYER {layer_name}\b(.*?)^END {layer_name}", text, re.M | re.S)
        if block and width is None:
            width = float(re.search(r"^\s*WIDTH\s+([\d.]+)", block.group(1), re.M).group(1))
        for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
            vias[name] = via_shapes(body, layer_name)
    return width, vias


def via_shapes(body, layer_name):
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == layer_name:
            shapes.append(tuple(float(value) for value in words[1:5]))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = open(args.settings).read()
    layer = setting(settings, "reserve_layer")
    every = int(setting(settings, "reserve_every"))
    phase = int(setting(settings, "reserve_phase"))

    width_um, lef_vias = lef_layers_and_vias(args.lef, layer)
    if width_um is None:
        sys.exit(f"check_reservation: no width for {layer} in the LEF files")

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    half = round(width_um * units / 2)

    # Reserved tracks over the rows, as the power grid stage laid them
    tracks = re.search(rf"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {layer}\b", text)
    if not tracks:
        sys.exit(f"check_reservation: the DEF has no vertical {layer} tracks")
    start, count, step = (int(value) for value in tracks.groups())
    rows = [(int(x), int(n), int(s)) for x, n, s in
            re.findall(r"^ROW \S+ \S+ (-?\d+) -?\d+ \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
    if not rows:
        sys.exit("check_reservation: the DEF has no rows")
    core_x1 = min(x for x, _, _ in rows)
    core_x2 = max(x + n * s for x, n, s in rows)
    reserved = [start + index * step for index in range(count)
                if index % every == phase and start + index * step - half >= core_x1
                and start + index * step + half <= core_x2]
    if not reserved:
        sys.exit("check_reservation: no reserved tracks")

    # Every reserved track is covered by an obstruction
    blockages = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.M | re.S)
    covered = set()
    if blockages:
        for x1, y1, x2, y2 in re.findall(
                rf"LAYER {layer}\b[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(0)):
            covered.add((int(x1) + int(x2)) // 2)
    uncovered = [x for x in reserved if x not in covered]

    # DEF vias: the metal that each puts on the layer
    vias = {name: [(x1 / units, y1 / units, x2 / units, y2 / units) for x1, y1, x2, y2 in shapes]
            for name, shapes in def_vias(text, layer, units).items()}
    for name, shapes in lef_vias.items():
        vias.setdefault(name, shapes)

    intervals = sorted((x - half, x + half) for x in reserved)
    clashes = []

    def check(net, x1, x2, y):
        for r1, r2 in intervals:
            if x1 < r2 and r1 < x2:
                clashes.append(f"{net} at x {x1 / units:.3f}..{x2 / units:.3f} um, y {y / units:.3f} um")
                return

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        sys.exit("check_reservation: the DEF has no NETS section")
    wires = 0
    for statement in nets.group(1).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != "-":
            continue
        net = words[1]
        current = None
        last = None
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                current = words[index + 1]
                last = None
                index += 2
                if index < len(words) and words[index] == "TAPER":
                    index += 1
                continue
            if word == "(" and current is not None:
                values = []
                index += 1
                while words[index] != ")":
                    values.append(words[index])
                    index += 1
                index += 1
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and current == layer:
                    wires += 1
                    check(net, min(x, last[0]) - half, max(x, last[0]) + half, y)
                last = (x, y)
                continue
            if word == "RECT" and current == layer and last is not None:
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6] if value not in "()")
                check(net, last[0] + dx1, last[0] + dx2, last[1])
                index += 7
                continue
            if word in vias and last is not None:
                for x1, _, x2, _ in vias[word]:
                    check(net, last[0] + round(x1 * units), last[0] + round(x2 * units), last[1])
            index += 1

    print(f"check_reservation: {len(reserved)} reserved {layer} tracks, every {every}, phase {phase}")
    print(f"check_reservation: {wires} signal wire pieces on {layer}, {len(clashes)} on reserved tracks")
    for clash in clashes[:20]:
        print(f"FAIL signal metal on a reserved track: {clash}")
    for x in uncovered[:20]:
        print(f"FAIL reserved track at x {x / units:.3f} um has no obstruction")
    if clashes or uncovered:
        sys.exit(1)
    print("PASS no signal metal on reserved tracks, every reserved track obstructed")


def def_vias(text, layer, units):
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    found = {}
    if not section:
        return found
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        shapes = []
        rule = re.search(r"\+ VIARULE \S+ \+ CUTSIZE (\d+) (\d+) \+ LAYERS (\S+) \S+ (\S+)"
                         r".*?\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", statement, re.S)
        if rule:
            cut_x, cut_y = int(rule.group(1)), int(rule.group(2))
            bottom, top = rule.group(3), rule.group(4)
            rows = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
            spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", statement)
            columns = int(rows.group(2)) if rows else 1
            gap = int(spacing.group(1)) if spacing else 0
            span = columns * cut_x + (columns - 1) * gap
            if layer in (bottom, top):
                enclosure = int(rule.group(5)) if layer == bottom else int(rule.group(7))
                shapes.append((-span // 2 - enclosure, 0, span // 2 + enclosure, 0))
        for shape_layer, x1, y1, x2, y2 in re.findall(
                r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            if shape_layer == layer:
                shapes.append((int(x1), int(y1), int(x2), int(y2)))
        found[name] = shapes
    return found


if __name__ == "__main__":
    main()

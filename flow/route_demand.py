#!/usr/bin/env python3
# ===================================================================
# route_demand.py - routing demand and capacity by floorplan region
# ===================================================================

import argparse
import bisect
import os
import re
import sys
import time

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS"}
PLACED = {"FIXED", "FIRM", "PLACED", "COVER"}
NET_OPTIONS = {"SOURCE", "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY",
               "NONDEFAULTRULE", "XTALK", "SHIELDNET", "VPIN"}
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}
FLAG_SHARE = 0.80


class Failure(Exception):
    pass


# Flow settings
def read_settings(paths):
    values = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*set\s+(\w+)\s+(\{[^{}]*\}|\S+)\s*$", line)
                if found:
                    values[found.group(1)] = found.group(2).strip("{}").split()
    needed = ["signal_layers", "reserve_layer", "route_adjustments",
              "macro_pin_layer", "macro_pin_adjustment", "macro_pin_reach"]
    missing = [name for name in needed if name not in values]
    if missing:
        raise Failure(f"{', '.join(missing)} not set in {' '.join(paths)}")
    words = values["route_adjustments"]
    if len(words) % 2:
        raise Failure(f"route_adjustments is not a list of layer and share: {' '.join(words)}")
    try:
        return {
            "signal_layers": values["signal_layers"][0],
            "reserve_layer": values["reserve_layer"][0],
            "adjustments": {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)},
            "pin_layer": values["macro_pin_layer"][0],
            "pin_adjustment": float(values["macro_pin_adjustment"][0]),
            "pin_reach": float(values["macro_pin_reach"][0]),
        }
    except ValueError as error:
        raise Failure(f"a routing setting is not a number: {error}")


# Layer directions, widths and vias
def read_tech(path):
    with open(path) as handle:
        text = handle.read()
    layers = {}
    order = []
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
        if not re.search(r"^\s*TYPE ROUTING", body, re.M):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if not direction or not width:
            raise Failure(f"routing layer {name} has no direction or width in {path}")
        layers[name] = (direction.group(1), float(width.group(1)))
        order.append(name)
    if not layers:
        raise Failure(f"no routing layer in {path}")
    vias = {}
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1\b", text, re.M | re.S):
        shapes = {}
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer in layers:
                shapes.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
        vias[name] = shapes
    return layers, order, vias


def layer_range(text, order):
    first, _, last = text.partition("-")
    last = last or first
    if first not in order or last not in order:
        raise Failure(f"signal layers {text} are not routing layers of the technology")
    return order[order.index(first):order.index(last) + 1]


# Macro size, obstructions and pins
def read_macros(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
            if not size or not obstruction:
                raise Failure(f"macro {name} in {path} has no SIZE or OBS")
            blocked = {}
            layer = None
            for line in obstruction.group(1).splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    blocked.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
            pins = []
            for _, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s", body, re.M | re.S):
                use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                for rect in re.findall(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body, re.M):
                    pins.append(tuple(float(value) for value in rect))
            if not pins:
                raise Failure(f"macro {name} in {path} has no signal pin shape")
            pin_box = (min(r[0] for r in pins), min(r[1] for r in pins),
                       max(r[2] for r in pins), max(r[3] for r in pins))
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))),
                             "blocked": blocked, "pins": pin_box}
    return masters


def place_box(box, size, orientation, origin, units):
    turn = ORIENTATIONS[orientation]
    corners = [turn(0, 0), turn(size[0], size[1])]
    shift_x = origin[0] - min(round(x * units) for x, _ in corners)
    shift_y = origin[1] - min(round(y * units) for _, y in corners)
    points = [turn(box[0], box[1]), turn(box[2], box[3])]
    xs = [round(x * units) + shift_x for x, _ in points]
    ys = [round(y * units) + shift_y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


# DEF statements
def statements(handle, section, path):
    tokens = []
    for line in handle:
        words = line.split()
        if not tokens and words[:2] == ["END", section]:
            return
        for word in words:
            if word == ";":
                if tokens:
                    yield tokens
                tokens = []
            else:
                tokens.append(word)
    raise Failure(f"{path} ends inside its {section} section")


def point(tokens, i, last, path):
    if tokens[i] != "(":
        raise Failure(f"{path}: expected a point at '{' '.join(tokens[i:i + 6])}'")
    j = i + 3 if tokens[i + 3] == ")" else i + 4
    if tokens[j] != ")":
        raise Failure(f"{path}: cannot read the point '{' '.join(tokens[i:j + 1])}'")
    try:
        x = last[0] if tokens[i + 1] == "*" else int(tokens[i + 1])
        y = last[1] if tokens[i + 2] == "*" else int(tokens[i + 2])
    except (TypeError, ValueError):
        raise Failure(f"{path}: cannot read the point '{' '.join(tokens[i:j + 1])}'")
    return (x, y), j + 1


class Layout:
    def __init__(self, path, tech, masters, settings, prefix, with_wires):
        self.path = path
        self.layers, self.order, tech_vias = tech
        self.masters = masters
        self.prefix = prefix
        self.units = None
        self.die = None
        self.rows = []
        self.tracks = {}
        self.gcells = {}
        self.macros = []
        self.blocked = {}
        self.via_shapes = {}
        self.via_layers = {}
        self.special_nets = []
        self.wrong_way = 0
        self.horizontal = {}
        self.vertical = {}
        self.clock_nets = 0
        self.signal_nets = 0
        self.sections = set()
        self.tech_vias = tech_vias
        self.signal_layers = settings["layers"]
        self.read(with_wires)
        self.check(settings, with_wires)

    def read(self, with_wires):
        with open(self.path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    self.units = int(words[3])
                    self.load_tech_vias()
                elif key == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise Failure(f"{self.path}: the die is not a rectangle")
                    self.die = tuple(numbers)
                elif key == "ROW":
                    found = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
                    if not found:
                        raise Failure(f"{self.path}: cannot read the row '{line.strip()}'")
                    self.rows.append(tuple(int(value) for value in found.groups()))
                elif key == "TRACKS":
                    self.read_tracks(line)
                elif key == "GCELLGRID":
                    found = re.match(r"GCELLGRID ([XY]) (-?\d+) DO \d+ STEP (\d+)", line)
                    if not found:
                        raise Failure(f"{self.path}: cannot read '{line.strip()}'")
                    self.gcells.setdefault(found.group(1), (int(found.group(2)), int(found.group(3))))
                elif key in SECTIONS:
                    self.sections.add(key)
                    if key in ("VIAS", "COMPONENTS", "BLOCKAGES", "SPECIALNETS") and self.units is None:
                        raise Failure(f"{self.path}: {key} comes before UNITS")
                    reader = {"VIAS": self.read_via, "COMPONENTS": self.read_component,
                              "BLOCKAGES": self.read_blockage, "SPECIALNETS": self.read_special_net}.get(key)
                    if key == "NETS" and with_wires:
                        reader = self.read_net
                    for tokens in statements(handle, key, self.path):
                        if reader and tokens[0] == "-":
                            reader(tokens)

    def load_tech_vias(self):
        for name, shapes in self.tech_vias.items():
            self.via_shapes[name] = {layer: [tuple(round(value * self.units) for value in rect) for rect in rects]
                                     for layer, rects in shapes.items()}
            self.via_layers[name] = [layer for layer in self.order if layer in shapes]

    def read_tracks(self, line):
        found = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? LAYER (.+) ;", line)
        if not found:
            raise Failure(f"{self.path}: cannot read '{line.strip()}'")
        axis, start, count, step = found.group(1), int(found.group(2)), int(found.group(3)), int(found.group(4))
        for layer in found.group(5).split():
            if layer not in self.layers:
                continue
            # The DEF gives every layer tracks on both axes. Only those across the
            # layer's direction carry its wires, so the others are left out.
            direction = self.layers[layer][0]
            if (direction == "HORIZONTAL") != (axis == "Y"):
                continue
            self.tracks.setdefault(layer, set()).update(start + i * step for i in range(count))

    # DEF vias
    def read_via(self, tokens):
        name = tokens[1]
        shapes = {}
        text = " ".join(tokens)
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            if layer in self.layers:
                shapes.setdefault(layer, []).append((int(x1), int(y1), int(x2), int(y2)))
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+) .*?\+ LAYERS (\S+) \S+ (\S+) .*?\+ CUTSPACING (\d+) (\d+)"
                         r" .*?\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text)
        if "+ VIARULE" in text:
            if not rule:
                raise Failure(f"{self.path}: cannot read the via {name}")
            cut_x, cut_y, bottom, top, space_x, space_y = rule.groups()[:6]
            enclosure = [int(value) for value in rule.groups()[6:]]
            rows, columns = 1, 1
            found = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
            if found:
                rows, columns = int(found.group(1)), int(found.group(2))
            width = columns * int(cut_x) + (columns - 1) * int(space_x)
            height = rows * int(cut_y) + (rows - 1) * int(space_y)
            origin = [0, 0]
            found = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", text)
            if found:
                origin = [int(found.group(1)), int(found.group(2))]
            offsets = [0, 0, 0, 0]
            found = re.search(r"\+ OFFSET (-?\d+) (-?\d+) (-?\d+) (-?\d+)", text)
            if found:
                offsets = [int(value) for value in found.groups()]
            for layer, (dx, dy), (ex, ey) in ((bottom, offsets[0:2], enclosure[0:2]),
                                              (top, offsets[2:4], enclosure[2:4])):
                x = origin[0] + dx
                y = origin[1] + dy
                shapes.setdefault(layer, []).append((x - width // 2 - ex, y - height // 2 - ey,
                                                     x + width // 2 + ex, y + height // 2 + ey))
        self.via_shapes[name] = shapes
        self.via_layers[name] = [layer for layer in self.order if layer in shapes]

    def read_component(self, tokens):
        if len(tokens) < 3 or not tokens[2].startswith(self.prefix):
            return
        name, master = tokens[1], tokens[2]
        for i in range(3, len(tokens) - 6):
            if tokens[i] == "+" and tokens[i + 1] in PLACED:
                break
        else:
            raise Failure(f"{self.path}: macro {name} is not placed")
        if master not in self.masters:
            raise Failure(f"no LEF given for the macro master {master} of {name}")
        orientation = tokens[i + 6]
        if orientation not in ORIENTATIONS or tokens[i + 2] != "(" or tokens[i + 5] != ")":
            raise Failure(f"{self.path}: cannot read the place of {name}")
        origin = (int(tokens[i + 3]), int(tokens[i + 4]))
        abstract = self.masters[master]
        size = abstract["size"]
        box = place_box((0, 0, size[0], size[1]), size, orientation, origin, self.units)
        pins = place_box(abstract["pins"], size, orientation, origin, self.units)
        self.macros.append({"name": name, "master": master, "box": box, "pins": pins})
        for layer, rects in abstract["blocked"].items():
            for rect in rects:
                self.add_block(layer, "macro", place_box(rect, size, orientation, origin, self.units))

    def read_blockage(self, tokens):
        if tokens[1] != "LAYER":
            return
        layer = tokens[2]
        if "POLYGON" in tokens:
            raise Failure(f"{self.path}: polygon blockages on {layer} are not handled")
        for i, token in enumerate(tokens):
            if token == "RECT":
                numbers = [int(tokens[k]) for k in (i + 2, i + 3, i + 6, i + 7)]
                self.add_block(layer, "obstruction", (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                                      max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))

    def add_block(self, layer, kind, rect):
        if layer in self.layers:
            self.blocked.setdefault(layer, []).append((kind,) + tuple(rect))

    # Power shapes and vias
    def read_special_net(self, tokens):
        self.special_nets.append(tokens[1])
        n = len(tokens)
        i = 2
        while i < n:
            if tokens[i] == "+" and i + 1 < n and tokens[i + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                i += 3 if tokens[i + 1] == "SHIELD" else 2
                i = self.special_path(tokens, i)
            elif tokens[i] == "+" and i + 1 < n and tokens[i + 1] in ("POLYGON", "RECT"):
                raise Failure(f"{self.path}: {tokens[i + 1]} shapes of special net {tokens[1]} are not handled")
            else:
                i += 1

    def special_path(self, tokens, i):
        n = len(tokens)
        layer, width = tokens[i], int(tokens[i + 1])
        i += 2
        last = None
        while i < n:
            token = tokens[i]
            if token == "(":
                current, i = point(tokens, i, last, self.path)
                if last is not None and current != last:
                    half = width // 2
                    self.add_block(layer, "power", (min(last[0], current[0]) - half, min(last[1], current[1]) - half,
                                                    max(last[0], current[0]) + half, max(last[1], current[1]) + half))
                last = current
            elif token == "NEW":
                layer, width = tokens[i + 1], int(tokens[i + 2])
                last = None
                i += 3
            elif token == "+" and i + 1 < n and tokens[i + 1] in ("SHAPE", "STYLE", "MASK"):
                i += 3
            elif token == "+":
                return i
            elif token in self.via_shapes and last is not None:
                repeat = (1, 1, 0, 0)
                if i + 1 < n and tokens[i + 1] == "DO":
                    repeat = tuple(int(tokens[k]) for k in (i + 2, i + 4, i + 6, i + 7))
                    i += 7
                for column in range(repeat[0]):
                    for row in range(repeat[1]):
                        x = last[0] + column * repeat[2]
                        y = last[1] + row * repeat[3]
                        for via_layer, rects in self.via_shapes[token].items():
                            for x1, y1, x2, y2 in rects:
                                self.add_block(via_layer, "power", (x + x1, y + y1, x + x2, y + y2))
                i += 1
            else:
                raise Failure(f"{self.path}: cannot read '{' '.join(tokens[i:i + 6])}' in special net {tokens[1]}")
        return i

    # Routed signal wires
    def read_net(self, tokens):
        n = len(tokens)
        use = "SIGNAL"
        for i in range(n - 2):
            if tokens[i] == "+" and tokens[i + 1] == "USE":
                use = tokens[i + 2]
        if use in ("POWER", "GROUND"):
            return
        clock = use == "CLOCK"
        if clock:
            self.clock_nets += 1
        else:
            self.signal_nets += 1
        i = 2
        while i < n:
            if tokens[i] != "+":
                i += 1
                continue
            key = tokens[i + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                i = self.net_path(tokens, i + 2, clock)
            elif key in NET_OPTIONS:
                i += 2
            else:
                raise Failure(f"{self.path}: net option {key} of {tokens[1]} is not handled")

    def net_path(self, tokens, i, clock):
        n = len(tokens)
        layer = tokens[i]
        i += 1
        last = None
        while i < n:
            token = tokens[i]
            if token == "(":
                current, i = point(tokens, i, last, self.path)
                if last is not None and current != last:
                    self.add_wire(layer, last, current, clock, tokens[1])
                last = current
            elif token == "NEW":
                layer = tokens[i + 1]
                last = None
                i += 2
            elif token == "+":
                return i
            elif token == "TAPER":
                i += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                i += 2
            elif token == "RECT":
                i += 7
            elif token == "VIRTUAL":
                last, i = point(tokens, i + 1, last, self.path)
            elif token in self.via_layers:
                metals = self.via_layers[token]
                if layer not in metals or len(metals) != 2:
                    raise Failure(f"{self.path}: via {token} does not land on {layer} in net {tokens[1]}")
                layer = metals[1] if layer == metals[0] else metals[0]
                i += 1
            else:
                raise Failure(f"{self.path}: cannot read '{' '.join(tokens[i:i + 6])}' in net {tokens[1]}")
        return i

    def add_wire(self, layer, start, end, clock, net):
        if layer not in self.layers:
            raise Failure(f"{self.path}: net {net} has a wire on {layer}, not a routing layer")
        if layer not in self.signal_layers:
            return
        direction = self.layers[layer][0]
        if start[1] == end[1]:
            if direction != "HORIZONTAL":
                self.wrong_way += 1
            self.horizontal.setdefault(layer, []).append((start[1], min(start[0], end[0]), max(start[0], end[0]), clock))
        elif start[0] == end[0]:
            if direction != "VERTICAL":
                self.wrong_way += 1
            self.vertical.setdefault(layer, []).append((start[0], min(start[1], end[1]), max(start[1], end[1]), clock))
        else:
            raise Failure(f"{self.path}: net {net} has a diagonal wire on {layer}")

    def check(self, settings, with_wires):
        if self.units is None or self.die is None:
            raise Failure(f"{self.path} has no UNITS or DIEAREA")
        if not self.rows:
            raise Failure(f"{self.path} has no rows")
        for section in ("COMPONENTS", "SPECIALNETS", "BLOCKAGES") + (("NETS",) if with_wires else ()):
            if section not in self.sections:
                raise Failure(f"{self.path} has no {section} section")
        if not self.macros:
            raise Failure(f"{self.path} places no macro (master {self.prefix}*)")
        for layer in settings["layers"]:
            if not self.tracks.get(layer):
                raise Failure(f"{self.path} has no {layer} tracks across its direction")
            self.tracks[layer] = sorted(self.tracks[layer])
        if not any(kind == "power" for rects in self.blocked.values() for kind, *_ in rects):
            raise Failure(f"{self.path} has no power shape in SPECIALNETS")
        reserve = settings["reserve_layer"]
        if not any(kind == "obstruction" for kind, *_ in self.blocked.get(reserve, [])):
            raise Failure(f"{self.path} has no {reserve} obstruction in BLOCKAGES")
        if with_wires and not (self.horizontal or self.vertical):
            raise Failure(f"{self.path} has no routed signal wire")
        heights = sorted({y for _, y, *_ in self.rows})
        pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
        if pitch <= 0:
            raise Failure(f"{self.path}: cannot find the row height")
        self.core = (min(x for x, *_ in self.rows), heights[0],
                     max(x + count * step for x, _, count, _, step, _ in self.rows), heights[-1] + pitch)

    def um(self, value):
        return value / self.units


# Regions from the macro places
def floorplan(layout):
    tiers = {}
    for macro in layout.macros:
        _, y1, _, y2 = macro["box"]
        tiers.setdefault((y1, y2, macro["master"]), []).append(macro)
    tier_keys = sorted((key for key, macros in tiers.items() if len(macros) >= 4), key=lambda key: key[0])
    if len(tier_keys) != 2:
        raise Failure(f"{layout.path}: expected two tiers of at least four like macros, found {len(tier_keys)}")
    blocks = []
    for key in tier_keys:
        macros = sorted(tiers[key], key=lambda macro: macro["box"][0])
        gaps = [(macros[k + 1]["box"][0] - macros[k]["box"][2], k) for k in range(len(macros) - 1)]
        split = max(gaps)[1]
        sides = []
        for group in (macros[:split + 1], macros[split + 1:]):
            channels = []
            for left, right in zip(group, group[1:]):
                if left["pins"][2] == left["box"][2] and right["pins"][0] == right["box"][0]:
                    channels.append((left["box"][2], right["box"][0]))
            if not channels:
                raise Failure(f"{layout.path}: a bank block at y {layout.um(key[0]):.2f} um has no pair channel")
            sides.append((group[0]["box"][0], group[-1]["box"][2], channels))
        blocks.append(sides)
    if blocks[0] != blocks[1]:
        raise Failure(f"{layout.path}: the two tiers of bank macros do not line up")
    (west_x1, west_x2, west_channels), (east_x1, east_x2, east_channels) = blocks[0]
    lower, upper = tier_keys
    core_x1, core_y1, core_x2, core_y2 = layout.core

    y_regions = [("south band", [(core_y1, lower[0])]), ("lower tier", [(lower[0], lower[1])]),
                 ("tier gap", [(lower[1], upper[0])]), ("upper tier", [(upper[0], upper[1])]),
                 ("north band", [(upper[1], core_y2)])]
    x_regions = [("ingress strip", [(core_x1, west_x1)])]
    vertical_cuts = []
    for side, x1, x2, channels in (("W", west_x1, west_x2, west_channels), ("E", east_x1, east_x2, east_channels)):
        vertical_cuts.append((f"{side} block west edge", x1))
        spans = []
        start = x1
        for number, (left, right) in enumerate(channels, 1):
            x_regions.append((f"{side} channel {number}", [(left, right)]))
            vertical_cuts.append((f"{side} channel {number} middle", (left + right) // 2))
            spans.append((start, left))
            start = right
        spans.append((start, x2))
        x_regions.append((f"{side} over macros", spans))
        vertical_cuts.append((f"{side} block east edge", x2))
        if side == "W":
            x_regions.append(("centre column", [(west_x2, east_x1)]))
    x_regions.append(("record strip", [(east_x2, core_x2)]))
    horizontal_cuts = [("lower tier bottom", lower[0]), ("lower tier top", lower[1]),
                       ("upper tier bottom", upper[0]), ("upper tier top", upper[1])]
    for name, spans in y_regions + x_regions:
        if any(hi <= lo for lo, hi in spans):
            raise Failure(f"{layout.path}: the {name} is empty or reversed")
    return {"y": y_regions, "x": x_regions, "vertical": vertical_cuts, "horizontal": horizontal_cuts}


# Old wires crossing each cut
def demand(layout, plan, layers):
    counts = {}
    outside = 0
    for axis, wires, cuts, regions in (("HORIZONTAL", layout.horizontal, plan["vertical"], plan["y"]),
                                       ("VERTICAL", layout.vertical, plan["horizontal"], plan["x"])):
        positions = sorted((value, name) for name, value in cuts)
        cut_values = [value for value, _ in positions]
        spans = sorted((lo, hi, name) for name, pieces in regions for lo, hi in pieces)
        starts = [lo for lo, _, _ in spans]
        for layer in layers:
            if layout.layers[layer][0] != axis:
                continue
            for across, low, high, clock in wires.get(layer, []):
                first = bisect.bisect_right(cut_values, low)
                last = bisect.bisect_left(cut_values, high)
                if first >= last:
                    continue
                k = bisect.bisect_right(starts, across) - 1
                if k < 0 or across >= spans[k][1]:
                    outside += last - first
                    continue
                for c in range(first, last):
                    key = (positions[c][1], spans[k][2], layer)
                    signal, clocks = counts.get(key, (0, 0))
                    counts[key] = (signal + (not clock), clocks + clock)
    return counts, outside


# Free tracks across each cut
class Capacity:
    def __init__(self, layout, settings, gcells):
        self.layout = layout
        self.settings = settings
        self.gcells = gcells
        reach = round(settings["pin_reach"] * layout.units)
        x1, _, x2, _ = layout.die
        self.pin_regions = []
        # Widen each pin region to whole gcells, as the router adjusts every
        # gcell that a region touches.
        for macro in layout.macros:
            px1, py1, px2, py2 = macro["pins"]
            self.pin_regions.append((self.gcell("X", max(px1 - reach, x1)), self.gcell("X", min(px2 + reach, x2)),
                                     self.gcell("Y", py1), self.gcell("Y", py2)))

    def gcell(self, axis, value):
        origin, step = self.gcells[axis]
        return (value - origin) // step

    def in_pin_region(self, x, y):
        column, row = self.gcell("X", x), self.gcell("Y", y)
        return any(c1 <= column <= c2 and r1 <= row <= r2 for c1, c2, r1, r2 in self.pin_regions)

    def piece(self, layer, cut, spans):
        layout = self.layout
        horizontal = layout.layers[layer][0] == "HORIZONTAL"
        half = round(layout.layers[layer][1] * layout.units / 2)
        covering = {}
        for kind, x1, y1, x2, y2 in layout.blocked.get(layer, []):
            along, across = ((x1, x2), (y1, y2)) if horizontal else ((y1, y2), (x1, x2))
            if along[0] <= cut <= along[1]:
                covering.setdefault(kind, []).append(across)
        merged = {kind: merge(intervals) for kind, intervals in covering.items()}
        tracks = layout.tracks[layer]
        share = 1 - self.settings["adjustments"].get(layer, 0.0)
        total = {"tracks": 0, "macro": 0, "power": 0, "obstruction": 0, "free": 0, "capacity": 0.0}
        for lo, hi in spans:
            for track in tracks[bisect.bisect_left(tracks, lo):bisect.bisect_left(tracks, hi)]:
                total["tracks"] += 1
                kind = next((kind for kind in ("macro", "power", "obstruction")
                             if kind in merged and covers(merged[kind], track - half, track + half)), None)
                if kind:
                    total[kind] += 1
                    continue
                total["free"] += 1
                factor = share
                if layer == self.settings["pin_layer"]:
                    place = (cut, track) if horizontal else (track, cut)
                    if self.in_pin_region(*place):
                        factor *= 1 - self.settings["pin_adjustment"]
                total["capacity"] += factor
        return total


def merge(intervals):
    intervals.sort()
    starts, ends = [], []
    for lo, hi in intervals:
        if ends and lo <= ends[-1]:
            ends[-1] = max(ends[-1], hi)
        else:
            starts.append(lo)
            ends.append(hi)
    return starts, ends


def covers(merged, lo, hi):
    starts, ends = merged
    k = bisect.bisect_left(starts, hi) - 1
    return k >= 0 and ends[k] > lo


# Old and new ratios, flagged
def percent(demand_value, capacity):
    if capacity > 0:
        return 100 * demand_value / capacity, f"{100 * demand_value / capacity:.0f}%"
    return (float("inf"), "no cap") if demand_value else (0.0, "-")


def main():
    parser = argparse.ArgumentParser(description="routing demand and capacity by floorplan region")
    parser.add_argument("--old", required=True, help="routed DEF of the older layout")
    parser.add_argument("--new", required=True, help="DEF of the new floorplan with its power grid")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEF files")
    parser.add_argument("--settings", nargs="+",
                        default=[os.path.join(FLOW_DIR, "settings.tcl"), os.path.join(FLOW_DIR, "backend_settings.tcl")])
    parser.add_argument("--macro-prefix", default="fakeram")
    parser.add_argument("--out", help="also write the table to this file")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    tech = read_tech(arguments.tech_lef)
    settings["layers"] = layer_range(settings["signal_layers"], tech[1])
    masters = read_macros(arguments.lef)
    layers = settings["layers"]
    by_direction = {direction: [layer for layer in layers if tech[0][layer][0] == direction]
                    for direction in ("HORIZONTAL", "VERTICAL")}

    # Both layouts and their regions
    old = Layout(arguments.old, tech, masters, settings, arguments.macro_prefix, with_wires=True)
    new = Layout(arguments.new, tech, masters, settings, arguments.macro_prefix, with_wires=False)
    if "X" not in old.gcells or "Y" not in old.gcells:
        raise Failure(f"{old.path} has no GCELLGRID")
    if old.units != new.units:
        raise Failure("the two DEF files have different units")
    old_plan = floorplan(old)
    new_plan = floorplan(new)
    for key in ("x", "y", "vertical", "horizontal"):
        if [name for name, _ in old_plan[key]] != [name for name, _ in new_plan[key]]:
            raise Failure("the old and new floorplans do not have the same regions")

    counts, outside = demand(old, old_plan, layers)
    # The new floorplan has no gcell grid before routing, so it takes the
    # routed layout's gcell size from the die origin
    old_capacity = Capacity(old, settings, old.gcells)
    new_capacity = Capacity(new, settings, new.gcells if "X" in new.gcells and "Y" in new.gcells else old.gcells)

    # Header and region list
    lines = []
    write = lines.append
    write("route_demand: regions from each DEF's macro places; demand = old signal wires crossing each "
          "region boundary, by layer; capacity = tracks across it less macro OBS, power shapes and "
          f"{settings['reserve_layer']} obstructions at the cut, times 1 - the router's reserve; "
          f"flag above {FLAG_SHARE:.0%}")
    for label, layout in (("old", old), ("new", new)):
        stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(os.path.getmtime(layout.path)))
        write(f"{label} layout  {os.path.abspath(layout.path)} (written {stamp} UTC)")
    write(f"reserve     {' '.join(f'{layer} {share:.0%}' for layer, share in settings['adjustments'].items())}, "
          f"{settings['pin_layer']} {settings['pin_adjustment']:.0%} within {settings['pin_reach']} um of a macro "
          f"pin edge (gcell {old.um(old.gcells['X'][1]):.2f} um)")
    write(f"old nets    {old.signal_nets} signal, {old.clock_nets} clock (clock crossings shown apart, "
          f"not in the demand); {old.wrong_way} wrong-way wire pieces and {outside} crossings outside the core "
          "left out")
    write(f"power nets  old {' '.join(old.special_nets)}, new {' '.join(new.special_nets)}")
    write("")
    write("regions (um)                  old                   new")
    for key in ("x", "y"):
        for (name, old_spans), (_, new_spans) in zip(old_plan[key], new_plan[key]):
            write(f"  {key} {name:<18} {spans_text(old, old_spans):<22} {spans_text(new, new_spans)}")
    for key in ("vertical", "horizontal"):
        for (name, old_value), (_, new_value) in zip(old_plan[key], new_plan[key]):
            axis = "x" if key == "vertical" else "y"
            write(f"  cut {name:<20} {axis} {old.um(old_value):<20.3f} {axis} {new.um(new_value):.3f}")
    write("")

    # Table by cut and region
    heading = (f"{'region':<15} {'boundary':<20} {'layers':<9} {'demand':>7} {'clock':>6} "
               f"{'old cap':>8} {'old %':>7} {'new cap':>8} {'new %':>7}  flag")
    detail = [f"{'region':<15} {'boundary':<20} {'layer':<6} {'tracks':>7} {'macro':>6} {'power':>6} "
              f"{'obstr':>6} {'free':>6} {'cap':>8}"]
    write(heading)
    write("-" * len(heading))
    flagged = []
    for cut_key, region_key, direction in (("vertical", "y", "HORIZONTAL"), ("horizontal", "x", "VERTICAL")):
        group = by_direction[direction]
        for (cut, old_value), (_, new_value) in zip(old_plan[cut_key], new_plan[cut_key]):
            for (region, old_spans), (_, new_spans) in zip(old_plan[region_key], new_plan[region_key]):
                sums = [0, 0, 0.0, 0.0]
                rows = []
                for layer in group:
                    signal, clock = counts.get((cut, region, layer), (0, 0))
                    before = old_capacity.piece(layer, old_value, old_spans)
                    after = new_capacity.piece(layer, new_value, new_spans)
                    detail.append(f"{region:<15} {cut:<20} {layer:<6} {after['tracks']:>7} {after['macro']:>6} "
                                  f"{after['power']:>6} {after['obstruction']:>6} {after['free']:>6} "
                                  f"{after['capacity']:>8.1f}")
                    rows.append((layer, signal, clock, before["capacity"], after["capacity"]))
                    for k, value in enumerate((signal, clock, before["capacity"], after["capacity"])):
                        sums[k] += value
                rows.append(("+".join(group), *sums))
                for layer, signal, clock, before, after in rows:
                    old_share, old_text = percent(signal, before)
                    new_share, new_text = percent(signal, after)
                    flag = " ".join(label for label, share in (("NEW", new_share), ("OLD", old_share))
                                    if share > 100 * FLAG_SHARE)
                    flag = f">{FLAG_SHARE:.0%} {flag}" if flag else ""
                    write(f"{region:<15} {cut:<20} {layer:<9} {signal:>7} {clock:>6} {before:>8.0f} {old_text:>7} "
                          f"{after:>8.0f} {new_text:>7}  {flag}")
                    if flag:
                        flagged.append(f"{region:<15} {cut:<20} {layer:<9} demand {signal:>5}  "
                                       f"old {old_text:>6}  new {new_text:>6}")
                write("")
    write(f"pieces above {FLAG_SHARE:.0%} of capacity: {len(flagged)}")
    lines.extend(f"  {line}" for line in flagged)
    write("")
    write("new floorplan, tracks across each piece and what blocks them")
    lines.extend(detail)

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)


def spans_text(layout, spans):
    return " ".join(f"{layout.um(lo):.2f}-{layout.um(hi):.2f}" for lo, hi in spans)


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, ValueError, IndexError, KeyError) as error:
        print(f"ROUTE DEMAND FAIL: {error}", file=sys.stderr)
        sys.exit(1)

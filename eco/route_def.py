#!/usr/bin/env python3
# ===================================================================
# route_def.py - held-wiring DEF for ECO routing, splice and compare
# ===================================================================
"""Three steps of the metal-only ECO around the router.

hold:    writes a DEF in which every net but the ECO's is a special net
         whose wires are fixed shapes, so the router can move nothing
         else
splice:  puts the ECO nets' new wiring back into the full DEF
compare: lists what the ECO changed against the base DEF and fails on
         any change outside the plan
"""

import argparse
import collections
import re
import sys

NET_START = re.compile(r"^    - (\S+)")


# -------------------------------------------------------------------
# DEF sections and nets
# -------------------------------------------------------------------

def read_sections(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    head = text[:start + 1]
    nets_body = text[text.index("\n", start) + 1:end + 1]
    tail = text[end + 1:]
    return head, nets_body, tail


def split_nets(body):
    """Net entries in file order, each its full text ending in ';'."""
    nets = collections.OrderedDict()
    current = None
    lines = []
    for line in body.splitlines(keepends=True):
        match = NET_START.match(line)
        if match and current is None:
            current = match.group(1)
            lines = [line]
        elif current is not None:
            lines.append(line)
        if current is not None and line.rstrip().endswith(";"):
            nets[current] = "".join(lines)
            current = None
    if current is not None:
        raise SystemExit(f"net {current} has no end")
    return nets


def connections(entry):
    """The (instance, pin) pairs and the remainder after them."""
    head = entry.split("+", 1)[0]
    pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return pairs


def wiring(entry):
    """Routing elements of a net, each a normalized string."""
    if "+ ROUTED" not in entry:
        return []
    text = entry.split("+ ROUTED", 1)[1].rstrip().rstrip(";")
    return [" ".join(part.split()) for part in text.split("NEW") if part.strip()]


# -------------------------------------------------------------------
# Technology
# -------------------------------------------------------------------

def read_tech(lef_path, def_head):
    """Default wire widths and the layers of every via, in DEF units."""
    widths = {}
    via_layers = {}
    layer = None
    via = None
    units = 1000
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and layer not in widths:
            widths[layer] = round(float(words[1]) * units)
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            via_layers[via] = []
        elif via and words[0] == "LAYER":
            via_layers[via].append(words[1])
        elif via and words[0] == "END" and len(words) == 2 and words[1] == via:
            via = None

    # Generated vias of the DEF
    for match in re.finditer(r"^\s*- (\S+)(.*?);", def_head.split("\nVIAS", 1)[1].split("END VIAS")[0],
                             re.M | re.S):
        name, body = match.groups()
        layers = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        if layers:
            via_layers[name] = list(layers[0])
        else:
            via_layers[name] = sorted(set(re.findall(r"\+ RECT (\S+)", body)))

    rules = {}
    rule_text = def_head.split("\nNONDEFAULTRULES", 1)
    if len(rule_text) == 2:
        for match in re.finditer(r"- (\S+)(.*?)\n\s*;", rule_text[1].split("END NONDEFAULTRULES")[0], re.S):
            name, body = match.groups()
            rules[name] = {l: int(w) for l, w in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body)}
    return widths, via_layers, rules


# -------------------------------------------------------------------
# Regular wiring as fixed shapes
# -------------------------------------------------------------------

TOKEN = re.compile(r"\(\s*([^()]*?)\s*\)|(\S+)")


def element_shapes(element, widths, rule_widths):
    """Rectangles and vias of one routing element of regular wiring."""
    tokens = [m.group(1) if m.group(1) is not None else m.group(2) for m in TOKEN.finditer(element)]
    tokens = [t if t is not None else "" for t in tokens]
    layer = tokens[0]
    index = 1
    taper = False
    if index < len(tokens) and tokens[index] == "TAPER":
        taper = True
        index += 1
    width = widths[layer] if taper or layer not in rule_widths else rule_widths[layer]
    rects = []
    vias = []
    points = []
    x = y = None
    while index < len(tokens):
        token = tokens[index]
        if token == "RECT":
            dx1, dy1, dx2, dy2 = (int(v) for v in tokens[index + 1].split())
            rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
            index += 2
            continue
        if " " in token or token.lstrip("-").isdigit() or token == "*":
            values = token.split()
            if len(values) not in (2, 3):
                raise ValueError(f"point '{token}' in '{element}'")
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) == 3 else width // 2
            points.append((x, y, ext))
            index += 1
            continue
        if token in ("MASK", "VIRTUAL", "STYLE", "TAPERRULE"):
            raise ValueError(f"'{token}' is not handled, in '{element}'")
        vias.append((layer, x, y, token))
        index += 1
    half = width // 2
    for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
        if y1 == y2:
            low, high = (x1, e1), (x2, e2)
            if x2 < x1:
                low, high = high, low
            rects.append((layer, low[0] - low[1], y1 - half, high[0] + high[1], y1 + half))
        elif x1 == x2:
            low, high = (y1, e1), (y2, e2)
            if y2 < y1:
                low, high = high, low
            rects.append((layer, x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))
        else:
            raise ValueError(f"diagonal segment in '{element}'")
    return rects, vias


def special_entry(name, entry, widths, rules):
    """A regular net's entry rewritten as a special net with fixed shapes."""
    head = entry.split("+ ROUTED", 1)[0].rstrip()
    if head.endswith(";"):
        head = head[:-1].rstrip()
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    rule_widths = rules[rule.group(1)] if rule else {}
    head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head)
    lines = [head]
    via_lines = []
    rect_lines = []
    for element in wiring(entry):
        rects, vias = element_shapes(element, widths, rule_widths)
        for layer, x, y, via in vias:
            via_lines.append(f"{layer} 0 ( {x} {y} ) {via}")
        for layer, x1, y1, x2, y2 in rects:
            rect_lines.append(f"      + ROUTED + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    if via_lines:
        lines.append("      + ROUTED " + via_lines[0])
        lines.extend("      NEW " + line for line in via_lines[1:])
    lines.extend(rect_lines)
    return "\n".join(lines) + " ;\n"


def hold(args):
    head, body, tail = read_sections(args.full)
    nets = split_nets(body)
    eco_nets = [line.split()[0] for line in open(args.nets) if line.strip()]
    for name in eco_nets:
        if name not in nets:
            raise SystemExit(f"ECO net {name} is not in {args.full}")
    widths, via_layers, rules = read_tech(args.lef, head)

    # Nets wired on the ECO's own layers alone stay movable, so the
    # router can make way on those layers, and every other net is held
    movable = set(args.movable.split(",")) if args.movable else set()
    special = []
    regular = list(eco_nets)
    for name, entry in nets.items():
        if name in eco_nets:
            continue
        layers = set()
        for element in wiring(entry):
            words = element.split()
            via = [w for w in words[1:] if w in via_layers]
            layers.update(via_layers[via[0]] if via else [words[0]])
        if movable and layers and layers <= movable and "NONDEFAULTRULE" not in entry:
            regular.append(name)
        else:
            special.append(special_entry(name, entry, widths, rules))

    match = re.search(r"\nSPECIALNETS (\d+) ;\n", head)
    if not match:
        raise SystemExit("no SPECIALNETS section")
    count = int(match.group(1)) + len(special)
    end = head.index("END SPECIALNETS")
    head = (head[:match.start()] + f"\nSPECIALNETS {count} ;\n" + head[match.end():end]
            + "".join(special) + head[end:])
    with open(args.out, "w") as out:
        out.write(head)
        out.write(f"NETS {len(regular)} ;\n")
        for name in regular:
            out.write(nets[name])
        out.write(tail)
    print(f"held {len(special)} nets as fixed shapes, {len(eco_nets)} ECO nets to route,"
          f" {len(regular) - len(eco_nets)} nets movable on {args.movable or 'no layer'}")


# -------------------------------------------------------------------
# Splice
# -------------------------------------------------------------------

def splice(args):
    head, body, tail = read_sections(args.full)
    nets = split_nets(body)
    _, routed_body, _ = read_sections(args.routed)
    routed = split_nets(routed_body)
    eco_nets = [line.split()[0] for line in open(args.nets) if line.strip()]
    for name in eco_nets:
        if name not in routed:
            raise SystemExit(f"ECO net {name} is missing from {args.routed}")
    for name, entry in routed.items():
        if name not in nets:
            raise SystemExit(f"routed net {name} is not in {args.full}")
        if connections(entry) != connections(nets[name]):
            raise SystemExit(f"net {name} has other connections after routing")
        nets[name] = entry
    with open(args.out, "w") as out:
        out.write(head)
        out.write(f"NETS {len(nets)} ;\n")
        for entry in nets.values():
            out.write(entry)
        out.write(tail)
    print(f"spliced {len(routed)} routed nets into {args.out}")


# -------------------------------------------------------------------
# Compare with the base
# -------------------------------------------------------------------

def components(head):
    section = head.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS")[0]
    return dict(re.findall(r"^\s*- (\S+) (.*?) ;", section, re.M))


def compare(args):
    base_head, base_body, base_tail = read_sections(args.base)
    eco_head, eco_body, eco_tail = read_sections(args.eco)
    widths, via_layers, rules = read_tech(args.lef, base_head)
    faults = []

    # Everything but the nets
    base_cells = components(base_head)
    eco_cells = components(eco_head)
    cells_changed = sorted(name for name in set(base_cells) | set(eco_cells)
                           if base_cells.get(name) != eco_cells.get(name))
    for name in cells_changed[:10]:
        faults.append(f"component {name}: {base_cells.get(name)} -> {eco_cells.get(name)}")
    strip = lambda text: text.split("\nCOMPONENTS", 1)[0] + text.split("END COMPONENTS", 1)[1]
    if strip(base_head) != strip(eco_head):
        faults.append("sections other than components and nets differ")
    if base_tail != eco_tail:
        faults.append("sections after the nets differ")

    # Connections
    base_nets = split_nets(base_body)
    eco_nets = split_nets(eco_body)
    pin_net = lambda nets: {pair: name for name, entry in nets.items() for pair in connections(entry)}
    base_pins = pin_net(base_nets)
    eco_pins = pin_net(eco_nets)
    moved = sorted(pair for pair in set(base_pins) | set(eco_pins) if base_pins.get(pair) != eco_pins.get(pair))
    planned = set()
    for line in open(args.plan):
        words = line.split()
        if len(words) >= 3:
            instance, pin = words[1].rsplit("/", 1)
            planned.add((instance, pin))
    print("connections changed:")
    for pair in moved:
        print(f"  {pair[0]}/{pair[1]:4} {base_pins.get(pair)} -> {eco_pins.get(pair)}")
        if pair not in planned:
            faults.append(f"unplanned connection change at {pair[0]}/{pair[1]}")
    for pair in planned - set(moved):
        faults.append(f"planned connection change at {pair[0]}/{pair[1]} not made")
    if set(base_nets) != set(eco_nets):
        faults.append("nets added or removed: "
                      + " ".join(sorted(set(base_nets) ^ set(eco_nets))[:10]))

    # Wiring, by net and layer
    touched = sorted({base_pins.get(pair) for pair in moved} | {eco_pins.get(pair) for pair in moved} - {None})
    layer_changes = collections.Counter()
    print("nets rerouted:")
    rerouted = []
    for name in sorted(set(base_nets) & set(eco_nets)):
        before = collections.Counter(wiring(base_nets[name]))
        after = collections.Counter(wiring(eco_nets[name]))
        if before == after:
            continue
        rerouted.append(name)
        removed = before - after
        added = after - before
        layers = set()
        for element, count in list(removed.items()) + list(added.items()):
            words = element.split()
            via = [w for w in words[1:] if w in via_layers]
            for layer in (via_layers[via[0]] if via else [words[0]]):
                layers.add(layer)
                layer_changes[layer] += count
        length = lambda counter: sum(segment_length(e) * n for e, n in counter.items())
        reason = "ECO net" if name in touched else "moved by the router"
        print(f"  {name:24} {reason:20} removed {sum(removed.values()):3} added {sum(added.values()):3}"
              f" elements, wire {length(before) / 1000:.2f} -> {length(after) / 1000:.2f} um,"
              f" layers {' '.join(sorted(layers))}")
        if name not in touched and not args.allow_moved:
            faults.append(f"net {name} was rerouted but is not an ECO net")
    print("layers changed (elements added or removed): "
          + ", ".join(f"{layer} {count}" for layer, count in sorted(layer_changes.items())))
    held = [layer.strip() for layer in args.held.split(",")] if args.held else []
    for layer in held:
        if layer_changes[layer]:
            faults.append(f"layer {layer} is planned unchanged but has {layer_changes[layer]} changes")
    print(f"components changed: {len(cells_changed)}; nets rerouted: {len(rerouted)}")
    if faults:
        for fault in faults:
            print("COMPARE FAILED: " + fault)
        sys.exit(1)
    print("COMPARE PASS")


def segment_length(element):
    points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)", element)
    if len(points) < 2 or "RECT" in element:
        return 0
    total = 0
    x = y = None
    previous = None
    for px, py in points:
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        if previous:
            total += abs(x - previous[0]) + abs(y - previous[1])
        previous = (x, y)
    return total


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("hold")
    step.add_argument("--full", required=True)
    step.add_argument("--nets", required=True)
    step.add_argument("--lef", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--movable", default="")
    step = steps.add_parser("splice")
    step.add_argument("--full", required=True)
    step.add_argument("--routed", required=True)
    step.add_argument("--nets", required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("compare")
    step.add_argument("--base", required=True)
    step.add_argument("--eco", required=True)
    step.add_argument("--plan", required=True)
    step.add_argument("--lef", required=True)
    step.add_argument("--held", default="")
    step.add_argument("--allow-moved", action="store_true")
    args = parser.parse_args()
    {"hold": hold, "splice": splice, "compare": compare}[args.step](args)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ===================================================================
# scan_chains.py - trace scan chains and cut the shift cone
# ===================================================================

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
CLOCKS = ("clk", "reg_clk")

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
ASSIGN_LINE = re.compile(r"^\s*assign\b[^;]*;", re.M)
DECLARATION = re.compile(r"^\s*(?:input|output|wire)\b[^;]*;", re.M)
MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
TIED_D = re.compile(r"\.D\(\s*(?:\\\S+\s|[^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


# -------------------------------------------------------------------
# Netlist and models
# -------------------------------------------------------------------
def read_netlist(path):
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    header_end = text.index(");", text.index("module")) + 2
    header, body = text[:header_end], text[header_end:]

    cells = {}
    loads = defaultdict(list)
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in KEYWORDS:
            continue
        name = net_name(name)
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins)}
        cells[name] = (master, connections, match.group(0).strip())
        for pin, net in connections.items():
            if net:
                loads[net].append((name, pin))

    aliases = defaultdict(list)
    for target, driver in ASSIGN.findall(body):
        aliases[net_name(driver)].append(net_name(target))
    netlist = {
        "header": header,
        "declarations": DECLARATION.findall(body),
        "assigns": [line.strip() for line in ASSIGN_LINE.findall(body)],
    }
    return cells, loads, aliases, netlist


def read_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as source:
            text = re.sub(r"//[^\n]*", "", source.read())
        for name, module in MODULE.findall(text):
            if path.endswith(".sv"):
                pins = re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", module)
            else:
                pins = [pin.strip() for group in re.findall(r"\boutput\s+([^;]+);", module)
                        for pin in group.split(",")]
            outputs[name] = set(pins)
    return outputs


def find_drivers(cells, outputs):
    drivers = {}
    for name, (master, connections, _) in cells.items():
        if master not in outputs:
            raise ValueError(f"no simulation model of {master}")
        for pin in outputs[master]:
            if connections.get(pin):
                drivers[connections[pin]] = name
    return drivers


def read_plan(path):
    plan = {}
    line_format = re.compile(r"^chain (\d+): (\d+) flip-flops on (\w+), (.+) to (.+)$")
    with open(path) as source:
        for line in source:
            match = line_format.match(line.strip())
            if match:
                chain, length, clock, first, last = match.groups()
                plan[int(chain)] = (int(length), clock, first.replace("\\", ""), last.replace("\\", ""))
    return plan


# -------------------------------------------------------------------
# Chains
# -------------------------------------------------------------------

# Scan inputs and scan outputs that a net reaches through buffers and
# inverters, each with the inversions on the way
def ends_of(net, cells, loads, aliases):
    ends = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            ends.append(("port", net, inversions))
        for alias in aliases.get(net, []):
            pending.append((alias, inversions))
        for name, pin in loads.get(net, []):
            master, connections, _ = cells[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                ends.append(("flop", name, inversions))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = connections.get("Y")
                if output:
                    pending.append((output, inversions + bool(INVERTER.match(master))))
    return ends


def trace(chain, cells, loads, aliases):
    flops = []
    visited = set()
    inversions = 0
    net = f"scan_in[{chain}]"
    while True:
        ends = ends_of(net, cells, loads, aliases)
        if len(ends) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            found = ", ".join(name for _, name, _ in ends) or "nothing"
            raise ValueError(f"chain {chain}: after {where} the path reaches {found}")
        kind, name, steps = ends[0]
        inversions += steps
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain}: ends at {name}")
            return flops, inversions % 2 == 1
        if name in visited:
            raise ValueError(f"chain {chain}: loops back to {name}")
        visited.add(name)
        flops.append(name)
        inversions += 1
        net = cells[name][1].get("QN")
        if not net:
            raise ValueError(f"chain {chain}: {name} drives nothing")


# Clock port behind a clock pin, through the tree's buffers, inverters
# and clock gates
def clock_root(net, cells, drivers, roots):
    path = []
    while net not in roots:
        if net in CLOCKS:
            roots[net] = net
            break
        path.append(net)
        driver = drivers.get(net)
        master, connections, _ = cells[driver] if driver else ("", {}, "")
        if BUFFER.match(master) or INVERTER.match(master):
            net = connections.get("A")
        elif CLOCK_GATE.match(master):
            net = connections.get("CLK")
        else:
            roots[net] = None
            break
    for step in path:
        roots[step] = roots[net]
    return roots[net]


# -------------------------------------------------------------------
# Shift cone
# -------------------------------------------------------------------

# Fan-in of the scan outputs and of the scan flip-flops' SI, SE and CLK
# pins. The D inputs are tied low, because shift mode selects SI.
def reduce(cells, aliases, netlist, outputs, drivers, path):
    keep = set()
    pending = [f"scan_out[{chain}]" for chain in range(CHAINS)]
    pending += [driver for driver, targets in aliases.items() if any(t.startswith("scan_out[") for t in targets)]
    for name, (master, connections, _) in cells.items():
        if SCAN_FLOP.match(master):
            keep.add(name)
            pending += [connections.get(pin) for pin in ("SI", "SE", "CLK")]
    seen = set()
    while pending:
        net = pending.pop()
        if not net or net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None or driver in keep:
            continue
        keep.add(driver)
        master, connections, _ = cells[driver]
        pending += [net for pin, net in connections.items() if pin not in outputs[master]]

    used = {net for name in keep for net in cells[name][1].values()}
    used |= {net for driver, targets in aliases.items() for net in [driver, *targets]}
    with open(path, "w") as output:
        output.write(netlist["header"] + "\n")
        for declaration in netlist["declarations"]:
            kind, _, names = declaration.strip().rstrip(";").partition(" ")
            if kind != "wire" or net_name(names) in used:
                output.write(declaration.strip() + "\n")
        for name, (master, _, text) in cells.items():
            if name in keep:
                if SCAN_FLOP.match(master):
                    text = TIED_D.sub(".D(1'b0)", text)
                output.write(" " + text + "\n")
        output.write("\n".join(netlist["assigns"]) + "\nendmodule\n")
    return len(keep)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plan", required=True, help="chain list written when the chains were stitched")
    parser.add_argument("--plusargs", required=True, help="file for the testbench's run-time arguments")
    parser.add_argument("--reduced", required=True, help="file for the netlist that the testbench runs")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    args = parser.parse_args()

    cells, loads, aliases, netlist = read_netlist(args.netlist)
    outputs = read_outputs(args.models)
    plan = read_plan(args.plan)
    errors = []
    plusargs = []
    traced = 0
    if sorted(plan) != list(range(CHAINS)):
        errors.append(f"{args.plan} lists chains {sorted(plan)}")
    try:
        drivers = find_drivers(cells, outputs)
    except ValueError as error:
        print(f"SCAN FAIL: {error}")
        return 1

    # Chains against the stitching plan
    roots = {}
    print(f"{'chain':<6} {'length':>7} {'planned':>8} {'clock':<8} {'scan_out':<9}")
    for chain in range(CHAINS):
        try:
            flops, inverted = trace(chain, cells, loads, aliases)
        except ValueError as error:
            errors.append(str(error))
            continue
        length, clock, first, last = plan.get(chain, (None, "-", None, None))
        clocks = {clock_root(cells[flop][1].get("CLK"), cells, drivers, roots) for flop in flops}
        found = " ".join(sorted(str(root) for root in clocks))
        print(f"{chain:<6} {len(flops):>7} {str(length):>8} {found:<8} {'inverted' if inverted else 'true':<9}")
        if len(flops) != length:
            errors.append(f"chain {chain}: {len(flops)} flip-flops, {length} planned")
        elif (flops[0], flops[-1]) != (first, last):
            errors.append(f"chain {chain}: runs {flops[0]} to {flops[-1]}, planned {first} to {last}")
        if clocks != {clock}:
            errors.append(f"chain {chain}: clocked by {found}, planned {clock}")
        plusargs += [f"+length{chain}={len(flops)}", f"+inverted{chain}={int(inverted)}"]
        traced += len(flops)

    scan_flops = sum(1 for master, _, _ in cells.values() if SCAN_FLOP.match(master))
    if not errors and traced != scan_flops:
        errors.append(f"{scan_flops - traced} of {scan_flops} scan flip-flops on no chain")

    kept = reduce(cells, aliases, netlist, outputs, drivers, args.reduced)
    print(f"{kept} of {len(cells)} cells drive the scan path, clocks or scan_en")

    for error in errors:
        print(f"SCAN FAIL: {error}")
    if errors:
        return 1
    with open(args.plusargs, "w") as output:
        output.write(" ".join(plusargs) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

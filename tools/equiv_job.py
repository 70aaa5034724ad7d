#!/usr/bin/env python3
# ===================================================================
# equiv_job.py - eqcheck job for a netlist against the RTL
# ===================================================================

import argparse
import pathlib
import re
import shutil
import sys


def remove_output(text, port):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header or not re.search(rf"(?<![\w\\]){port}\b", header.group(1)):
        sys.exit(f"equiv_job: the netlist's top has no port {port}")
    ports = [name.strip() for name in header.group(1).split(",")]
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The port becomes a wire that nothing reads
    declaration = re.compile(rf"^(\s*)output\s+(\[[^\]]*\]\s*)?{port}\s*;", re.M)
    if not declaration.search(text):
        sys.exit(f"equiv_job: no output declaration for {port}")
    if re.search(rf"^\s*wire\s+(\[[^\]]*\]\s*)?{port}\s*;", text, re.M):
        return declaration.sub("", text, count=1)
    return declaration.sub(lambda m: f"{m.group(1)}wire {m.group(2) or ''}{port};", text, count=1)


def mapping(settings):
    pairs = (setting.split("=") for setting in settings)
    return "{" + ", ".join(f"{name}: {value}" for name, value in pairs) + "}"


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", required=True, nargs="+")
    parser.add_argument("--clocks", required=True, nargs="+")
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--remove", nargs="*", default=[])
    parser.add_argument("--ignore", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--folder", required=True)
    args = parser.parse_args()

    # The checker refuses inputs in its own folder and paths through
    # links, so the inputs are copied one folder below the real path
    folder = pathlib.Path(args.folder).resolve()
    inputs = folder / "in"
    if folder.exists():
        shutil.rmtree(folder)
    inputs.mkdir(parents=True)

    reference = pathlib.Path(args.reference)
    shutil.copy(reference, inputs / "ref.v")
    shutil.copy(reference.with_name(reference.name + ".boxes"), inputs / "ref.v.boxes")
    shutil.copytree(args.stages, inputs / "stages")

    netlist = pathlib.Path(args.netlist).read_text()
    for port in args.remove:
        netlist = remove_output(netlist, port)
    (inputs / "net.v").write_text(netlist)

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(pathlib.Path(lib).resolve() for lib in args.libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks)}",
        "control_rule: off",
        f"constants: {mapping(args.hold)}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if args.ignore:
        job.append(f"ignored_cells: {quoted(args.ignore)}")
    (folder / "job.yaml").write_text("\n".join(job) + "\n")
    print(folder)


if __name__ == "__main__":
    main()

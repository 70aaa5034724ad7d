#!/usr/bin/env python3
# ===================================================================
# lockstep_copy.py - RTL set copied with its modules renamed
# ===================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

DEFINITION = re.compile(
    r"^\s*(?:module|macromodule|interface|package|program)\s+(?:(?:automatic|static)\s+)?([A-Za-z_]\w*)",
    re.MULTILINE)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


def listed_files(root):
    design = root / "design.json"
    if design.exists():
        files = json.loads(design.read_text()).get("files", [])
        if files:
            return [root / name for name in files]
    return sorted((root / "rtl").glob("*.sv"))


def write_if_changed(path, text):
    # Unchanged files keep their time stamps, so Verilator can skip a
    # rebuild of identical sources
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=Path)
    parser.add_argument("prefix")
    parser.add_argument("output", type=Path)
    parser.add_argument("--patch", type=Path)
    arguments = parser.parse_args()

    # Staging copy
    staging = arguments.output / "source"
    if staging.exists():
        shutil.rmtree(staging)
    shutil.copytree(arguments.source / "rtl", staging / "rtl")
    if (arguments.source / "design.json").exists():
        shutil.copy(arguments.source / "design.json", staging / "design.json")

    if arguments.patch:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(staging),
                                 "-i", str(arguments.patch.resolve())])
        if result.returncode != 0:
            sys.exit(f"{arguments.patch} does not apply to {arguments.source}/rtl")

    # Modules to rename
    files = listed_files(staging)
    texts = {}
    names = []
    for path in files:
        texts[path] = path.read_text()
        names += DEFINITION.findall(COMMENT.sub("", texts[path]))
    if not names:
        sys.exit(f"no module found in {staging}")
    if len(set(names)) != len(names):
        sys.exit(f"a module is defined twice in {staging}")

    # Whole identifiers only, not members of a dotted name or system names
    identifier = re.compile(r"(?<![\w$`\\.])(" + "|".join(sorted(names, key=len, reverse=True))
                            + r")(?![\w$])")

    # Renamed copy
    renamed = arguments.output / "rtl"
    renamed.mkdir(parents=True, exist_ok=True)
    kept = set()
    for path in files:
        target = renamed / path.name
        write_if_changed(target, identifier.sub(arguments.prefix + r"\1", texts[path]))
        kept.add(target.name)
    for stale in renamed.glob("*.sv"):
        if stale.name not in kept:
            stale.unlink()

    write_if_changed(arguments.output / "files.f",
                     "".join(f"{renamed / path.name}\n" for path in files))
    print(f"{arguments.prefix}: {len(files)} files from {arguments.source}, "
          f"{len(names)} modules renamed")


if __name__ == "__main__":
    main()

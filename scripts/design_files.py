#!/usr/bin/env python3
"""List the RTL of each level in dependency order, and update the design files."""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
DESIGNS = ROOT / "designs"

ENGINE = "smu_engine"
TOP = "smu_top"
BENCH_TOP = "tb/smu_tb.sv"


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def scan():
    """Map each module and package of rtl/*.sv to its file and text."""
    units = {}
    for path in sorted(RTL.glob("*.sv")):
        text = strip_comments(path.read_text())
        for name in re.findall(r"^\s*(?:module|package)\s+(\w+)", text, flags=re.M):
            units[name] = (path.relative_to(ROOT).as_posix(), text)
    return units


def needs(name, units):
    """Units that the named unit instantiates or imports."""
    text = units[name][1]
    found = []
    for other in sorted(units):
        if other == name:
            continue
        if re.search(rf"\b{other}\s*::", text) or re.search(rf"\bimport\s+{other}\b", text):
            found.append(other)
        elif re.search(rf"^\s*{other}\s*(#|\w)", text, flags=re.M):
            found.append(other)
    return found


def ordered(top, units):
    """Files below and including top, each after the files it depends on."""
    order = []
    seen = set()

    def visit(name):
        if name in seen:
            return
        seen.add(name)
        for other in needs(name, units):
            visit(other)
        order.append(units[name][0])

    visit(top)
    files = list(dict.fromkeys(order))
    packages = [f for f in files if f.endswith("_pkg.sv")]
    return packages + [f for f in files if f not in packages]


def bench_files():
    """Every tb/*.sv, with the bench's top module last."""
    files = sorted(p.relative_to(ROOT).as_posix() for p in (ROOT / "tb").glob("*.sv"))
    return [f for f in files if f != BENCH_TOP] + [BENCH_TOP]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--write", action="store_true", help="update designs/*.json")
    args = parser.parse_args()

    units = scan()
    missing = [name for name in (ENGINE, TOP) if name not in units]
    if missing:
        print("no RTL yet for " + ", ".join(missing), file=sys.stderr)
        return 1

    top_files = ordered(TOP, units)
    engine_files = ordered(ENGINE, units)
    rest = [f for f in top_files if f not in engine_files]
    bench = bench_files()

    lists = {
        TOP: {"files": top_files, "bench": bench},
        ENGINE: {"files": engine_files, "bench": rest + bench},
    }
    for level, entry in lists.items():
        print(f"{level}:")
        for path in entry["files"]:
            print(f"  {path}")
        print(f"{level} bench:")
        for path in entry["bench"]:
            print(f"  {path}")

    if args.write:
        for level, entry in lists.items():
            path = DESIGNS / f"{level}.json"
            design = json.loads(path.read_text())
            design["files"] = entry["files"]
            design["bench"]["files"] = entry["bench"]
            path.write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

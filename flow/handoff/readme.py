#!/usr/bin/env python3
"""Hand-off views and their README"""

import argparse
import filecmp
import os
import re
import sys
import textwrap

INTRO = """\
# Cottontail-TR hand-off views

Cottontail-TR is the timing-recovery bank `cottontail_tr`, built in ASAP7 at 1.0 GHz with
eight copies of the hardened lane partition `tr_lane`, twelve capture RAMs and one trace
RAM. This folder holds the views of both levels that chip integration needs, one folder
for each level. `make handoff` writes them from the finished layouts and checks that none
is missing or empty.
"""

TIMING = """\
## Timing models

The lane's models are exactly those that the top was closed with. The top's model of each
corner was written in a session of its own, with only that corner's cells, the SRAMs'
views and the lane's model of that corner loaded, from the extracted parasitics of the
finished top. Both levels' models were written from the functional constraints without
driving cells and derates, so you apply your own at the chip. The scan ports are not held
by case analysis there, and `scan_clk` is timed apart from the functional clocks, so the
models also hold the arcs that the chip times in shift mode. The SRAMs have a single
typical Liberty view, which every corner reads.

`make handoff-timing` writes `model_vs_flat.txt` beside this file. It gives the top's worst
slack timed with the lane's models and timed flat through the lanes' own netlists, in each
mode and at each corner of the flat check, and the endpoint where the two differ most.
"""

CONSTRAINTS = """\
## Constraints

`LEVEL_func.sdc` and `LEVEL_shift.sdc` are written by the timer after it read the
project's constraints of each mode on the finished layout, with the clock trees built.
Port delays that follow the tree are given against the clock pin of a register
(`-reference_pin`), so the files stand alone and source no helper script. They keep the
driving cells, derates and case analysis of each mode.
"""

NETLISTS = """\
## Netlists and layout

`LEVEL.v` is the final netlist with the scan chains stitched. It also contains the tap,
filler and decap cells, which have no Liberty view. `cottontail_tr_blackbox.v` holds the
top's ports alone, in port order, for the chip netlist. Its ports were checked bit by bit
against the pins of `cottontail_tr.lef`.

`cottontail_tr.gds` contains the cells and the eight lanes merged. The SRAMs
(`fakeram_256x64` and `fakeram7_256x32`) stay empty cells, because the platform has no
layout for them, so you must merge their layouts at the chip.
"""


def describe(name, level):
    """What a file of the folder holds."""
    rules = [
        (rf"{level}\.lef", "LEF abstract"),
        (rf"{level}_(\w+)\.lib", "Liberty model at {}"),
        (rf"{level}_(\w+)\.spef", "parasitics for {}"),
        (rf"{level}_blackbox\.v", "black-box module"),
        (rf"{level}\.v", "netlist with scan"),
        (rf"{level}_(\w+)\.sdc", "constraints of mode {}"),
        (rf"{level}\.gds", "layout"),
    ]
    for pattern, text in rules:
        match = re.fullmatch(pattern, name)
        if match:
            return text.format(*match.groups())
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    # List every view and stop on one that is missing or empty
    faults = []
    sizes = {}
    for path in args.views:
        size = os.path.getsize(path) if os.path.isfile(path) else 0
        sizes[path] = size
        print(f"{path}: {size} bytes" if size else f"ERROR: {path} is missing or empty")
        if not size:
            faults.append(path)
    if faults:
        print(f"ERROR: {len(faults)} of {len(args.views)} views missing or empty")
        sys.exit(1)

    # Compare the corner files of each level's parasitics
    levels = sorted({os.path.basename(os.path.dirname(path)) for path in args.views})
    same = {}
    for level in levels:
        files = [os.path.join(args.folder, level, f"{level}_{corner}.spef") for corner in args.corner]
        same[level] = all(filecmp.cmp(files[0], other, shallow=False) for other in files[1:])
        print(f"{level}: the SPEF files of {', '.join(args.corner)} are "
              f"{'identical' if same[level] else 'not identical'}")

    # Write the README
    lines = [INTRO, "## Files", ""]
    lines += ["| File | View | Bytes |", "|---|---|---|"]
    for path in args.views:
        level = os.path.basename(os.path.dirname(path))
        lines.append(f"| `{os.path.relpath(path, args.folder)}` | {describe(os.path.basename(path), level)} | "
                     f"{sizes[path]:,} |")
    lines += ["", TIMING, "## Parasitics", ""]
    corners = ", ".join(args.corner[:-1]) + " and " + args.corner[-1]
    found = [f"identical for `{level}`" if same[level] else f"not identical for `{level}`" for level in levels]
    text = (f"The ASAP7 platform has one extraction rules file (`rcx_patterns.rules`, with a single model), "
            f"and the flow extracted each finished layout once. The {corners} files of a level are that "
            f"extraction under each corner's name, so the corners differ in the Liberty models alone. "
            f"`make handoff` compared the files byte by byte and found them {' and '.join(found)}.")
    lines += textwrap.wrap(text, 90)
    lines += ["", CONSTRAINTS, NETLISTS]
    readme = os.path.join(args.folder, "README.md")
    with open(readme, "w") as file:
        file.write("\n".join(lines))
    print(f"wrote {readme}")
    if not all(same.values()):
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""SLVT share of the cells"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import report  # noqa: E402

SLVT_SHARE = 0.35
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def flavours(counts):
    """Cells of each threshold flavour, leaving out taps, fill, decap and macros."""
    share = {"R": 0, "L": 0, "SL": 0}
    for cell, count in counts.items():
        match = FLAVOUR.search(cell)
        if match and not PHYSICAL.match(cell):
            share[match.group(1)] += count
    return share


def share_of(name, share):
    total = sum(share.values())
    fraction = share["SL"] / total if total else None
    entry = {"cells": total, "rvt": share["R"], "lvt": share["L"], "slvt": share["SL"],
             "slvt_share_pct": round(100 * fraction, 2) if fraction is not None else None}
    ok = fraction is not None and fraction <= SLVT_SHARE
    text = f"{100 * fraction:.1f}%" if fraction is not None else "no cells"
    print(f"  {'pass' if ok else 'FAIL'}  {name}: {share['SL']} SLVT of {total} cells, {text}, at most {100 * SLVT_SHARE:.0f}%")
    return entry, ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, metavar="NAME=NETLIST")
    parser.add_argument("--block", required=True, metavar="NAME=NETLIST")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    check = report.Check("slvt_share", "SLVT share", args.json)
    with check.guarded():
        run(args, check)


def run(args, check):
    figures = check.figures
    fail = check.fail
    top, top_path = args.top.split("=", 1)
    block, block_path = args.block.split("=", 1)
    figures["inputs"] = [top_path, block_path]
    for path in (top_path, block_path):
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # Count the cells of each level through its own submodules
    try:
        print(f"reading {block_path}")
        block_modules = netlist.read_netlists([block_path])
        print(f"reading {top_path}")
        top_modules = netlist.read_netlists([top_path])
    except netlist.NetlistError as error:
        fail(str(error))
    for name, modules, path in ((block, block_modules, block_path), (top, top_modules, top_path)):
        if name not in modules:
            fail(f"{path} does not define {name}")
    block_counts = netlist.flat_cell_counts(block_modules, block)
    top_counts = netlist.flat_cell_counts(top_modules, top)
    copies = top_counts.pop(block, 0)
    if not copies:
        fail(f"{top} holds no instance of {block}")

    # Judge each level and the whole
    block_share = flavours(block_counts)
    top_share = flavours(top_counts)
    whole = {key: top_share[key] + copies * block_share[key] for key in block_share}
    misses = []
    for key, name, share in ((block, block, block_share), (top, f"{top} own cells", top_share),
                             ("overall", f"{top} with {copies} copies of {block}", whole)):
        entry, ok = share_of(name, share)
        figures[key] = entry
        if not ok:
            misses.append(f"{name} {entry['slvt_share_pct']}%")
    figures["copies"] = copies
    check.finish(misses, f"{block} {figures[block]['slvt_share_pct']}%, {top} {figures[top]['slvt_share_pct']}%, "
                         f"overall {figures['overall']['slvt_share_pct']}%")


if __name__ == "__main__":
    main()

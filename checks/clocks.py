#!/usr/bin/env python3
"""Clock skew and insertion across the hierarchy"""

import argparse
import csv
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import report  # noqa: E402

CORE_SKEW_PS = 100
CORE_INSERTION_PS = 600
CORE_TO_LANE_PINS_PS = 370
CORE_IN_LANE_PS = 230
LANE_INSERTION_PS = 350


def read_table(path, columns):
    with open(path) as file:
        reader = csv.DictReader(file, delimiter="\t")
        rows = list(reader)
    missing = set(columns) - set(reader.fieldnames or [])
    if missing:
        raise KeyError(", ".join(sorted(missing)))
    return rows


def lane_of(pin, lanes):
    head = pin.split("/", 1)[0]
    return head if head in lanes else None


def main():
    parser = report.flat_parser()
    args = parser.parse_args()

    check = report.Check("clocks", "clocks", args.json)
    with check.guarded():
        run(args, check)


def run(args, check):
    figures = check.figures
    fail = check.fail
    flat = report.load_flat(args, check)
    lanes = flat["instances"]
    if flat["clocks"] != "propagated":
        print("note: the layout has no clock tree yet, so these figures are those of unbuffered clock nets")
    figures["tree_built"] = flat["clocks"] == "propagated"

    misses = []
    for corner in args.corner:
        folder = os.path.join(args.flat, f"func_{corner}")
        try:
            sinks = read_table(os.path.join(folder, "clock_sinks.tsv"), ("clock", "pin", "late"))
            pins = read_table(os.path.join(folder, "lane_pins.tsv"), ("lane", "pin", "late"))
            for row in sinks + pins:
                row["late"] = float(row["late"])
        except (OSError, KeyError, TypeError, ValueError) as error:
            fail(f"cannot read the clock arrivals of {corner}: {error}")
        print(f"corner {corner}: {len(sinks)} flops")
        pin_late = {(row["lane"], row["pin"]): row["late"] for row in pins}

        # Measure core_clk over both levels
        core = [row for row in sinks if row["clock"] == "core_clk"]
        if not core:
            fail(f"no flop on core_clk at {corner}")
        arrivals = [row["late"] for row in core]
        in_lane = {}
        for row in core:
            lane = lane_of(row["pin"], lanes)
            if lane:
                in_lane[lane] = max(in_lane.get(lane, 0.0), row["late"] - pin_late[(lane, "core_clk")])
        result = {
            "core_clk": {
                "flops": len(core),
                "insertion_ps": round(max(arrivals), 1),
                "skew_ps": round(max(arrivals) - min(arrivals), 1),
                "to_lane_pins_ps": round(max(pin_late[(lane, "core_clk")] for lane in lanes), 1),
                "in_lane_ps": round(max(in_lane.values()), 1) if in_lane else None,
            },
            "lane_clk": {},
        }
        limits = [("core_clk skew", result["core_clk"]["skew_ps"], CORE_SKEW_PS),
                  ("core_clk insertion", result["core_clk"]["insertion_ps"], CORE_INSERTION_PS),
                  ("core_clk to the lane pins", result["core_clk"]["to_lane_pins_ps"], CORE_TO_LANE_PINS_PS),
                  ("core_clk inside a lane", result["core_clk"]["in_lane_ps"], CORE_IN_LANE_PS)]

        # Measure each lane clock inside its lane
        for lane in lanes:
            own = [row["late"] for row in sinks if lane_of(row["pin"], lanes) == lane and row["clock"].startswith("lane_clk")]
            if not own:
                fail(f"no flop of {lane} on a lane clock at {corner}")
            inside = max(own) - pin_late[(lane, "lane_clk")]
            result["lane_clk"][lane] = {"flops": len(own), "insertion_ps": round(inside, 1),
                                        "from_port_ps": round(max(own), 1)}
            limits.append((f"lane_clk insertion in {lane}", round(inside, 1), LANE_INSERTION_PS))

        for name, value, limit in limits:
            ok = value is not None and value <= limit
            print(f"  {'pass' if ok else 'FAIL'}  {name}: {value} ps, at most {limit} ps")
            if not ok:
                misses.append(f"{name} {value} ps at {corner}")
        result["capture"] = capture_branches(args.flat, corner, sinks, lanes, fail)
        figures[corner] = result

    worst = {key: max(figures[corner]["core_clk"][key] for corner in args.corner)
             for key in ("skew_ps", "insertion_ps")}
    lane_worst = max(entry["insertion_ps"] for corner in args.corner for entry in figures[corner]["lane_clk"].values())
    check.finish(misses, f"core_clk skew {worst['skew_ps']} ps, insertion {worst['insertion_ps']} ps, "
                         f"lane_clk insertion {lane_worst} ps")


def capture_branches(flat, corner, func_sinks, lanes, fail):
    """scan_clk arrival in capture, grouped by the functional clock of each register."""
    path = os.path.join(flat, f"capture_{corner}", "clock_sinks.tsv")
    try:
        rows = read_table(path, ("pin", "early", "late", "kind"))
        for row in rows:
            row["early"] = float(row["early"])
            row["late"] = float(row["late"])
    except (OSError, KeyError, TypeError, ValueError) as error:
        fail(f"cannot read the capture clock arrivals of {corner}: {error}")
    domain = {row["pin"]: row["clock"] for row in func_sinks}
    groups = {}
    for row in rows:
        if row["kind"] == "macro":
            name = "SRAM clock pins"
        else:
            clock = domain.get(row["pin"], "no functional clock")
            if clock.startswith("lane_clk"):
                name = "lane_clk in lanes"
            elif clock == "core_clk":
                name = "core_clk in lanes" if lane_of(row["pin"], lanes) else "core_clk at top"
            else:
                name = clock
        groups.setdefault(name, []).append(row)
    if not groups:
        fail(f"no register on scan_clk in capture at {corner}")

    # Print each branch's arrival range, and the spread over all of them
    table = {}
    print(f"  scan_clk arrival in capture at {corner}, by functional clock:")
    for name, members in sorted(groups.items()):
        early = min(row["early"] for row in members)
        late = max(row["late"] for row in members)
        table[name] = {"registers": len(members), "earliest_ps": round(early, 1), "latest_ps": round(late, 1)}
        print(f"    {name:<22} {len(members):>6} registers, {early:7.1f} to {late:7.1f} ps")
    spread = max(entry["latest_ps"] for entry in table.values()) - min(entry["earliest_ps"] for entry in table.values())
    print(f"    spread over all branches {spread:.1f} ps")
    return {"branches": table, "spread_ps": round(spread, 1)}


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Utilization of each level against its outline"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import report  # noqa: E402

LANE_START_UTILIZATION = 0.58
START_TOLERANCE = 0.01
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_lefs(paths):
    """Size and class of every macro, and the size of every site."""
    masters = {}
    sites = {}
    for path in paths:
        kind = None
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1:
                kind, name = words[0], words[1]
                if kind == "MACRO":
                    masters[name] = {"size": None, "class": "CORE"}
            elif kind and words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    masters[name]["size"] = size
                else:
                    sites[name] = size
            elif kind == "MACRO" and words[0] == "CLASS" and len(words) > 1:
                masters[name]["class"] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                kind = None
    return masters, sites


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    rows = [(site, int(x), int(y), int(count), int(step)) for site, x, y, count, step in
            re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+\d+", text, re.M)]
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    components = []
    for entry in (section.group(1) if section else "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        components.append((match.group(1), match.group(2), place.groups() if place else None))
    return {"units": units, "die": tuple(int(value) for value in die.groups()), "rows": rows, "components": components}


def measure(design, masters, sites):
    """Areas in square microns: rows free of macros, standard cells and macros."""
    units = design["units"]
    macros = []
    cells = 0.0
    macro_area = 0.0
    unknown = set()
    unplaced = 0
    for name, master, place in design["components"]:
        if master not in masters or masters[master]["size"] is None:
            unknown.add(master)
            continue
        width, height = masters[master]["size"]
        if masters[master]["class"] == "BLOCK":
            if place is None:
                unplaced += 1
                continue
            x, y, orient = int(place[0]), int(place[1]), place[2]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((x, y, x + round(width * units), y + round(height * units)))
            macro_area += width * height
        elif not PHYSICAL.match(master):
            cells += width * height
            if place is None:
                unplaced += 1
    free = 0.0
    for site, x, y, count, step in design["rows"]:
        if site not in sites:
            unknown.add(site)
            continue
        top = y + round(sites[site][1] * units)
        spans = sorted((max(box[0], x), min(box[2], x + count * step)) for box in macros if box[1] < top and box[3] > y)
        covered = 0
        end = x
        for left, right in spans:
            left = max(left, end)
            if right > left:
                covered += right - left
                end = right
        free += (count * step - covered) * sites[site][1] / units
    die = design["die"]
    return {"die_um": [round((die[2] - die[0]) / units, 3), round((die[3] - die[1]) / units, 3)],
            "free_row_area_um2": round(free, 1), "cell_area_um2": round(cells, 1),
            "macro_area_um2": round(macro_area, 1), "macros": len(macros),
            "utilization_pct": round(100 * cells / free, 2) if free else None,
            "unplaced": unplaced}, sorted(unknown)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FLOORPLAN_DEF,LAYOUT_DEF")
    parser.add_argument("--lane", required=True, help="the level that starts at the specification's utilization")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    check = report.Check("utilization", "utilization", args.json)
    with check.guarded():
        run(args, check)


def run(args, check):
    figures = check.figures
    fail = check.fail
    for path in args.lef:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    masters, sites = read_lefs(args.lef)
    misses = []
    for item in args.level:
        level, paths = item.split("=", 1)
        floorplan_path, layout_path = paths.split(",")
        for path in (floorplan_path, layout_path):
            if not os.path.isfile(path):
                fail(f"missing {path}")

        # Measure the start and the layout against the outline
        result = {"floorplan": floorplan_path, "layout": layout_path}
        for stage, path in (("start", floorplan_path), ("layout", layout_path)):
            print(f"reading {path}")
            try:
                design = read_def(path)
            except (AttributeError, ValueError) as error:
                fail(f"cannot read {path}: {error}")
            figures_of_stage, unknown = measure(design, masters, sites)
            if unknown:
                fail(f"no LEF size for {', '.join(unknown[:5])} in {path}")
            if not figures_of_stage["free_row_area_um2"]:
                fail(f"{path} has no rows")
            result[stage] = figures_of_stage
        start = result["start"]
        layout = result["layout"]
        print(f"  {level}: die {layout['die_um'][0]} x {layout['die_um'][1]} um, {layout['macros']} macros, "
              f"{layout['free_row_area_um2']} um2 of rows free of macros")
        print(f"  {level}: {start['cell_area_um2']} um2 of cells at the start, {start['utilization_pct']}%; "
              f"{layout['cell_area_um2']} um2 in the layout, {layout['utilization_pct']}%")

        # Judge
        verdicts = [("outline unchanged since the floorplan", start["die_um"] == layout["die_um"]),
                    ("every cell placed", layout["unplaced"] == 0),
                    ("cells fit in the rows", layout["utilization_pct"] < 100)]
        if level == args.lane:
            target = 100 * LANE_START_UTILIZATION
            verdicts.append((f"start utilization {start['utilization_pct']}%, "
                             f"{target:.0f}% +- {100 * START_TOLERANCE:.0f} point",
                             abs(start["utilization_pct"] - target) <= 100 * START_TOLERANCE))
        for text, ok in verdicts:
            print(f"  {'pass' if ok else 'FAIL'}  {level}: {text}")
            if not ok:
                misses.append(f"{level}: {text}")
        figures[level] = result

    summary = ", ".join(f"{item.split('=')[0]} {figures[item.split('=')[0]]['layout']['utilization_pct']}%"
                        for item in args.level)
    check.finish(misses, summary)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Top timing with the block's models against flat timing"""

import argparse
import csv
import math
import os
import shutil
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import report  # noqa: E402
from flat_timing import read_summary, start_session, tail  # noqa: E402

SIDES = (("setup", "setup_ps"), ("hold", "hold_ps"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="parasitics of the top, {corner} standing for the corner")
    parser.add_argument("--model", required=True, help="Liberty model of the block, {corner} standing for the corner")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl timing script")
    parser.add_argument("--flat", required=True, help="folder of the flat timing sessions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    check = report.Check("model_vs_flat", "timing with the block's models", args.json)
    with check.guarded():
        run(args, check)


def read_slacks(path):
    """Setup and hold slack of each endpoint, None where it is not timed."""
    slacks = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            slacks[row["point"]] = {side: number(row[column]) for side, column in SIDES}
    return slacks


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e20 else None


def run(args, check):
    figures = check.figures
    fail = check.fail
    modes = dict(item.split("=", 1) for item in args.sdc)
    sessions = [(mode, corner) for mode in modes for corner in args.corner]

    # Check the inputs, the flat sessions among them
    inputs = [args.top_netlist] + list(modes.values())
    inputs += [pattern.format(corner=corner) for pattern in (args.top_spef, args.model) for corner in args.corner]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        fail("missing " + ", ".join(missing))
    flat_files = [os.path.join(args.flat, f"{mode}_{corner}", name)
                  for mode, corner in sessions for name in ("summary.tsv", "endpoints.tsv")]
    missing = [path for path in flat_files if not os.path.isfile(path)]
    if missing:
        fail(f"missing {', '.join(missing)}: run the flat timing check first (make check-flat-timing)")
    figures["inputs"] = inputs + flat_files

    # Time the top with the models, one session for each mode and corner, all at once
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    running = []
    start = time.time()
    for mode, corner in sessions:
        name = f"{mode}_{corner}"
        folder = os.path.join(args.out, name)
        log = os.path.join(args.out, f"{name}.log")
        environment = dict(os.environ, CHECK_MODE=mode, CHECK_CORNER=corner, CHECK_OUT=folder,
                           CHECK_SDC=modes[mode], CHECK_TOP=args.top, CHECK_TOP_NETLIST=args.top_netlist,
                           CHECK_TOP_SPEF=args.top_spef.format(corner=corner),
                           CHECK_MODEL=args.model.format(corner=corner))
        print(f"timing mode {mode} at {corner} with the models, log in {log}")
        process = start_session(args.timer, os.path.join(HERE, "model_timing.tcl"), environment, log)
        running.append((mode, corner, folder, log, process))

    results = {}
    try:
        for mode, corner, folder, log, process in running:
            status = process.wait()
            summary = os.path.join(folder, "summary.tsv")
            if status != 0 or not os.path.isfile(summary):
                tail(log)
                fail(f"the session of {mode} at {corner} failed (status {status}), see {log}")
            print(f"mode {mode} at {corner} done, {time.time() - start:.0f} s")
            results[(mode, corner)] = compare(mode, corner, folder, os.path.join(args.flat, f"{mode}_{corner}"), fail)
    finally:
        for *_, process in running:
            if process.poll() is None:
                process.kill()

    figures["sessions"] = {f"{mode}_{corner}": result for (mode, corner), result in results.items()}
    rows = [largest for result in results.values() for largest in result["largest"].values() if largest]
    if not rows:
        fail("no endpoint is timed in both the model and the flat sessions")
    worst = max(rows, key=lambda row: abs(row["difference"]))
    figures["largest"] = worst
    write_table(args, results, rows, worst)
    misses = [f"{side} {result['model'][side]:.1f} ps in {mode}_{corner}"
              for (mode, corner), result in results.items() for side, _ in SIDES if result["model"][side] < 0]
    check.finish(misses, f"largest difference {worst['difference']:+.1f} ps ({worst['side']} at "
                         f"{worst['point']} in {worst['session']}), table in {args.table}")


def compare(mode, corner, folder, flat_folder, fail):
    """Worst slacks of both sessions and the endpoint where they differ most."""
    try:
        model = read_summary(os.path.join(folder, "summary.tsv"))
        flat = read_summary(os.path.join(flat_folder, "summary.tsv"))
        result = {
            "model": {"setup": float(model["setup_wns_ps"]), "hold": float(model["hold_wns_ps"])},
            "flat": {"setup": float(flat["setup_wns_ps"]), "hold": float(flat["hold_wns_ps"])},
        }
        model_slacks = read_slacks(os.path.join(folder, "endpoints.tsv"))
        flat_slacks = read_slacks(os.path.join(flat_folder, "endpoints.tsv"))
    except (KeyError, ValueError) as error:
        fail(f"cannot read the sessions of {mode} at {corner}: {error}")

    result["compared"] = {}
    result["largest"] = {}
    result["optimistic"] = {}
    for side, _ in SIDES:
        pairs = [(point, slacks[side], flat_slacks[point][side]) for point, slacks in model_slacks.items()
                 if point in flat_slacks and slacks[side] is not None and flat_slacks[point][side] is not None]
        result["compared"][side] = len(pairs)
        ranks = {"largest": lambda pair: abs(pair[1] - pair[2]), "optimistic": lambda pair: pair[1] - pair[2]}
        for key, rank in ranks.items():
            found = None
            if pairs:
                point, ours, theirs = max(pairs, key=rank)
                found = {"session": f"{mode}_{corner}", "side": side, "point": point,
                         "model_ps": ours, "flat_ps": theirs, "difference": ours - theirs}
            result[key][side] = found
    print(f"  model: setup {result['model']['setup']:.1f} ps, hold {result['model']['hold']:.1f} ps; "
          f"flat: setup {result['flat']['setup']:.1f} ps, hold {result['flat']['hold']:.1f} ps; "
          f"{result['compared']['setup']} endpoints compared for setup, {result['compared']['hold']} for hold")
    return result


def endpoint_row(row, width):
    mode, corner = row["session"].split("_", 1)
    return (f"{mode:<7}{corner:<8}{row['side']:<7}{row['point']:<{width}}{row['model_ps']:>9.1f}"
            f"{row['flat_ps']:>9.1f}{row['difference']:>+12.1f}")


def write_table(args, results, rows, worst):
    named = [path.replace("{corner}", "CORNER") for path in (args.top_netlist, args.top_spef, args.model)]
    lines = [
        f"{args.top} timed with the block's models against flat timing",
        "",
        f"Model sessions: {', '.join(named)}.",
        f"Constraints: {', '.join(dict(item.split('=', 1) for item in args.sdc).values())}.",
        f"Flat sessions: {args.flat}, from the flat timing check.",
        "Slack in ps. A block's input pin counts as an endpoint, taken flat at the first cells inside the",
        "block. The flat worst slack also covers the paths inside the blocks, which the models do not hold.",
        "",
        f"{'mode':<7}{'corner':<8}{'setup model':>12}{'setup flat':>12}{'hold model':>12}{'hold flat':>12}"
        f"{'endpoints':>11}",
    ]
    for (mode, corner), result in results.items():
        lines.append(f"{mode:<7}{corner:<8}{result['model']['setup']:>12.1f}{result['flat']['setup']:>12.1f}"
                     f"{result['model']['hold']:>12.1f}{result['flat']['hold']:>12.1f}"
                     f"{result['compared']['setup']:>11}")
    lines += ["", "Largest difference in slack on one endpoint (model minus flat, negative where the",
              "models are pessimistic)", ""]
    optimistic = [found for result in results.values() for found in result["optimistic"].values() if found]
    width = max([len(row["point"]) for row in rows + optimistic] + [8]) + 2
    header = f"{'mode':<7}{'corner':<8}{'check':<7}{'endpoint':<{width}}{'model':>9}{'flat':>9}{'difference':>12}"
    lines.append(header)
    lines += [endpoint_row(row, width) for row in rows]
    lines += ["", f"Largest of all: {worst['side']} at {worst['point']} in {worst['session']}, "
                  f"{worst['model_ps']:.1f} ps with the models against {worst['flat_ps']:.1f} ps flat "
                  f"({worst['difference']:+.1f} ps)."]
    lines += ["", "Endpoint where the models are most optimistic", "", header]
    lines += [endpoint_row(row, width) for row in optimistic] + [""]
    os.makedirs(os.path.dirname(args.table) or ".", exist_ok=True)
    with open(args.table, "w") as file:
        file.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Flat timing across the hierarchy"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import report  # noqa: E402


def start_session(timer, script, environment, log):
    """Start one timer session, its output in the log."""
    with open(log, "w") as output:
        return subprocess.Popen(f"{timer} {script}", shell=True, env=environment,
                                stdout=output, stderr=subprocess.STDOUT)


def run_session(timer, script, environment, log):
    """Run one timer session, its output in the log; give its exit status."""
    return start_session(timer, script, environment, log).wait()


def tail(log, count=8):
    for line in open(log, errors="replace").readlines()[-count:]:
        print("    " + line.rstrip())


def modules_of(path):
    return set(re.findall(r"^\s*module\s+\\?(\S+?)\s*[(;]", open(path).read(), re.M))


def read_summary(path):
    values = {}
    for line in open(path):
        key, _, value = line.rstrip("\n").partition("\t")
        values[key] = value
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--top-spef", help="parasitics of the top, {corner} standing for the corner")
    parser.add_argument("--block-spef", help="parasitics of the block, {corner} standing for the corner")
    parser.add_argument("--top-db", help="placed top, whose parasitics are estimated in place of --top-spef")
    parser.add_argument("--block-db", help="placed block, whose parasitics are estimated in place of --block-spef")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl timing script")
    parser.add_argument("--out", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    check = report.Check("flat_timing", "flat timing", args.json)
    with check.guarded():
        run(args, check)


def run(args, check):
    figures = check.figures
    figures.update({"top": args.top, "block": args.block})
    fail = check.fail

    # Clear the last run, so that no later check reads its sessions
    shutil.rmtree(args.out, ignore_errors=True)
    estimated = bool(args.top_db or args.block_db)
    if estimated and not (args.top_db and args.block_db):
        fail("give both levels as placed databases or both with parasitics")
    if not estimated and not (args.top_spef and args.block_spef):
        fail("give the parasitics of both levels")
    clocks = "ideal" if estimated else "propagated"
    figures["parasitics"] = "estimated from placement" if estimated else "extracted"
    figures["clocks"] = clocks
    modes = dict(item.split("=", 1) for item in args.sdc)

    # Check the inputs
    inputs = [args.top_netlist, args.block_netlist] + list(modes.values())
    if estimated:
        inputs += [args.top_db, args.block_db]
    else:
        inputs += [pattern.format(corner=corner) for pattern in (args.top_spef, args.block_spef) for corner in args.corner]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        fail("missing " + ", ".join(missing))
    figures["inputs"] = inputs

    # Find the copies of the block, and refuse modules that both levels define
    text = open(args.top_netlist).read()
    instances = re.findall(rf"^\s*{re.escape(args.block)}\s+(\\?\S+)\s*\(", text, re.M)
    if not instances:
        fail(f"{args.top_netlist} holds no instance of {args.block}")
    top_modules = modules_of(args.top_netlist)
    clash = (top_modules & modules_of(args.block_netlist)) - {args.top}
    if args.block in top_modules:
        fail(f"{args.top_netlist} defines {args.block} itself")
    if clash:
        fail("modules defined at both levels: " + ", ".join(sorted(clash)))
    print(f"{len(instances)} copies of {args.block}: {' '.join(instances)}")
    figures["instances"] = instances
    os.makedirs(args.out, exist_ok=True)
    environment = dict(os.environ)

    # Estimate the parasitics of placed levels
    spef = {}
    if estimated:
        for level, database in ((args.top, args.top_db), (args.block, args.block_db)):
            path = os.path.join(args.out, f"{level}.spef")
            log = os.path.join(args.out, f"{level}_parasitics.log")
            print(f"estimating the parasitics of {database}")
            status = run_session(args.timer, os.path.join(HERE, "placed_parasitics.tcl"),
                                 dict(environment, CHECK_DB=database, CHECK_SPEF=path), log)
            if status != 0 or not os.path.isfile(path):
                tail(log)
                fail(f"no parasitics estimated from {database}, see {log}")
            spef[level] = {corner: path for corner in args.corner}
    else:
        spef[args.top] = {corner: args.top_spef.format(corner=corner) for corner in args.corner}
        spef[args.block] = {corner: args.block_spef.format(corner=corner) for corner in args.corner}

    # Time every mode at every corner, one session each, all at once
    sessions = {}
    running = []
    start = time.time()
    for mode, sdc in modes.items():
        for corner in args.corner:
            name = f"{mode}_{corner}"
            folder = os.path.join(args.out, name)
            os.makedirs(folder, exist_ok=True)
            log = os.path.join(args.out, f"{name}.log")
            session = dict(environment, CHECK_MODE=mode, CHECK_CORNER=corner, CHECK_OUT=folder,
                           CHECK_SDC=sdc, CHECK_CLOCKS=clocks, CHECK_INSTANCES=" ".join(instances),
                           CHECK_TOP=args.top, CHECK_TOP_NETLIST=args.top_netlist,
                           CHECK_BLOCK_NETLIST=args.block_netlist,
                           CHECK_TOP_SPEF=spef[args.top][corner], CHECK_BLOCK_SPEF=spef[args.block][corner])
            print(f"timing mode {mode} at {corner}, log in {log}")
            process = start_session(args.timer, os.path.join(HERE, "flat_timing.tcl"), session, log)
            running.append((mode, corner, name, folder, log, process))

    # Read each session's summary as it ends, and stop the others if one fails
    try:
        read_sessions(running, sessions, fail, start)
    finally:
        for *_, process in running:
            if process.poll() is None:
                process.kill()
    judge(args, check, sessions, estimated)


def read_sessions(running, sessions, fail, start):
    for mode, corner, name, folder, log, process in running:
        status = process.wait()
        print(f"mode {mode} at {corner} done")
        summary = os.path.join(folder, "summary.tsv")
        if status != 0 or not os.path.isfile(summary):
            tail(log)
            fail(f"the session of {mode} at {corner} failed (status {status}), see {log}")
        values = read_summary(summary)
        try:
            result = {key: float(values[key]) for key in
                      ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")}
            result["unannotated_nets"] = int(values["unannotated"])
        except (KeyError, ValueError):
            fail(f"cannot read {summary}")
        result["seconds"] = round(time.time() - start, 1)
        sessions[name] = result
        print(f"  setup WNS {result['setup_wns_ps']:.1f} ps, TNS {result['setup_tns_ps']:.1f} ps, "
              f"hold WNS {result['hold_wns_ps']:.1f} ps, {result['unannotated_nets']} loaded nets "
              f"without parasitics, {result['seconds']} s")


def judge(args, check, sessions, estimated):
    figures = check.figures
    figures["sessions"] = sessions
    figures["setup_wns_ps"] = min(result["setup_wns_ps"] for result in sessions.values())
    figures["setup_tns_ps"] = min(result["setup_tns_ps"] for result in sessions.values())
    figures["hold_wns_ps"] = min(result["hold_wns_ps"] for result in sessions.values())
    figures["hold_tns_ps"] = min(result["hold_tns_ps"] for result in sessions.values())
    misses = []
    for name, result in sessions.items():
        if result["setup_wns_ps"] < 0:
            misses.append(f"setup {result['setup_wns_ps']:.1f} ps in {name}")
        if result["hold_wns_ps"] < 0:
            misses.append(f"hold {result['hold_wns_ps']:.1f} ps in {name}")
        if result["unannotated_nets"]:
            misses.append(f"{result['unannotated_nets']} loaded nets without parasitics in {name}")
    note = " (estimated parasitics, ideal clocks)" if estimated else ""
    check.finish(misses, f"setup WNS {figures['setup_wns_ps']:.1f} ps, TNS {figures['setup_tns_ps']:.1f} ps, "
                         f"hold WNS {figures['hold_wns_ps']:.1f} ps{note}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import report  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLAVOURS = ("L", "SL")


# Follow nets through a module

def index_loads(module, aliases, blocks):
    """Instance pins on each net, for the cells and blocks that a chain passes."""
    loads = {}
    drivers = {}
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            if instance.cell in blocks:
                for bit, net in enumerate(reversed(bits)):
                    net = aliases.find(net)
                    if pin == "scan_in":
                        loads.setdefault(net, []).append((instance, pin, bit))
                    elif pin == "scan_out":
                        drivers[(instance.name, f"scan_out[{bit}]")] = net
            elif len(bits) == 1 and pin in ("SI", "A"):
                loads.setdefault(aliases.find(bits[0]), []).append((instance, pin, 0))
    return loads, drivers


def next_stops(net, module, aliases, loads, outputs):
    """Scan inputs, block chains and scan outputs that a net reaches through buffers and inverters."""
    stops = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            stops.append(("port", outputs[net], inversions))
        for instance, pin, bit in loads.get(net, []):
            if pin == "SI" and SCAN_FLOP.match(instance.cell):
                stops.append(("flop", instance, inversions))
            elif pin == "scan_in":
                stops.append(("block", (instance, bit), inversions))
            elif pin == "A" and (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                output = aliases.find(instance.pins["Y"][0])
                queue.append((output, inversions + (1 if INVERTER.match(instance.cell) else 0)))
    return stops


def trace_chains(modules, level, block_chains):
    """Length and inversions of every chain from scan_in to scan_out, read from the netlist."""
    module = modules[level]
    aliases = netlist.Aliases(module.assigns)
    loads, drivers = index_loads(module, aliases, block_chains)
    outputs = {aliases.find(bit): int(re.search(r"\[(\d+)\]", bit).group(1)) for bit in module.bits("scan_out")}
    chains = {}
    visited = set()
    for bit in module.bits("scan_in"):
        index = int(re.search(r"\[(\d+)\]", bit).group(1))
        net = aliases.find(bit)
        length = 0
        inversions = 0
        blocks = []
        while True:
            stops = next_stops(net, module, aliases, loads, outputs)
            if len(stops) != 1:
                where = ", ".join(f"{kind} {getattr(item, 'name', item)}" for kind, item, _ in stops) or "nothing"
                raise netlist.NetlistError(f"chain {index} forks or ends after {length} flops at net {net}: {where}")
            kind, item, inverted = stops[0]
            inversions += inverted
            if kind == "port":
                if item != index:
                    raise netlist.NetlistError(f"chain from scan_in[{index}] ends at scan_out[{item}]")
                break
            if kind == "flop":
                if item.name in visited:
                    raise netlist.NetlistError(f"chain {index} passes {item.name} a second time")
                visited.add(item.name)
                length += 1
                inversions += 1
                net = aliases.find(item.pins["QN"][0])
            else:
                instance, port = item
                if instance.cell not in block_chains or port not in block_chains[instance.cell]:
                    raise netlist.NetlistError(f"chain {index} enters {instance.name} ({instance.cell}), whose chains are unknown")
                inner = block_chains[instance.cell][port]
                length += inner["length"]
                inversions += inner["inversions"]
                blocks.append(f"{instance.name}.{port}")
                net = drivers[(instance.name, f"scan_out[{port}]")]
            if length > 10 ** 6:
                raise netlist.NetlistError(f"chain {index} loops")
        chains[index] = {"length": length, "inversions": inversions % 2, "through": blocks}
    missed = [instance.name for instance in module.instances
              if SCAN_FLOP.match(instance.cell) and instance.name not in visited]
    return chains, missed


# Cell models

def cell_models(models_dir, build):
    """The kit's RVT models in place, with a wrapper for each other flavour."""
    files = sorted(glob.glob(os.path.join(models_dir, "asap7sc7p5t_*.v")))
    files.append(os.path.join(models_dir, "empty.v"))
    wrappers = []
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^endmodule", text, re.M | re.S):
            base, ports, body = match.groups()
            ports = [port.strip() for port in ports.split(",") if port.strip()]
            declarations = re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M)
            for flavour in FLAVOURS:
                lines = [f"module {base}_ASAP7_75t_{flavour} ({', '.join(ports)});"]
                lines += [f"  {direction} {names.strip()};" for direction, names in declarations]
                connections = ", ".join(f".{port}({port})" for port in ports)
                lines.append(f"  {base}_ASAP7_75t_R rvt ({connections});")
                lines.append("endmodule")
                wrappers.append("\n".join(lines))
    path = os.path.join(build, "flavours.v")
    with open(path, "w") as file:
        file.write("`timescale 1ns/10ps\n" + "\n\n".join(wrappers) + "\n")
    return files + [path]


# Testbench

def write_bench(module, cycles, path, seed):
    inputs = [port for port in module.ports if module.directions.get(port) == "input"]
    outputs = [port for port in module.ports if module.directions.get(port) == "output"]
    width = len(module.bits("scan_in"))
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    for port in inputs + outputs:
        kind = "reg" if port in inputs else "wire"
        bits = len(module.bits(port))
        declared = f"[{bits - 1}:0] " if port in module.ranges else ""
        lines.append(f"  {kind} {declared}{port};")
    connections = ",\n    ".join(f".{port}({port})" for port in inputs + outputs)
    lines.append(f"  {module.name} dut (\n    {connections});")
    others = [port for port in inputs if port not in ("scan_clk", "scan_en", "scan_mode", "scan_in")]
    lines.append("  integer cycle;")
    lines.append(f"  integer seed = {seed};")
    lines.append("  initial begin")
    for port in others:
        lines.append(f"    {port} = 0;")
    lines.append("    scan_clk = 0;")
    lines.append("    scan_mode = 1;")
    lines.append("    scan_en = 1;")
    lines.append(f"    scan_in = {width}'b0;")
    lines.append("    #5;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      scan_in = {" + ", ".join(["$random(seed)"] * ((width + 31) // 32)) + "};")
    lines.append('      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);')
    lines.append("      #5 scan_clk = 1;")
    lines.append("      #5 scan_clk = 0;")
    lines.append("    end")
    lines.append('    $display("SHIFT END");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def read_shift(log, width):
    rows = []
    ended = False
    for line in open(log, errors="replace"):
        match = re.match(r"SHIFT (\d+) ([01xzXZ]+) ([01xzXZ]+)", line)
        if match:
            rows.append((match.group(2).lower(), match.group(3).lower()))
        elif line.startswith("SHIFT END"):
            ended = True
    if not ended or not rows or any(len(bits_in) != width or len(bits_out) != width for bits_in, bits_out in rows):
        return None
    return rows


def observed_delay(driven, seen, longest):
    """Smallest delay after which every bit seen is a bit driven, and whether it arrives inverted."""
    for delay in range(1, longest + 1):
        tail = seen[delay:]
        if not tail or any(bit not in "01" for bit in tail):
            continue
        for inverted in (0, 1):
            if all(int(bit) ^ inverted == int(driven[cycle]) for cycle, bit in enumerate(tail)):
                return delay, inverted
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST",
                        help="hardened block inside the level, simulated from its own netlist")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a simulation, with {files} for the file list and {top} for the top module")
    parser.add_argument("--build", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    check = report.Check(f"scan_shift_{args.level}", f"scan shift of {args.level}", args.json)
    with check.guarded():
        run(args, check)


def run(args, check):
    figures = check.figures
    figures.update({"level": args.level, "netlist": args.netlist})
    fail = check.fail
    os.makedirs(args.build, exist_ok=True)

    # Read the netlists
    blocks = dict(item.split("=", 1) for item in args.block)
    paths = [args.netlist] + list(blocks.values()) + args.macro_model
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    try:
        print(f"reading {args.netlist}")
        modules = netlist.read_netlists([args.netlist])
        if args.level not in modules:
            fail(f"{args.netlist} does not define {args.level}")
        block_chains = {}
        for name, path in blocks.items():
            print(f"reading {path}")
            block_modules = netlist.read_netlists([path])
            if name not in block_modules:
                fail(f"{path} does not define {name}")
            clash = set(block_modules) & set(modules)
            if clash:
                fail(f"modules defined at both levels: {', '.join(sorted(clash))}")
            block_chains[name], missed = trace_chains(block_modules, name, {})
            if missed:
                fail(f"{len(missed)} scan flops of {name} are on no chain, such as {missed[0]}")
            for index, chain in sorted(block_chains[name].items()):
                print(f"  {name} chain {index}: {chain['length']} flops, inversion parity {chain['inversions']}")
            modules.update(block_modules)

        # Trace the level's chains
        print(f"tracing the chains of {args.level}")
        chains, missed = trace_chains(modules, args.level, block_chains)
    except netlist.NetlistError as error:
        fail(str(error))
    for index, chain in sorted(chains.items()):
        through = f" through {', '.join(chain['through'])}" if chain["through"] else ""
        print(f"  chain {index}: {chain['length']} flops, inversion parity {chain['inversions']}{through}")
    if not chains:
        fail("no scan_in port")
    if missed:
        fail(f"{len(missed)} scan flops of {args.level} are on no chain, such as {missed[0]}")
    figures["scan_flops"] = sum(chain["length"] for chain in chains.values())

    # Build the testbench
    longest = max(chain["length"] for chain in chains.values())
    cycles = longest + args.margin
    bench = os.path.join(args.build, "scan_tb.v")
    write_bench(modules[args.level], cycles, bench, args.seed)
    sources = cell_models(args.models, args.build) + args.macro_model + list(blocks.values()) + [args.netlist, bench]
    file_list = os.path.join(args.build, "files.f")
    with open(file_list, "w") as file:
        file.write("\n".join(os.path.abspath(path) for path in sources) + "\n")

    # Shift a random pattern through every chain
    log = os.path.join(args.build, "simulation.log")
    command = args.simulator.format(files=shlex.quote(file_list), top="scan_tb")
    print(f"shifting {cycles} cycles in the simulator, sources listed in {file_list}")
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.run(command, shell=True, stdout=output, stderr=subprocess.STDOUT).returncode
    figures["simulation_s"] = round(time.time() - start, 1)
    print(f"simulation ended with status {status} after {figures['simulation_s']} s, log in {log}")
    width = len(modules[args.level].bits("scan_in"))
    rows = read_shift(log, width)
    if status != 0 or rows is None or len(rows) != cycles:
        for line in open(log, errors="replace").readlines()[-10:]:
            print("  " + line.rstrip())
        fail(f"the simulation did not run to its end (status {status})")

    # Compare each scan output with its scan input, delayed by the chain's length
    results = {}
    misses = []
    for index, chain in sorted(chains.items()):
        column = width - 1 - index
        driven = "".join(row[0][column] for row in rows)
        seen = "".join(row[1][column] for row in rows)
        delay, inverted = observed_delay(driven, seen, cycles - args.margin // 2)
        unknown_before = delay is not None and all(bit not in "01" for bit in seen[:delay])
        ok = delay == chain["length"] and inverted == chain["inversions"]
        if not ok:
            misses.append(f"chain {index}")
        results[str(index)] = {"flops": chain["length"], "inversions": chain["inversions"],
                               "observed_cycles": delay, "observed_inversion": inverted,
                               "unknown_before_arrival": unknown_before, "through": chain["through"],
                               "pass": ok}
        observed = f"arrives after {delay} cycles, inverted {inverted}" if delay else "pattern never arrives"
        print(f"{'pass' if ok else 'FAIL'}  chain {index}: {chain['length']} flops, parity {chain['inversions']}, {observed}")

    figures["chains"] = results
    figures["chain_count"] = len(chains)
    figures["longest_chain"] = longest
    figures["cycles"] = cycles
    check.finish(misses, f"{len(chains) - len(misses)} of {len(chains)} chains shift exactly their length, "
                         f"longest {longest} flops")


if __name__ == "__main__":
    main()

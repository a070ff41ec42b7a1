#!/usr/bin/env python3
"""Top registers with a core reset that take lane outputs"""

import argparse
import collections
import json
import os
import subprocess
import sys
import tempfile

# Stand-ins for the cells and macros that the RTL instantiates
STUBS = """
(* blackbox *) module ICGx1_ASAP7_75t_R(input CLK, input ENA, input SE, output GCLK); endmodule
(* blackbox *) module fakeram_256x64(input clk, input ce_in, input we_in, input [7:0] addr_in,
    input [63:0] wd_in, output [63:0] rd_out); endmodule
(* blackbox *) module fakeram7_256x32(input clk, input ce_in, input we_in, input [7:0] addr_in,
    input [31:0] wd_in, output [31:0] rd_out); endmodule
"""


def elaborate(rtl, folder):
    """Elaborate the top flat, with the lane as a black box, into a JSON netlist."""
    stubs = os.path.join(folder, "stubs.v")
    with open(stubs, "w") as file:
        file.write(STUBS)
    sources = sorted(os.path.join(rtl, name) for name in os.listdir(rtl) if name.endswith(".v"))
    netlist = os.path.join(folder, "top.json")
    script = (f"read_slang -I {rtl} --top cottontail_tr --blackboxed-module tr_lane {stubs} {' '.join(sources)}; "
              f"hierarchy -top cottontail_tr; proc; flatten; opt -full; opt_clean -purge; write_json {netlist}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL elaboration: {result.stderr.strip() or result.stdout.strip()}")
    with open(netlist) as file:
        return json.load(file)["modules"]["cottontail_tr"]


def is_register(cell_type):
    return cell_type.startswith("$") and ("dff" in cell_type or "dlatch" in cell_type)


def inputs(cell, skip=("CLK",)):
    """Net bits on a cell's input pins."""
    return [bit for pin, bits in cell["connections"].items()
            if cell["port_directions"].get(pin) == "input" and pin not in skip
            for bit in bits if isinstance(bit, int)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="folder of the top's RTL")
    parser.add_argument("--reset", default="core_reset_n", help="the top logic's reset net")
    parser.add_argument("--stages", type=int, default=3, help="registers without reset to pass at most")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        module = elaborate(os.path.abspath(args.rtl), folder)
    if args.reset not in module["netnames"]:
        sys.exit(f"FAIL no net {args.reset} in the elaborated top")
    reset_bits = set(module["netnames"][args.reset]["bits"])
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, name)
    driver = {}
    for name, cell in module["cells"].items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    if isinstance(bit, int):
                        driver[bit] = (name, pin)

    # Find the registers that the reset clears, by a reset pin or through their logic
    def reset_in_logic(cell):
        stack, seen = inputs(cell), set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in reset_bits:
                return True
            source = module["cells"][driver[bit][0]] if bit in driver else None
            if source and source["type"].startswith("$") and not is_register(source["type"]):
                stack += inputs(source, skip=())
        return False

    reset_registers = {name for name, cell in module["cells"].items()
                       if is_register(cell["type"]) and reset_in_logic(cell)}
    print(f"{len(reset_registers)} register cells take {args.reset}", flush=True)

    # Trace each one back through logic and registers without reset to the lane's outputs
    found = collections.defaultdict(lambda: collections.defaultdict(set))
    for name in sorted(reset_registers):
        cell = module["cells"][name]
        stack, seen = [(bit, 0) for bit in inputs(cell)], {}
        while stack:
            bit, stages = stack.pop()
            if bit not in driver or seen.get(bit, args.stages + 1) <= stages:
                continue
            seen[bit] = stages
            source_name, pin = driver[bit]
            source = module["cells"][source_name]
            if source["type"] == "tr_lane":
                register = names.get(cell["connections"]["Q"][0], name)
                found[register][pin].add(stages)
            elif is_register(source["type"]):
                if source_name not in reset_registers and stages < args.stages:
                    stack += [(next_bit, stages + 1) for next_bit in inputs(source)]
            elif source["type"].startswith("$"):
                stack += [(next_bit, stages) for next_bit in inputs(source, skip=())]

    for register in sorted(found):
        lanes = ", ".join(f"{pin} through {'/'.join(str(s) for s in sorted(stages))} register(s)"
                          for pin, stages in sorted(found[register].items()))
        print(f"{register}: {lanes}")
    print(f"{len(found)} registers with a {args.reset} reset take lane outputs")


if __name__ == "__main__":
    main()

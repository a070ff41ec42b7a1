#!/usr/bin/env python3
"""Fan-in cones of the changed registers"""

import argparse
import gzip
import json
import os
import re
import sys
import time

sys.setrecursionlimit(20000)

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import netlist  # noqa: E402

REGISTER_SUFFIX = re.compile(r"^(.*?)\$_[A-Z0-9_]+_$")
PLAIN_WORD = re.compile(r"^[A-Za-z0-9_.:/]+$")


class ConeError(Exception):
    pass


# Cell views

def read_lefs(paths):
    """Class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": None, "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    master["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] in masters and masters[words[1]] is master:
                        master = None
    return masters


def read_sequential(paths):
    """Names of the Liberty cells that hold state: flops, latches and clock gates."""
    cells = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell", text[start:end]):
                cells.add(name)
    return cells


# Names

def register_name(instance):
    """A flop's register name, without the synthesis suffix such as $_DFFE_PP_."""
    match = REGISTER_SUFFIX.match(instance)
    return match.group(1) if match else instance


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def pattern_regex(pattern):
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")))


def read_patterns(path):
    patterns = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            patterns.append(line)
    return patterns


def tcl_word(value):
    value = str(value)
    if PLAIN_WORD.match(value):
        return value
    if any(char in value for char in "{}") or value.endswith("\\"):
        raise ConeError(f"cannot quote {value!r} for Tcl")
    return "{" + value + "}"


def tcl_dict(items):
    return " ".join(f"{key} {tcl_word(value)}" for key, value in items)


class Unique:
    """New names that clash with nothing in the database or in the patch."""

    def __init__(self, taken):
        self.taken = set(taken)

    def __call__(self, prefix, name):
        stem = prefix + (re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_") or "x")
        candidate = stem
        count = 1
        while candidate in self.taken:
            count += 1
            candidate = f"{stem}_{count}"
        self.taken.add(candidate)
        return candidate


# Netlists

def pin_bits(pin, bits, pins):
    """Pairs of (pin bit name, net) of one connection, using the cell's pin names."""
    if len(bits) == 1 and pin in pins:
        return [(pin, bits[0])]
    indices = sorted(int(match.group(1)) for name in pins
                     for match in [re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name)] if match)
    if len(indices) != len(bits):
        raise ConeError(f"pin {pin} has {len(bits)} bits connected and {len(indices)} in the cell's view")
    return [(f"{pin}[{index}]", net) for index, net in zip(indices, reversed(bits))]


class Design:
    """Drivers and loads of a flat top module with kept submodules."""

    def __init__(self, modules, top, masters, sequential, index=True):
        if top not in modules:
            raise ConeError(f"the netlist defines no module {top}")
        self.modules = modules
        self.top = modules[top]
        self.masters = masters
        self.sequential = sequential
        self.aliases = netlist.Aliases(self.top.assigns)
        self.drivers = {}
        self.loads = {}
        self.instances = {instance.name: instance for instance in self.top.instances}
        if not index:
            return
        for bit in self.top.port_bits("input"):
            self.drivers[self.aliases.find(bit)] = ("port", bit)
        for instance in self.top.instances:
            for pin, net, direction in self.connections(instance):
                net = self.aliases.find(net)
                if direction == "OUTPUT":
                    if net in self.drivers:
                        raise ConeError(f"net {net} has two drivers")
                    self.drivers[net] = ("pin", instance, pin)
                elif direction == "INPUT":
                    self.loads.setdefault(net, []).append((instance, pin))

    def kind(self, instance):
        if instance.cell in self.modules:
            return "module"
        master = self.masters.get(instance.cell)
        if master is None:
            raise ConeError(f"no LEF view of {instance.cell} ({instance.name})")
        if master["class"] == "BLOCK":
            return "macro"
        if instance.cell in self.sequential:
            return "register"
        return "gate"

    def connections(self, instance):
        """(pin bit, net, direction) of each connection of an instance."""
        found = []
        if instance.cell in self.modules:
            module = self.modules[instance.cell]
            for pin, bits in instance.pins.items():
                directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
                direction = directions.get(module.directions.get(pin))
                for pin_bit, net in zip(module.bits(pin), bits):
                    found.append((pin_bit, net, direction))
            return found
        master = self.masters.get(instance.cell)
        if master is None:
            raise ConeError(f"no LEF view of {instance.cell} ({instance.name})")
        for pin, bits in instance.pins.items():
            for pin_bit, net in pin_bits(pin, bits, master["pins"]):
                view = master["pins"].get(pin_bit)
                if view is None:
                    raise ConeError(f"{instance.cell} has no pin {pin_bit} ({instance.name})")
                if view["use"] in ("POWER", "GROUND"):
                    continue
                found.append((pin_bit, net, view["direction"]))
        return found


def inner_driver(design, instance, port_bit):
    """The cell inside a kept module that drives one of its output bits."""
    module = design.modules[instance.cell]
    aliases = netlist.Aliases(module.assigns)
    target = aliases.find(port_bit)
    inputs = {aliases.find(bit): bit for bit in module.port_bits("input")}
    for inner in module.instances:
        if inner.cell in design.modules:
            raise ConeError(f"{instance.name} holds a further module {inner.name}")
        for pin, net, direction in design.connections(inner):
            if direction == "OUTPUT" and aliases.find(net) == target:
                return ("cell", inner, pin)
    if target in inputs:
        return ("input", inputs[target], None)
    if target.startswith("1'b"):
        return ("constant", target, None)
    raise ConeError(f"nothing inside {instance.name} drives {port_bit}")


def base_instances(design):
    """Database names of every cell of the released final netlist."""
    names = {}
    for instance in design.top.instances:
        if instance.cell in design.modules:
            for inner in design.modules[instance.cell].instances:
                names[f"{instance.name}/{inner.name}"] = inner.cell
        else:
            names[instance.name] = instance.cell
    return names


# Cones

class Cones:
    def __init__(self, design, base_design, listed):
        self.design = design
        self.base_design = base_design
        self.base = base_instances(base_design)
        base = self.base
        self.listed = listed
        self.base_registers = {}
        for name, cell in base.items():
            if "/" not in name:
                self.base_registers.setdefault(register_name(name), name)
        self.unique = Unique(set(base) | {database_name(name) for name in base})
        self.symbols = {}
        self.gates = {}
        self.inputs = {}
        self.nets = []

    def existing_register(self, instance):
        name = register_name(instance.name)
        found = self.base_registers.get(name)
        if found is None:
            raise ConeError(f"register {instance.name} is not in the database and not listed as changed")
        if self.base[found] not in self.design.sequential:
            raise ConeError(f"{found} is a {self.base[found]} in the database, not a register")
        return found

    def symbol(self, net):
        """The patch's name for a net of the new netlist, walking its fan-in on first sight."""
        net = self.design.aliases.find(net)
        if net in self.symbols:
            return self.symbols[net]
        if net.startswith("1'b"):
            value = net[-1]
            if value not in "01":
                raise ConeError(f"the cone reads an unknown constant {net}")
            symbol = f"constant_{value}"
            self.symbols[net] = symbol
            self.inputs[symbol] = {"kind": "constant", "value": int(value), "new_netlist": net}
            return symbol

        driver = self.design.drivers.get(net)
        if driver is None:
            raise ConeError(f"net {net} of the new netlist has no driver")
        if driver[0] == "port":
            symbol = self.unique("eco_port_", driver[1])
            self.symbols[net] = symbol
            self.inputs[symbol] = {"kind": "port", "port": driver[1], "new_netlist": net}
            return symbol

        _, instance, pin = driver
        kind = self.design.kind(instance)
        if kind == "register":
            name = register_name(instance.name)
            if name in self.listed and self.listed[name]["new"]:
                symbol = self.own_output(net)
                self.listed[name]["output_symbols"][pin] = symbol
                return symbol
            database = self.existing_register(instance)
            symbol = self.unique("eco_in_", net)
            self.inputs[symbol] = {"kind": "register", "inst": database_name(database), "pin": pin, "new_netlist": net}
        elif kind == "macro":
            if instance.name not in self.base:
                raise ConeError(f"macro {instance.name} is not in the database")
            symbol = self.unique("eco_in_", net)
            self.inputs[symbol] = {"kind": "macro", "inst": database_name(instance.name), "pin": pin, "new_netlist": net}
        elif kind == "module":
            # Take the driver of the module's output from the database's own copy of the module
            released = self.base_design.instances.get(instance.name)
            if released is None or released.cell not in self.base_design.modules:
                raise ConeError(f"module {instance.name} is not in the database")
            how, inner, inner_pin = inner_driver(self.base_design, released, pin)
            if how == "input":
                outer = {bit: net for bit, net, _ in self.design.connections(instance)}[inner]
                symbol = self.symbol(outer)
                self.symbols[net] = symbol
                return symbol
            if how == "constant":
                symbol = self.symbol(inner)
                self.symbols[net] = symbol
                return symbol
            database = f"{instance.name}/{inner.name}"
            if database not in self.base:
                raise ConeError(f"{database}, which drives {instance.name} {pin}, is not in the database")
            symbol = self.unique("eco_in_", net)
            self.inputs[symbol] = {"kind": "module", "inst": database_name(database), "pin": inner_pin,
                                   "cell": inner.cell, "new_netlist": net}
        else:
            self.add_gate(instance)
            return self.symbols[net]
        self.symbols[net] = symbol
        return symbol

    def add_gate(self, instance):
        if instance.name in self.gates:
            return
        gate = {"name": self.unique("eco_", instance.name), "cell": instance.cell, "source": instance.name, "pins": {}}
        self.gates[instance.name] = gate
        connections = self.design.connections(instance)
        for pin, net, direction in connections:
            if direction == "OUTPUT":
                gate["pins"][pin] = self.own_output(net)
            elif direction != "INPUT":
                raise ConeError(f"{instance.name} pin {pin} has direction {direction}")
        for pin, net, direction in connections:
            if direction == "INPUT":
                gate["pins"][pin] = self.symbol(net)

    def own_output(self, net):
        """Name a net that a new gate or flop drives."""
        net = self.design.aliases.find(net)
        if net in self.symbols:
            return self.symbols[net]
        symbol = self.unique("eco_net_", net)
        self.symbols[net] = symbol
        self.nets.append(symbol)
        return symbol


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--base", required=True, help="final netlist of the released layout")
    parser.add_argument("--registers", required=True, help="patterns of the changed registers")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells, SRAMs and lanes")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of the sequential cells")
    parser.add_argument("--top", default="cottontail_tr")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()
    start = time.time()
    try:
        run(args)
    except (ConeError, netlist.NetlistError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)
    print(f"cones written in {time.time() - start:.1f} s")


def run(args):
    # Read the views, the new netlist and the database's netlist
    print(f"reading {len(args.lef)} LEF and {len(args.liberty)} Liberty files")
    masters = read_lefs(args.lef)
    sequential = read_sequential(args.liberty)
    if not sequential:
        raise ConeError("the Liberty files name no sequential cell")
    print(f"  {len(masters)} masters, {len(sequential)} sequential cells")
    print(f"reading the new netlist {args.new}")
    design = Design(netlist.read_netlists([args.new]), args.top, masters, sequential)
    print(f"  {len(design.instances)} instances in {args.top}")
    print(f"reading the database netlist {args.base}")
    base_design = Design(netlist.read_netlists([args.base]), args.top, masters, sequential, index=False)
    print(f"  {len(base_design.instances)} cells and modules at the top")

    # Match the listed registers
    patterns = read_patterns(args.registers)
    registers = {}
    for instance in design.top.instances:
        if design.kind(instance) == "register":
            registers.setdefault(register_name(instance.name), instance)
    base_registers = {register_name(name): name for name in base_design.instances}
    listed = {}
    for pattern in patterns:
        regex = pattern_regex(pattern)
        hits = [name for name, instance in registers.items()
                if regex.fullmatch(name) or regex.fullmatch(instance.name)]
        if not hits:
            raise ConeError(f"register pattern {pattern} matches no register of the new netlist")
        print(f"  {pattern}: {len(hits)} register{'s' if len(hits) > 1 else ''}")
        for name in hits:
            instance = registers[name]
            database = base_registers.get(name)
            listed[name] = {"instance": instance, "new": database is None, "database": database,
                            "output_symbols": {}}
    new_count = sum(entry["new"] for entry in listed.values())
    print(f"{len(listed)} listed registers, {new_count} of them new")

    # Walk each listed register's D cone
    cones = Cones(design, base_design, listed)
    for name in sorted(listed):
        entry = listed[name]
        instance = entry["instance"]
        connections = {pin: net for pin, net, direction in design.connections(instance) if direction == "INPUT"}
        if "D" not in connections:
            raise ConeError(f"register {instance.name} ({instance.cell}) has no D pin")
        entry["d"] = cones.symbol(connections["D"])
    print(f"walked the cones: {len(cones.gates)} gates, {len(cones.nets)} nets, {len(cones.inputs)} inputs")

    # Name each new flop's outputs, and check that the new flops feed only the cones
    in_cone = {gate["source"] for gate in cones.gates.values()} | {entry["instance"].name for entry in listed.values()}
    for name, entry in listed.items():
        if not entry["new"]:
            continue
        instance = entry["instance"]
        for pin, net, direction in design.connections(instance):
            if direction != "OUTPUT":
                continue
            net = design.aliases.find(net)
            if net not in cones.symbols:
                cones.own_output(net)
            entry["output_symbols"][pin] = cones.symbols[net]
            outside = [load.name for load, _ in design.loads.get(net, []) if load.name not in in_cone]
            if outside:
                raise ConeError(f"new register {instance.name} also feeds {outside[0]}, outside the listed cones")

    # Count the inputs by kind
    kinds = {}
    for item in cones.inputs.values():
        kinds[item["kind"]] = kinds.get(item["kind"], 0) + 1
    print("cone inputs: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

    # Write the data file of the edit stage
    gates = sorted(cones.gates.values(), key=lambda gate: gate["name"])
    with open(args.tcl, "w") as file:
        file.write(f"# Cones of {len(listed)} registers from {args.new}\n\n")
        file.write("set cone_gates {\n")
        for gate in gates:
            pins = " ".join(f"{pin} {tcl_word(symbol)}" for pin, symbol in sorted(gate["pins"].items()))
            fields = tcl_dict([("name", gate["name"]), ("cell", gate["cell"]), ("source", gate["source"])])
            file.write(f"    {{{fields} pins {{{pins}}}}}\n")
        file.write("}\n\nset cone_nets {\n")
        for symbol in sorted(set(cones.nets)):
            file.write(f"    {symbol}\n")
        file.write("}\n\nset cone_inputs {\n")
        for symbol, item in sorted(cones.inputs.items()):
            fields = [("net", symbol)] + [(key, value) for key, value in item.items() if key != "new_netlist"]
            file.write(f"    {{{tcl_dict(fields)}}}\n")
        file.write("}\n\nset cone_registers {\n")
        for name, entry in sorted(listed.items()):
            instance = entry["instance"]
            database = database_name(entry["database"] if entry["database"] else instance.name)
            outputs = " ".join(f"{pin} {symbol}" for pin, symbol in sorted(entry["output_symbols"].items()))
            fields = tcl_dict([("name", database), ("cell", instance.cell), ("new", int(entry["new"])), ("d", entry["d"])])
            file.write(f"    {{{fields} outputs {{{outputs}}}}}\n")
        file.write("}\n")

    # Write the summary
    summary = {
        "new_netlist": args.new,
        "base_netlist": args.base,
        "patterns": patterns,
        "registers": [{"name": database_name(entry["database"] or entry["instance"].name),
                       "new": entry["new"], "cell": entry["instance"].cell, "d": entry["d"]}
                      for _, entry in sorted(listed.items())],
        "new_registers": [database_name(entry["instance"].name) for _, entry in sorted(listed.items()) if entry["new"]],
        "gates": [{"name": gate["name"], "cell": gate["cell"], "source": gate["source"], "pins": gate["pins"]} for gate in gates],
        "nets": sorted(set(cones.nets)),
        "inputs": {symbol: item for symbol, item in sorted(cones.inputs.items())},
        "counts": {"registers": len(listed), "new_registers": new_count, "gates": len(gates),
                   "nets": len(set(cones.nets)), "inputs": len(cones.inputs), "inputs_by_kind": kinds},
    }
    with open(args.json, "w") as file:
        json.dump(summary, file, indent=1)
        file.write("\n")
    print(f"wrote {args.tcl} and {args.json}: {len(gates)} gates, {len(set(cones.nets))} nets, "
          f"{len(cones.inputs)} inputs, {len(listed)} registers ({new_count} new)")


if __name__ == "__main__":
    main()

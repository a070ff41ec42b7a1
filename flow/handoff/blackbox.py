#!/usr/bin/env python3
"""Black-box Verilog of a level"""

import argparse
import re
import sys

NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
RANGE = r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]"


def fail(text):
    print(f"ERROR: {text}")
    sys.exit(1)


def read_ports(path, top):
    """Ports of the module in header order, each with its direction and range."""
    text = open(path).read()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        fail(f"{path} holds no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    header, _, declarations = body.partition(");")
    names = [name.strip() for name in header.split(",") if name.strip()]
    if not names or any(not re.fullmatch(NAME, name) for name in names):
        fail(f"cannot read the port list of {top} in {path}")

    # Read the direction and range of each port from its declaration
    ports = {}
    for statement in declarations.split(";"):
        match = re.match(rf"\s*(input|output|inout)\s*(?:wire\s*)?(?:{RANGE})?\s*(.*)$", statement, re.S)
        if not match:
            continue
        direction, left, right, rest = match.groups()
        for name in rest.split(","):
            ports[name.strip()] = (direction, None if left is None else (int(left), int(right)))
    missing = [name for name in names if name not in ports]
    if missing:
        fail(f"no direction for {', '.join(missing[:5])} in {path}")
    return [(name, *ports[name]) for name in names]


def read_lef_pins(path, top):
    """Signal pins of the macro in a LEF file, with their directions."""
    text = open(path).read()
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{path} holds no macro {top}")
    pins = {}
    for name, block in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", block):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", block)
        pins[name] = direction.group(1).lower() if direction else None
    return pins


def bits(ports):
    found = {}
    for name, direction, span in ports:
        if span is None:
            found[name] = direction
            continue
        low, high = sorted(span)
        for index in range(low, high + 1):
            found[f"{name}[{index}]"] = direction
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", help="abstract whose signal pins must match the ports")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.top)
    print(f"{args.top}: {len(ports)} ports, {len(bits(ports))} bits, from {args.netlist}")

    # Compare the ports with the abstract's pins, bit by bit
    if args.lef:
        pins = read_lef_pins(args.lef, args.top)
        ours = bits(ports)
        unmatched = sorted(set(ours) ^ set(pins))
        turned = sorted(name for name in set(ours) & set(pins) if pins[name] != ours[name])
        if unmatched or turned:
            fail(f"ports and the pins of {args.lef} differ: {', '.join((unmatched + turned)[:8])}")
        print(f"every port bit matches a pin of {args.lef}")

    # Write the module with its ports alone
    lines = [f"// {args.top} black box", "", f"module {args.top} ("]
    for index, (name, direction, span) in enumerate(ports):
        width = "" if span is None else f" [{span[0]}:{span[1]}]"
        separator = "," if index < len(ports) - 1 else ""
        lines.append(f"    {direction}{width} {name}{separator}")
    lines += [");", "endmodule", ""]
    with open(args.out, "w") as file:
        file.write("\n".join(lines))
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Floorplan and scan check of the placed lane."""

import argparse
import re
import sys
from collections import defaultdict


# Settings of the flow

def read_settings(path):
    settings = {}
    text = open(path).read()
    for name, value in re.findall(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        settings[name] = value.strip("{}").strip()
    chains = {}
    block = re.search(r"^set\s+scan_chains\s+\{(.*?)^\}", text, re.M | re.S)
    if block:
        for clock, ports in re.findall(r"(\w+)\s+\{([^}]*)\}", block.group(1)):
            chains[clock] = [int(port) for port in ports.split()]
    settings["scan_chains"] = chains
    return settings


# Libraries

def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"name": words[1], "pins": {}, "size": (0.0, 0.0)}
                masters[words[1]] = master
            elif master is not None and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif master is not None and words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = "INPUT"
            elif master is not None and pin and words[0] == "DIRECTION":
                master["pins"][pin] = words[1]
            elif master is not None and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master["name"]:
                    master = None
    return masters


# Placed design

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"units": 1000, "components": {}, "pins": {}, "nets": {}, "regions": {},
              "special_layers": set(), "rows": []}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count * step, y))

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        region = re.search(r"\+\s+REGION\s+(\S+)", match.group(3))
        design["components"][unescape(match.group(1))] = {
            "master": match.group(2),
            "place": (int(place.group(2)), int(place.group(3))) if place else None,
            "region": region.group(1) if region else None,
        }

    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        rest = match.group(3)
        layer = re.search(r"LAYER\s+(\S+)", rest)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        use = re.search(r"USE\s+(\S+)", rest)
        direction = re.search(r"DIRECTION\s+(\S+)", rest)
        design["pins"][unescape(match.group(1))] = {
            "direction": direction.group(1) if direction else "INPUT",
            "net": unescape(match.group(2)),
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(1)), int(place.group(2))) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    for entry in section("NETS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
        design["nets"][unescape(match.group(1))] = [(unescape(owner), pin) for owner, pin in connections]

    for layer in re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\w+)\s+\d+", section("SPECIALNETS")):
        design["special_layers"].add(layer)

    for entry in section("REGIONS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if match:
            boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
            design["regions"][match.group(1)] = [tuple(int(value) for value in box) for box in boxes]

    return design


class Report:
    def __init__(self):
        self.faults = 0

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.faults += 1


def layer_level(layer):
    match = re.match(r"M(\d+)$", layer or "")
    return int(match.group(1)) if match else 99


def cell_area(design, masters, skip=("TAPCELL",)):
    area = 0.0
    for component in design["components"].values():
        if component["master"].startswith(skip):
            continue
        width, height = masters[component["master"]]["size"]
        area += width * height
    return area


def core_box(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lefs(args.lef)
    report = Report()

    # Utilization at the start and after placement
    print(f"Reading {args.floorplan}")
    floorplan = read_def(args.floorplan)
    units = floorplan["units"]
    x1, y1, x2, y2 = core_box(floorplan)
    row_height = masters["TAPCELL_ASAP7_75t_R"]["size"][1] * units
    core_area = (x2 - x1) * (y2 + row_height - y1) / units ** 2
    start = cell_area(floorplan, masters) / core_area
    target = float(settings["start_utilization"])
    report.check(abs(start - target) <= 0.01, f"start utilization {100 * start:.1f}% against {100 * target:.0f}%")

    # Leave room for the clock tree and hold repair after placement
    print(f"Reading {args.placed}")
    placed = read_def(args.placed)
    placed_use = cell_area(placed, masters) / core_area
    report.check(placed_use <= target + 0.10, f"placed utilization {100 * placed_use:.1f}%, at most {100 * target + 10:.0f}%")

    # Keep-outs: nothing in the die margin, the capture row holds only capture flops
    die = placed["die"]
    margin = float(settings["die_margin"]) * units
    outside = [name for name, component in placed["components"].items()
               if component["place"] and not (x1 <= component["place"][0] < x2 and y1 <= component["place"][1] <= y2)]
    report.check(not outside, f"no cell in the {settings['die_margin']} um die margin ({len(outside)} found)")
    report.check(abs(x1 - die[0] - margin) < 1 and abs(y1 - die[1] - margin) < 1, "core sits the die margin inside the die")

    report.check("capture" in placed["regions"], "capture region is present")
    if "capture" in placed["regions"]:
        box = placed["regions"]["capture"][0]
        rows = round((box[3] - box[1]) / row_height)
        report.check(box[1] == y1 and rows == int(settings["capture_rows"]),
                     f"capture region is the {rows} southmost rows")
        flops = [name for name in placed["components"] if name.startswith("u_capture.word")]
        report.check(len(flops) == 97, f"capture row holds 97 flops ({len(flops)})")
        inside = {name for name, component in placed["components"].items() if component["region"] == "capture"}
        strays = [name for name, component in placed["components"].items()
                  if component["place"] and box[0] <= component["place"][0] < box[2]
                  and box[1] <= component["place"][1] < box[3]
                  and name not in inside and not component["master"].startswith("TAPCELL")]
        report.check(all(name in inside for name in flops), "every capture flop is in the capture group")
        misplaced = [name for name in inside
                     if not (box[0] <= placed["components"][name]["place"][0] < box[2]
                             and box[1] <= placed["components"][name]["place"][1] < box[3])]
        report.check(not misplaced, f"capture flops inside their rows ({len(misplaced)} outside)")
        report.check(not strays, f"no other cell in the capture rows ({len(strays)} found)")

    # Pin sides and order
    def side(place):
        x, y = place
        distances = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
        return min(distances, key=distances.get)

    expected = [
        (r"adc_data\[\d+\]|lane_clk|lane_rst_n", "south"),
        (r"bnd_raw_out\[\d+\]|bnd_smp_in\[\d+\]|bnd_par_in", "west"),
        (r"bnd_raw_in\[\d+\]|bnd_smp_out\[\d+\]|bnd_par_out", "east"),
        (r".*", "north"),
    ]
    wrong = []
    signal_pins = {name: pin for name, pin in placed["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signal_pins.items():
        want = next(edge for pattern, edge in expected if re.fullmatch(pattern, name))
        if pin["place"] is None or side(pin["place"]) != want:
            wrong.append(name)
    report.check(not wrong, f"{len(signal_pins)} signal pins on their edges ({len(wrong)} wrong: {' '.join(wrong[:5])})")

    def x_of(name):
        return signal_pins[name]["place"][0]

    south = [f"adc_data[{bit}]" for bit in range(48)] + ["lane_rst_n", "lane_clk"] + [f"adc_data[{bit}]" for bit in range(48, 96)]
    report.check(all(x_of(a) < x_of(b) for a, b in zip(south, south[1:])), "ADC pins run west to east in sample order")
    slot = (x2 - x1) / 16
    astray = [name for column in range(16)
              for name in [f"raw_data[{6 * column + bit}]" for bit in range(6)] + [f"smp_data[{7 * column + bit}]" for bit in range(7)]
              if not (x1 + column * slot - units <= x_of(name) <= x1 + (column + 1) * slot + units)]
    report.check(not astray, f"raw and interpolated sample pins sit above their columns ({len(astray)} astray)")
    middle = (die[0] + die[2]) / 2
    report.check(abs(x_of("core_clk") - middle) <= 0.05 * (die[2] - die[0]), "core_clk is mid-way along the north edge")
    layers = {"south": settings["pin_layer_vertical"], "north": settings["pin_layer_vertical"],
              "west": settings["pin_layer_horizontal"], "east": settings["pin_layer_horizontal"]}
    wrong = [name for name, pin in signal_pins.items() if pin["layer"] != layers[side(pin["place"])]]
    report.check(not wrong, f"pins on {settings['pin_layer_vertical']} north and south, {settings['pin_layer_horizontal']} east and west")

    # Routing layers up to the specification's M6, and power pins there for the top
    top = layer_level(settings["top_routing_layer"])
    report.check(top == 6, f"top routing layer is {settings['top_routing_layer']}")
    for name in ("signal_layers", "clock_layers"):
        highest = settings[name].split("-")[-1]
        report.check(layer_level(highest) <= top, f"{name} {settings[name]} stay at or below {settings['top_routing_layer']}")
    report.check(all(layer_level(layer) <= top for layer in placed["special_layers"]),
                 f"power grid on {' '.join(sorted(placed['special_layers']))}")
    report.check(all(layer_level(pin["layer"]) <= top for pin in placed["pins"].values()), "no pin above the top layer")
    supply_pins = {pin["layer"] for pin in placed["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    report.check(settings["top_routing_layer"] in supply_pins or not supply_pins,
                 f"supply pins on {' '.join(sorted(layer for layer in supply_pins if layer))}")

    # Threshold flavours
    cells = [component["master"] for component in placed["components"].values() if not component["master"].startswith("TAPCELL")]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    report.check(slvt <= 0.35 * len(cells), f"SLVT {100 * slvt / len(cells):.1f}% of {len(cells)} cells, at most 35%")

    # Scan chains
    drivers = {}
    loads = defaultdict(list)
    for net, connections in placed["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                direction = "OUTPUT" if placed["pins"][pin]["direction"] == "INPUT" else "INPUT"
            else:
                direction = masters[placed["components"][owner]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (owner, pin)
            else:
                loads[net].append((owner, pin))
    pin_nets = defaultdict(dict)
    for net, connections in placed["nets"].items():
        for owner, pin in connections:
            pin_nets[owner][pin] = net

    def domain(flop):
        seen = set()
        found = set()
        net = pin_nets[flop].get("CLK")
        stack = [(net, 0)]
        while stack:
            net, level = stack.pop()
            if net is None or net in seen or level > 30:
                continue
            seen.add(net)
            owner, pin = drivers.get(net, (None, None))
            if owner == "PIN":
                if pin in settings["scan_chains"]:
                    found.add(pin)
            elif owner:
                master = placed["components"][owner]["master"]
                inputs = ["CLK"] if master.startswith("ICG") else [
                    name for name, direction in masters[master]["pins"].items() if direction == "INPUT"]
                stack.extend((pin_nets[owner].get(name), level + 1) for name in inputs)
        return found

    # Follow a net through buffers and inverters to the scan inputs and ports that it reaches
    def scan_followers(net):
        followers, reached, stack, seen = [], set(), [net], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in loads.get(net, []):
                if owner == "PIN":
                    reached.add(pin)
                elif pin == "SI":
                    followers.append(owner)
                elif placed["components"][owner]["master"].startswith(("BUF", "INV")):
                    stack.append(pin_nets[owner].get("Y"))
        return followers, reached

    # Follow a flop's D input back through buffers and inverters to the flop that drives it
    def data_source(flop):
        net = pin_nets[flop].get("D")
        for _ in range(8):
            owner, pin = drivers.get(net, (None, None))
            if owner is None or owner == "PIN":
                return None
            master = placed["components"][owner]["master"]
            if master.startswith(("BUF", "INV")):
                net = pin_nets[owner].get("A")
                continue
            return owner if master.startswith(("SDF", "DFF")) else None
        return None

    # Pair each synchronizer's first stage with the second stage that it feeds
    def synchronizer_of(flop):
        head = flop.rsplit("/", 1)[0] if "/" in flop else ""
        return head if re.search(r"(^|\.)u_\w*sync\w*$", head) and "reset" not in head else None

    second_of = {}
    for name in placed["components"]:
        sync = synchronizer_of(name)
        source = data_source(name) if sync else None
        if source and synchronizer_of(source) == sync:
            second_of[source] = name
    first_stages = set(second_of)

    scan_flops = {name for name, component in placed["components"].items() if component["master"].startswith("SDF")}
    plain_flops = {name for name, component in placed["components"].items() if component["master"].startswith("DFF")}
    members = {}
    for clock, ports in settings["scan_chains"].items():
        for port in ports:
            chain = []
            net = signal_pins.get(f"scan_in[{port}]", {}).get("net")
            while True:
                followers, reached = scan_followers(net)
                if len(followers) != 1:
                    break
                chain.append(followers[0])
                net = pin_nets[followers[0]].get("QN")
            reaches = f"scan_out[{port}]" in reached and not followers
            domains = defaultdict(int)
            for flop in chain:
                for found in domain(flop) or {"none"}:
                    domains[found] += 1
            report.check(reaches and chain, f"chain {port} runs from scan_in[{port}] to scan_out[{port}] through {len(chain)} flops")
            report.check(set(domains) == {clock}, f"chain {port} stays in {clock} ({dict(domains)})")
            for flop in chain:
                members[flop] = members.get(flop, 0) + 1
            unpaired = [flop for position, flop in enumerate(chain) if flop in first_stages
                        and (position + 1 == len(chain) or chain[position + 1] != second_of[flop])]
            report.check(not unpaired, f"chain {port}: every synchronizer first stage is followed by its second stage"
                         f" ({len([flop for flop in chain if flop in first_stages])} pairs"
                         + (f", {len(unpaired)} not, such as {unpaired[0]})" if unpaired else ")"))
    report.check(set(members) == scan_flops and all(count == 1 for count in members.values()),
                 f"every one of {len(scan_flops)} scan flops is in exactly one chain ({len(members)} chained)")
    report.check(all(re.search(r"reset_sync\w*/", name) for name in plain_flops),
                 f"the {len(plain_flops)} flops without scan are all reset synchronizer flops")
    report.check(bool(first_stages), f"{len(first_stages)} synchronizer first stages found in the netlist")

    # Columns west to east in sample order, FIFO south of them, detector north
    def centre(pattern):
        places = [component["place"] for name, component in placed["components"].items()
                  if component["place"] and re.match(pattern, name)]
        return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places)) if places else None

    columns = [centre(rf"g_group\[\d+\]\.g_column\[{column}\]\.") for column in range(16)]
    report.check(all(columns) and all(a[0] < b[0] for a, b in zip(columns, columns[1:])),
                 "columns run west to east in sample order")
    fifo = centre(r"u_fifo\.")
    detector = centre(r"u_detector\.")
    column_y = sum(column[1] for column in columns if column) / 16
    report.check(fifo is not None and fifo[1] < column_y, "FIFO lies south of the columns")
    report.check(detector is not None and detector[1] > column_y, "detector lies north of the columns")

    print(f"{report.faults} faults")
    sys.exit(1 if report.faults else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Placed cells by class"""

import argparse
import collections
import os
import re
import sys
import textwrap
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import report  # noqa: E402

# Cottontail-TR requirements, introduction and Function
ESTIMATE_LANE = 27000
ESTIMATE_TOP_LOGIC = 15000
ESTIMATE_WHOLE = 231000

CLASSES = (
    "logic", "logic remapped by repair", "tie cells", "flip-flops and latches", "clock gates",
    "clock tree buffers", "repair buffers", "repeaters", "hold buffers", "port buffers",
    "SRAMs", "lanes", "taps and edge cells", "fill and decap", "other",
)
MACRO_CLASSES = ("SRAMs", "lanes")
SYNTHESIS_CLASSES = ("logic", "logic remapped by repair", "tie cells", "flip-flops and latches", "clock gates")
BUFFER_CLASSES = ("clock tree buffers", "repair buffers", "repeaters", "hold buffers", "port buffers")

# Classes by master, before any name is looked at
SEQUENTIAL = re.compile(r"(DFF|SDF|DLL|DHL|DLH)")
CLOCK_GATE = re.compile(r"ICG")
LEF_CLASSES = {"SPACER": "fill and decap", "WELLTAP": "taps and edge cells", "ENDCAP": "taps and edge cells",
               "TIEHIGH": "tie cells", "TIELOW": "tie cells"}

# Classes by the last part of the instance name, first match wins
NAME_RULES = [(kind, label, re.compile(pattern)) for kind, label, pattern in (
    ("clock tree buffers", "clkbuf_*", r"clkbuf_"),
    ("clock tree buffers", "sram_clock_buffer_*", r"sram_clock_buffer_"),
    ("clock tree buffers", "sram_clock_tap_*", r"sram_clock_tap_"),
    ("clock tree buffers", "scan_clock_buffer_*", r"scan_clock_buffer_"),
    ("clock tree buffers", "scan_clock_delay_*", r"scan_clock_delay_"),
    ("clock tree buffers", "scan_mux_buffer_*", r"scan_mux_buffer_"),
    ("clock tree buffers", "hclk_scan_delay_*", r"hclk_scan_delay_"),
    ("clock tree buffers", "capture_clock_buffer_*", r"capture_clock_buffer_"),
    ("clock tree buffers", "lane_clock_root_buffer", r"lane_clock_root_buffer$"),
    ("port buffers", "port_buffer_*", r"port_buffer_"),
    ("port buffers", "*_port_buffer*", r"\w+_port_buffer\d*$"),
    ("port buffers", "input*", r"input\d+$"),
    ("port buffers", "output*", r"output\d+$"),
    ("hold buffers", "hold*", r"hold\d+$"),
    ("repeaters", "transmit_repeater*", r"transmit_repeater\d+$"),
    ("repair buffers", "load_slew*", r"load_slew\d+$"),
    ("repair buffers", "rebuffer*", r"rebuffer\d+$"),
    ("repair buffers", "max_length*", r"max_length\d+$"),
    ("repair buffers", "max_cap*", r"max_cap\d+$"),
    ("repair buffers", "split*", r"split\d+$"),
    ("repair buffers", "wire*", r"wire\d+$"),
    ("repair buffers", "fanout*", r"fanout\d+$"),
    ("logic remapped by repair", "remap*", r"remap\d+$"),
    ("logic remapped by repair", "clone*", r"clone\d+$"),
    ("logic", "_N_ (synthesis)", r"_\d+_$"),
    ("logic", "eco_* (the ECO's cones)", r"eco_"),
)]

# Net groups of the top, in order of precedence
GROUPS = {
    "clocks and resets": "ports and lane pins core_clk, lane_clk, hclk, scan_clk, core_rst_n, lane_rst_n and hresetn, "
                         "cell pins CLK and GCLK, SRAM pins clk, roots in the reset synchronizers and the "
                         "core_reset and lane_core_rst_n registers",
    "transmit": "ports tx_in and tx_out, data pins of cells under u_tx_pipeline",
    "fractional delay": "lane pins fd_mu, fd_skip and fd_stuff",
    "boundary": "lane pins bnd_*, data pins of cells under g_converter (the boundary pipelines)",
    "equalizer": "ports eq_*, data pins of cells under u_eq_output, lane pins smp_data",
    "capture": "SRAM pins other than clk, lane pins raw_data, data pins of the RAM stages u_capture.g_ram[*] "
               "and u_trace.stage",
    "lane control and status": "lane pins ctl_run, err_partial and stat_*",
    "loop": "port freq_err, data pins of cells under u_error_sum, u_loop_filter and u_accumulator",
    "ADC": "ports adc_data_*, lane pins adc_data",
    "AHB": "ports h* other than hclk and hresetn, data pins of cells under u_ahb_slave and u_bridge",
    "scan": "ports and lane pins scan_in, scan_out, scan_en and scan_mode, cell pins SI and SE",
    "other": "what reaches none of the above",
}
PORT_RULES = [(group, re.compile(pattern)) for group, pattern in (
    ("clocks and resets", r"(core_clk|hclk|scan_clk|lane_clk|core_rst_n|hresetn|lane_rst_n)(\[|$)"),
    ("transmit", r"tx_(in|out)\["),
    ("equalizer", r"eq_"),
    ("ADC", r"adc_data_"),
    ("loop", r"freq_err\["),
    ("AHB", r"h"),
    ("scan", r"scan_(in|out|en|mode)(\[|$)"),
)]
LANE_PIN_RULES = [(group, re.compile(pattern)) for group, pattern in (
    ("clocks and resets", r"(core_clk|lane_clk|scan_clk|core_rst_n|lane_rst_n)$"),
    ("boundary", r"bnd_"),
    ("fractional delay", r"fd_(mu|skip|stuff)$"),
    ("equalizer", r"smp_data$"),
    ("capture", r"raw_data$"),
    ("lane control and status", r"(ctl_run|err_partial|stat_\w+)$"),
    ("ADC", r"adc_data$"),
    ("scan", r"scan_(in|out|en|mode)$"),
)]
CELL_PIN_GROUPS = {"CLK": "clocks and resets", "GCLK": "clocks and resets", "SI": "scan", "SE": "scan"}
INSTANCE_RULES = [(group, re.compile(pattern)) for group, pattern in (
    ("transmit", r"u_tx_pipeline\."),
    ("equalizer", r"u_eq_output\."),
    ("boundary", r"g_converter\\?\["),
    ("capture", r"(u_capture\.g_ram\\?\[|u_trace\.stage\\?\[)"),
    ("loop", r"(u_error_sum|u_loop_filter|u_accumulator)\."),
    ("AHB", r"(u_ahb_slave|u_bridge)\."),
)]
RESET_ROOT = re.compile(r"(u_core_reset_sync/|u_bus_reset_sync/|core_reset_stage_n\$|core_reset_n\$|lane_core_rst_n\\?\[)")
GROUP_BIT = {group: 1 << index for index, group in enumerate(GROUPS)}
GROUP_ORDER = list(GROUPS)

ROUTE_KINDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
HEADER_LINES = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "DIEAREA", "ROW", "TRACKS",
                "GCELLGRID")
SKIPPED_SECTIONS = ("SPECIALNETS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES", "FILLS",
                    "PROPERTYDEFINITIONS", "STYLES", "SCANCHAINS", "PINPROPERTIES", "SLOTS")


class DefError(Exception):
    pass


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise DefError(f"missing {path}")
        macro = None
        pin = None
        for line_number, line in enumerate(open(path), 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and len(words) > 1:
                macro = {"class": None, "subclass": None, "pins": {}, "supply": set()}
                masters[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None:
                values = [word for word in words[1:] if word != ";"]
                if not values:
                    raise DefError(f"{path}:{line_number}: CLASS without a value in {name}")
                macro["class"] = values[0]
                macro["subclass"] = values[1] if len(values) > 1 else None
            elif key == "PIN" and len(words) > 1:
                pin = words[1]
                macro["pins"][pin] = None
            elif pin is not None and key == "DIRECTION" and len(words) > 1:
                macro["pins"][pin] = words[1]
            elif pin is not None and key == "USE" and len(words) > 1 and words[1] in ("POWER", "GROUND"):
                macro["supply"].add(pin)
            elif key == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    macro = None
    return masters


def statements(lines, where, section):
    """Token lists of a DEF section, each ending at its semicolon, until the section's END."""
    tokens = []
    start = None
    for line_number, line in lines:
        words = line.split()
        if not words:
            continue
        if not tokens and words[0] == "END":
            if words[1:2] != [section]:
                raise DefError(f"{where}: {section} closes with {line.strip()}")
            return
        if not tokens:
            start = line_number
        tokens.extend(words)
        if tokens[-1] == ";":
            yield start, tokens
            tokens = []
    raise DefError(f"{where}: the file ends inside {section}")


def point(tokens, index, previous, where):
    if tokens[index] != "(":
        raise DefError(f"{where}: expected a point, found {tokens[index]}")
    end = index + 3 if tokens[index + 3] == ")" else index + 4
    if tokens[end] != ")":
        raise DefError(f"{where}: unclosed point")
    x, y = tokens[index + 1], tokens[index + 2]
    if "*" in (x, y) and previous is None:
        raise DefError(f"{where}: a point repeats a coordinate with no point before it")
    x = previous[0] if x == "*" else int(x)
    y = previous[1] if y == "*" else int(y)
    return (x, y), end + 1


def route_length(tokens, index, where):
    """Wire length of one routing statement, up to the next option."""
    length = 0
    layer_next = True
    previous = None
    while True:
        token = tokens[index]
        if token in ("+", ";"):
            return length, index
        if layer_next:
            if token == "(":
                raise DefError(f"{where}: route without a layer")
            layer_next = False
            previous = None
            index += 1
        elif token == "NEW":
            layer_next = True
            index += 1
        elif token == "(":
            here, index = point(tokens, index, previous, where)
            if previous is not None:
                length += abs(here[0] - previous[0]) + abs(here[1] - previous[1])
            previous = here
        elif token == "VIRTUAL":
            previous, index = point(tokens, index + 1, previous, where)
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise DefError(f"{where}: bad RECT")
            index += 7
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif previous is None:
            raise DefError(f"{where}: {token} before any point of the route")
        else:
            # A via, or the orientation that may follow it
            index += 1


def parse_net(tokens, where):
    if tokens[0] != "-" or len(tokens) < 3:
        raise DefError(f"{where}: not a net")
    name = tokens[1]
    connections = []
    index = 2
    while tokens[index] == "(":
        close = tokens.index(")", index)
        if close - index < 3:
            raise DefError(f"{where}: net {name} has a short connection")
        owner, pin = tokens[index + 1], tokens[index + 2]
        connections.append((None if owner == "PIN" else owner, pin))
        index = close + 1
    length = 0
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise DefError(f"{where}: net {name}: cannot read {' '.join(tokens[index:index + 4])}")
        option = tokens[index + 1]
        index += 2
        if option in ROUTE_KINDS:
            added, index = route_length(tokens, index, f"{where}: net {name}")
            length += added
        else:
            while tokens[index] not in ("+", ";"):
                index += 1
    return name, connections, length


def read_def(path, with_nets):
    """Components, ports and, if asked, nets of a DEF, read as a stream."""
    if not os.path.isfile(path):
        raise DefError(f"missing {path}")
    started = time.time()
    design = {"path": path, "name": None, "units": None, "components": [], "ports": {}, "nets": []}
    seen = set()
    lines = enumerate(open(path, errors="replace"), 1)
    print(f"reading {path}", flush=True)
    for line_number, line in lines:
        words = line.split()
        if not words:
            continue
        key = words[0]
        where = f"{path}:{line_number}"
        if key == "DESIGN" and len(words) > 1:
            design["name"] = words[1]
        elif key == "UNITS" and len(words) > 3:
            design["units"] = int(words[3])
        elif key == "END" and len(words) > 1 and words[1] == "DESIGN":
            seen.add("END DESIGN")
            break
        elif key in ("COMPONENTS", "PINS", "NETS") and len(words) > 1:
            declared = int(words[1])
            seen.add(key)
            found = 0
            if key == "NETS" and not with_nets:
                # Skip the routing of the lane, but count its nets so that a cut file still fails
                for line_number, line in lines:
                    stripped = line.lstrip()
                    if stripped.startswith("- "):
                        found += 1
                    elif stripped.startswith("END NETS"):
                        break
                else:
                    raise DefError(f"{where}: the file ends inside NETS")
            else:
                step = max(declared // 5, 1)
                for start, tokens in statements(lines, where, key):
                    found += 1
                    if tokens[0] != "-" or len(tokens) < 3:
                        raise DefError(f"{path}:{start}: cannot read {' '.join(tokens[:6])}")
                    if key == "COMPONENTS":
                        placed = any(word in ("PLACED", "FIXED", "COVER") for word in tokens)
                        design["components"].append((tokens[1], tokens[2], placed))
                    elif key == "PINS":
                        direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else None
                        design["ports"][tokens[1]] = direction
                    else:
                        try:
                            design["nets"].append(parse_net(tokens, f"{path}:{start}"))
                        except (ValueError, IndexError) as error:
                            raise DefError(f"{path}:{start}: cannot read net {tokens[1]}: {error}")
                        if found % step == 0:
                            print(f"  nets {found:,} of {declared:,}, {time.time() - started:.1f} s", flush=True)
            if found != declared:
                raise DefError(f"{where}: {key} declares {declared} entries but holds {found}")
            print(f"  {key}: {found:,}, {time.time() - started:.1f} s", flush=True)
        elif key in SKIPPED_SECTIONS:
            for line_number, line in lines:
                if line.split()[:2] == ["END", key]:
                    break
            else:
                raise DefError(f"{where}: the file ends inside {key}")
        elif key not in HEADER_LINES and not key.startswith("#"):
            raise DefError(f"{where}: cannot read {line.strip()[:60]}")
    missing = [section for section in ("COMPONENTS", "PINS", "END DESIGN") + (("NETS",) if with_nets else ())
               if section not in seen]
    if missing or design["name"] is None or design["units"] is None:
        raise DefError(f"{path}: no {', '.join(missing or ['DESIGN or UNITS line'])}")
    return design


def leaf(name):
    return re.split(r"(?<!\\)/", name)[-1]


def family(master):
    return re.sub(r"x\w*$", "", re.sub(r"_ASAP7_75t_\w+$", "", master)) + "*"


def classify(name, master, masters, lane):
    """Class and prefix label of one instance."""
    if master == lane:
        return "lanes", master
    entry = masters.get(master)
    if entry is None:
        raise DefError(f"no LEF for master {master} of {name}")
    short = leaf(name)
    if entry["class"] == "BLOCK":
        return "SRAMs", master
    if entry["subclass"] in LEF_CLASSES:
        kind = LEF_CLASSES[entry["subclass"]]
        label = family(master) if kind != "taps and edge cells" else re.sub(r"\d.*$", "*", short)
        return kind, label
    if SEQUENTIAL.match(master):
        return "flip-flops and latches", family(master)
    if CLOCK_GATE.match(master):
        return "clock gates", family(master)
    for kind, label, pattern in NAME_RULES:
        if pattern.match(short):
            return kind, label
    return "other", re.sub(r"\d.*$", "*", short) + f" ({family(master)})"


def count_classes(design, masters, lane):
    counts = {kind: collections.Counter() for kind in CLASSES}
    kinds = {}
    unplaced = []
    for name, master, placed in design["components"]:
        kind, label = classify(name, master, masters, lane)
        kinds[name] = (kind, label)
        if placed:
            counts[kind][label] += 1
        else:
            unplaced.append(name)
    return counts, kinds, unplaced


def totals(counts):
    cells = sum(sum(counts[kind].values()) for kind in CLASSES if kind not in MACRO_CLASSES + ("fill and decap",))
    return {"cells_without_fill": cells,
            "cells_without_fill_and_taps": cells - sum(counts["taps and edge cells"].values()),
            "logic_and_registers": sum(sum(counts[kind].values()) for kind in SYNTHESIS_CLASSES)}


def pin_direction(owner, pin, masters, design, lane_ports, kinds, components):
    if owner is None:
        direction = design["ports"].get(pin)
        if direction is None:
            raise DefError(f"port {pin} has no direction in the PINS section")
        return direction
    master = components.get(owner)
    if master is None:
        raise DefError(f"net pin on {owner}, which is not a component")
    if kinds[owner][0] == "lanes":
        direction = lane_ports.get(pin)
    else:
        direction = masters[master]["pins"].get(pin)
    if direction is None:
        raise DefError(f"no direction for pin {pin} of {owner} ({master})")
    return direction


def end_group(end, is_root, kinds):
    owner, pin = end
    if owner is None:
        rules, subject = PORT_RULES, pin
    elif kinds[owner][0] == "lanes":
        rules, subject = LANE_PIN_RULES, re.sub(r"\[.*$", "", pin)
    elif kinds[owner][0] == "SRAMs":
        return "clocks and resets" if pin == "clk" else "capture"
    elif pin in CELL_PIN_GROUPS:
        return CELL_PIN_GROUPS[pin]
    elif is_root and RESET_ROOT.match(owner):
        return "clocks and resets"
    else:
        rules, subject = INSTANCE_RULES, owner
    for group, pattern in rules:
        if pattern.match(subject):
            return group
    return None


def first_group(mask, fallback):
    if not mask:
        return fallback
    return GROUP_ORDER[(mask & -mask).bit_length() - 1]


def net_groups(design, masters, lane_ports, kinds):
    """Follow every buffer tree of the top from its root and give it a group."""
    components = {name: master for name, master, placed in design["components"]}
    buffer_masters = set()
    for name, entry in masters.items():
        signals = [direction for pin, direction in entry["pins"].items() if pin not in entry["supply"]]
        if sorted(signals) == ["INPUT", "OUTPUT"]:
            buffer_masters.add(name)
    buffers = {name for name, master in components.items()
               if kinds[name][0] in BUFFER_CLASSES and master in buffer_masters}

    # Drivers and sinks of every net
    drivers = []
    sinks = []
    output_net = {}
    multiple = []
    for index, (name, connections, length) in enumerate(design["nets"]):
        driven = []
        loads = []
        for owner, pin in connections:
            direction = pin_direction(owner, pin, masters, design, lane_ports, kinds, components)
            is_driver = direction == "INPUT" if owner is None else direction == "OUTPUT"
            (driven if is_driver else loads).append((owner, pin))
        if len(driven) > 1:
            multiple.append(name)
        drivers.append(driven[0] if driven else None)
        sinks.append(loads)
        if driven and driven[0][0] in buffers:
            output_net[driven[0][0]] = index

    # Walk the trees from their roots
    groups = {group: {"nets": 0, "wire_dbu": 0, "repair": collections.Counter(), "repeaters": 0, "hold": 0}
              for group in GROUPS}
    covered = set()
    for root_index, driver in enumerate(drivers):
        if driver is not None and driver[0] in buffers:
            continue
        root_group = end_group(driver, True, kinds) if driver is not None else None
        root_bit = GROUP_BIT[root_group] if root_group else 0
        nets = []
        reached = {}
        children = {}
        tree_buffers = []
        stack = [root_index]
        while stack:
            index = stack.pop()
            if index in covered:
                raise DefError(f"net {design['nets'][index][0]} is reached twice")
            covered.add(index)
            nets.append(index)
            mask = 0
            children[index] = []
            for owner, pin in sinks[index]:
                if owner in buffers:
                    child = output_net.get(owner)
                    tree_buffers.append((owner, child))
                    if child is not None:
                        children[index].append(child)
                        stack.append(child)
                else:
                    # Count a sink of no group, such as an unnamed gate, for the group of the root.
                    # The functional path of a register often starts at an unnamed inverter on QN.
                    group = end_group((owner, pin), False, kinds)
                    mask |= GROUP_BIT[group] if group else root_bit
            reached[index] = mask

        # Gather groups bottom up
        for index in reversed(nets):
            for child in children[index]:
                reached[index] |= reached[child]

        fallback = root_group or "other"
        for index in nets:
            entry = groups[first_group(reached[index], fallback)]
            entry["nets"] += 1
            entry["wire_dbu"] += design["nets"][index][2]
        for name, child in tree_buffers:
            kind, label = kinds[name]
            entry = groups[first_group(reached.get(child, 0), fallback)]
            if kind == "repair buffers":
                entry["repair"][label] += 1
            elif kind == "repeaters":
                entry["repeaters"] += 1
            elif kind == "hold buffers":
                entry["hold"] += 1
    if len(covered) != len(design["nets"]):
        raise DefError(f"{len(design['nets']) - len(covered)} nets of {design['path']} lie on no tree from a root "
                       "(a loop of buffers)")
    return groups, multiple


def escape(text):
    return re.sub(r"_(?=\W|$)", r"\\_", text).replace("*", "\\*")


def simple_table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    return [rule, text[0], rule] + text[1:] + [rule, ""]


def number(value):
    return f"{value:,}"


def millimetres(dbu, units):
    return f"{dbu / units / 1000:,.1f}"


def write_tables(path, figures, lane_name, top_name, copies):
    levels = ("lane", "top", "whole")
    counts = {level: {kind: collections.Counter(labels) for kind, labels in figures["levels"][level]["classes"].items()}
              for level in levels}
    lines = [
        ".. Generated by checks/cell_classes.py from the final layouts. Do not edit.",
        "",
        "Cell classes",
        "============",
        "",
        f"The top ``{top_name}`` holds {copies} copies of the lane ``{lane_name}``, so the whole design counts",
        f"every cell of the lane {copies} times besides the cells of the top. The counts are read from the",
        "final DEF of each level:",
        "",
        f"- ``{figures['inputs']['lane']}``",
        f"- ``{figures['inputs']['top']}``",
        "",
        "You can write this page again with ``make cell-classes`` after either level is routed anew.",
        "",
        "Placed cells by class",
        "---------------------",
        "",
        "The totals leave out fill and decap cells, and the SRAMs and lanes, which have rows of their",
        "own. The second total also leaves out the taps and edge cells, as the SLVT and utilization",
        "checks do.",
        "",
    ]
    rows = []
    for kind in CLASSES:
        row = [kind] + [number(sum(counts[level][kind].values())) for level in levels]
        if kind == "lanes":
            row[3] = ""
        rows.append(row)
    for key, text in (("cells_without_fill", "Cells without fill and decap"),
                      ("cells_without_fill_and_taps", "Cells without fill, decap and taps")):
        rows.append([text] + [number(figures["levels"][level]["totals"][key]) for level in levels])
    lines += simple_table(("Class", "Lane", "Top", "Whole design"), rows)

    lines += ["Every prefix of a class is listed below. Flip-flops, clock gates, tie cells, fill and decap",
              "are listed by master, the others by instance name.", ""]
    rows = []
    for kind in CLASSES:
        labels = sorted(set(counts["lane"][kind]) | set(counts["top"][kind]),
                        key=lambda label: -(counts["lane"][kind][label] * copies + counts["top"][kind][label]))
        for label in labels:
            rows.append([kind, escape(label), number(counts["lane"][kind][label]),
                         number(counts["top"][kind][label])])
    lines += simple_table(("Class", "Prefix", "Lane", "Top"), rows)

    estimate = figures["estimate"]
    lines += [
        "Against the estimate",
        "--------------------",
        "",
        "The requirements estimate about 231,000 cells as placed, a lane at 27,000 cells and the top's",
        "logic at 15,000. Logic and registers are the logic, remapped logic, tie cells, flip-flops and",
        "clock gates.",
        "",
    ]
    rows = []
    for level, text in (("lane", "Lane"), ("top", "Top"), ("whole", "Whole design")):
        entry = estimate[level]
        rows.append([text, number(entry["estimate"]), number(entry["logic_and_registers"]),
                     f"{entry['logic_and_registers'] / entry['estimate']:.2f}", number(entry["cells_without_fill"]),
                     f"{entry['cells_without_fill'] / entry['estimate']:.2f}"])
    lines += simple_table(("Level", "Estimate", "Logic and registers", "Ratio", "Cells without fill and decap",
                           "Ratio"), rows)

    units = figures["top_nets"]["units"]
    groups = figures["top_nets"]["groups"]
    labels = sorted({label for entry in groups.values() for label in entry["repair"]},
                    key=lambda label: -sum(entry["repair"].get(label, 0) for entry in groups.values()))
    lines += [
        "Buffers of the top by net group",
        "-------------------------------",
        "",
        "Each buffer tree of the top is followed from its root, a port or a pin of a cell that is no",
        "clock tree, repair, hold or port buffer and no repeater, to its sinks. A net or buffer goes to",
        "the first group in the tables that a sink below it belongs to, and a sink of no group, such as",
        "an unnamed gate, counts for the group of the tree's root. The rules of each group are listed",
        "after the tables. Nets and wire count every net of the group, buffered or not, and the wire is",
        "the routed length in the DEF. Repeaters are the buffers that the placement plans on the",
        "transmit bus, apart from those that the repairs add.",
        "",
    ]
    rows = []
    for group, entry in list(groups.items()) + [("total", None)]:
        chosen = groups.values() if entry is None else [entry]
        repair = [sum(item["repair"].get(label, 0) for item in chosen) for label in labels]
        rows.append([group, number(sum(item["nets"] for item in chosen)),
                     millimetres(sum(item["wire_dbu"] for item in chosen), units),
                     number(sum(item["repeaters"] for item in chosen)), number(sum(repair))]
                    + [number(count) for count in repair])
    lines += simple_table(["Group", "Nets", "Wire (mm)", "Repeaters", "Repair buffers"]
                          + [escape(label) for label in labels], rows)

    rows = []
    for group, entry in list(groups.items()) + [("total", None)]:
        chosen = groups.values() if entry is None else [entry]
        rows.append([group, number(sum(item["nets"] for item in chosen)),
                     millimetres(sum(item["wire_dbu"] for item in chosen), units),
                     number(sum(item["hold"] for item in chosen))])
    lines += simple_table(("Group", "Nets", "Wire (mm)", "Hold buffers"), rows)

    lines += ["The groups are:", ""]
    for group, text in GROUPS.items():
        lines += textwrap.wrap(f"- {group}: {escape(text)}.", 100, subsequent_indent="  ", break_on_hyphens=False)
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def help_text():
    lines = ["classes, first match wins:",
             "  lanes: the master is the design of the lane DEF",
             "  SRAMs: any other master of LEF class BLOCK"]
    for kind in dict.fromkeys(LEF_CLASSES.values()):
        subclasses = " or ".join(subclass for subclass, value in LEF_CLASSES.items() if value == kind)
        lines.append(f"  {kind}: LEF class CORE {subclasses}")
    lines += ["  flip-flops and latches: masters DFF*, SDF*, DLL*, DHL* and DLH*",
              "  clock gates: masters ICG*"]
    for kind in CLASSES:
        labels = [label for rule_kind, label, pattern in NAME_RULES if rule_kind == kind]
        if labels:
            lines.append(f"  {kind}: names {', '.join(labels)}")
    lines += ["  other: everything else, listed by prefix",
              "",
              "net groups of the top, first match wins among the sinks below a net or buffer,",
              "where a sink of no group counts for the group of the tree's root:"]
    lines += [f"  {group}: {text}" for group, text in GROUPS.items()]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(epilog=help_text(), formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lane", required=True, help="final DEF of the lane")
    parser.add_argument("--top", required=True, help="final DEF of the top")
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEFs")
    parser.add_argument("--table", required=True, help="reStructuredText tables to write")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    check = report.Check("cell_classes", "cell classes", args.json)
    with check.guarded():
        try:
            run(args, check)
        except DefError as error:
            check.fail(str(error))


def run(args, check):
    started = time.time()
    figures = check.figures
    figures["inputs"] = {"lane": args.lane, "top": args.top, "lefs": args.lef}

    # Read the masters and both layouts
    masters = read_lefs(args.lef)
    print(f"read {len(masters):,} masters from {len(args.lef)} LEFs", flush=True)
    lane = read_def(args.lane, with_nets=False)
    top = read_def(args.top, with_nets=True)

    # Count the classes
    lane_counts, _, lane_unplaced = count_classes(lane, masters, None)
    top_counts, top_kinds, top_unplaced = count_classes(top, masters, lane["name"])
    copies = sum(top_counts["lanes"].values())
    if not copies:
        check.fail(f"{args.top} holds no instance of {lane['name']}")
    whole = {kind: collections.Counter() for kind in CLASSES}
    for kind in CLASSES:
        if kind != "lanes":
            for label, count in lane_counts[kind].items():
                whole[kind][label] += copies * count
            whole[kind].update(top_counts[kind])
    levels = {"lane": lane_counts, "top": top_counts, "whole": whole}
    figures["lane_copies"] = copies
    figures["levels"] = {level: {"classes": {kind: dict(counts[kind]) for kind in CLASSES}, "totals": totals(counts)}
                         for level, counts in levels.items()}
    for kind in CLASSES:
        print(f"  {kind:26s} lane {sum(lane_counts[kind].values()):>8,}  top {sum(top_counts[kind].values()):>8,}  "
              f"whole {sum(whole[kind].values()):>9,}")
    for label in sorted(set(lane_counts["other"]) | set(top_counts["other"])):
        print(f"  other: {label}, lane {lane_counts['other'][label]}, top {top_counts['other'][label]}")

    # Compare with the estimate
    estimate = {}
    for level, target in (("lane", ESTIMATE_LANE), ("top", ESTIMATE_TOP_LOGIC), ("whole", ESTIMATE_WHOLE)):
        entry = dict(figures["levels"][level]["totals"])
        entry["estimate"] = target
        estimate[level] = entry
        print(f"  {level}: {entry['cells_without_fill']:,} cells without fill and decap, "
              f"{entry['logic_and_registers']:,} logic and registers, estimate {target:,}")
    figures["estimate"] = estimate

    # Follow the buffer trees of the top
    print("following the buffer trees of the top", flush=True)
    groups, multiple = net_groups(top, masters, lane["ports"], top_kinds)
    if multiple:
        check.fail(f"{len(multiple)} nets of the top have more than one driver, such as {multiple[0]}")
    repair_total = sum(sum(entry["repair"].values()) for entry in groups.values())
    hold_total = sum(entry["hold"] for entry in groups.values())
    if repair_total != sum(top_counts["repair buffers"].values()) or hold_total != sum(top_counts["hold buffers"].values()):
        check.fail(f"the trees hold {repair_total} repair and {hold_total} hold buffers, "
                   f"the components {sum(top_counts['repair buffers'].values())} and {sum(top_counts['hold buffers'].values())}")
    figures["top_nets"] = {"units": top["units"],
                           "groups": {group: dict(entry, repair=dict(entry["repair"])) for group, entry in groups.items()}}
    for group, entry in groups.items():
        print(f"  {group:24s} repeaters {entry['repeaters']:>6,}  repair {sum(entry['repair'].values()):>7,}  "
              f"hold {entry['hold']:>7,}  "
              f"nets {entry['nets']:>7,}  wire {entry['wire_dbu'] / top['units'] / 1000:8.1f} mm")

    write_tables(args.table, figures, lane["name"], top["name"], copies)
    print(f"wrote {args.table} in {time.time() - started:.1f} s")

    misses = [f"{len(unplaced)} unplaced cells in {level}" for level, unplaced in
              (("lane", lane_unplaced), ("top", top_unplaced)) if unplaced]
    check.finish(misses, f"whole design {estimate['whole']['cells_without_fill']:,} cells without fill and decap "
                         f"against {ESTIMATE_WHOLE:,} estimated")


if __name__ == "__main__":
    main()

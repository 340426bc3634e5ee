#!/usr/bin/env python3
"""Census of the buffers and inverters that the layout flow added to a top, by net class and channel."""

import argparse
import math
import os
import re
import sys

from check_floorplan import (FILL, OUTLINE_TOLERANCE, PROJECT_DIR, TARGETS, box, kit_lefs, macro_names, read_def,
                             read_lef_sizes, top_channels)

TAPS = ("TAPCELL",)
BUFFERS = ("BUF", "INV", "HB", "CKINV")
TIES = ("TIEHI", "TIELO")
PARTITIONS = ("bin_partition", "setup_partition")
WINDOW = 10.0
CROWDED = 0.9

# names that the flow's stages give the cells they add
ORIGINS = (
    ("clock tree", re.compile(r"clkbuf_")),
    ("clock feeds", re.compile(r"((partition|memory|record)_clock_(delay_)?\d+_|broadcast_clock_)")),
    ("port buffers", re.compile(r"port_buffer_\d+$")),
    ("packet repeaters", re.compile(r"packet_(north|south)_repeater_\d+")),
    ("repair", re.compile(r"(rebuffer|load_slew|max_length|wire)\d+$")),
    ("hold", re.compile(r"hold\d+$")),
    ("restructuring", re.compile(r"remap\d+$")),
    ("spare cells", re.compile(r"spare_\d+_")),
)
ORIGIN_NAMES = [name for name, _ in ORIGINS] + ["tie cells", "unnamed"]
CLASSES = ("reset", "setup packet", "record streams", "scan_en", "clock", "others")
REGIONS = ("C1", "C2", "middle channel", "south strip", "rest of the core")
RESET_NAME = re.compile(r"reset|rst")
# the repairs that name a setup packet buffer
PACKET_REPAIRS = (
    ("slew and load", re.compile(r"load_slew\d+$")),
    ("wire length", re.compile(r"(max_length|wire)\d+$")),
    ("setup", re.compile(r"rebuffer\d+$")),
    ("hold", re.compile(r"hold\d+$")),
    ("port buffers", re.compile(r"port_buffer_\d+$")),
    ("planned repeaters", re.compile(r"packet_(north|south)_repeater_\d+")),
)


class CensusError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def shown(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, PROJECT_DIR) if path.startswith(PROJECT_DIR + os.sep) else path


def read_netlist(path):
    """Instance names and masters of a flat netlist."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CensusError(f"{path} can't be read ({error.strerror})")
    instances = {}
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master != "module":
            instances[name.lstrip("\\")] = master
    if not instances:
        raise CensusError(f"{path} holds no cell instance")
    return instances


def read_sites(paths):
    sites = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, width, height in re.findall(r"^SITE\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sites[name] = (float(width), float(height))
    return sites


def section(text, name, path):
    match = re.search(r"^%s\s+(\d+)\s*;(.*?)^END %s\b" % (name, name), text, re.M | re.S)
    if not match:
        raise CensusError(f"{path} has no complete {name} section")
    statements = re.split(r"^\s*-\s", match.group(2), flags=re.M)[1:]
    if len(statements) != int(match.group(1)):
        raise CensusError(f"{path} announces {match.group(1)} {name} but {len(statements)} were read")
    return statements


def read_connectivity(path):
    """Rows, port directions, the connections and use of every net, and the cells marked SOURCE TIMING."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise CensusError(f"{path} has no UNITS DISTANCE MICRONS")
    units = float(units.group(1))

    rows = []
    for line in re.findall(r"^ROW\s.*$", text, re.M):
        match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+\d+\s*;", line)
        if not match:
            raise CensusError(f"{path}: row not understood: {line.strip()}")
        site, x, y, count, step = match.groups()
        rows.append((site, int(x) / units, int(y) / units, int(count) * int(step) / units))

    section(text, "COMPONENTS", path)
    directions = {}
    for statement in section(text, "PINS", path):
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        directions[statement.split()[0]] = direction.group(1) if direction else None

    nets = {}
    for statement in section(text, "NETS", path):
        head = re.split(r"\s\+\s|;", statement, maxsplit=1)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        left = re.sub(r"\(\s*\S+\s+\S+\s*\)", "", head).split()
        if len(left) != 1 or any(owner == "*" for owner, _ in connections):
            raise CensusError(f"{path}: net not understood: {head.strip()[:120]}")
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        nets[left[0]] = (connections, use.group(1) if use else "SIGNAL")
    timing = set(re.findall(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+SOURCE\s+TIMING", text, re.M))
    return rows, directions, nets, timing


def origin_of(name, master, instances):
    for origin, pattern in ORIGINS:
        if pattern.match(name):
            return origin
    # tie cells take the name of the instance that they feed
    feeds = re.match(r"(.+)_\d+$", name)
    return "tie cells" if master.startswith(TIES) and feeds and feeds.group(1) in instances else None


def reset_source(driver):
    owner, pin = driver
    if owner == "PIN":
        return bool(RESET_NAME.search(pin))
    path = re.sub(r"\$.*", "", plain(owner)).split(".")
    if RESET_NAME.search(path[-1]):
        return True
    # a stage of a reset synchronizer
    return bool(re.fullmatch(r"stage\d+", path[-1])) and any(RESET_NAME.search(part) for part in path[:-1])


def overlap(a, b):
    x0, y0, x1, y1 = max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])
    return (x0, y0, x1, y1) if x1 > x0 and y1 > y0 else None


def channel_boxes(design, sizes, macros):
    """Boxes of the named channels, and their widths as the floorplan check measures them."""
    widths = top_channels(design, sizes, macros)
    if widths is None:
        raise CensusError("the DEF does not place one setup partition and four bin partitions")
    partitions = {name: box(design, sizes, name) for name in macros
                  if design["components"][name][0] in PARTITIONS}
    setup = [place for name, place in partitions.items() if design["components"][name][0] == "setup_partition"][0]
    bins = sorted((place for name, place in partitions.items() if design["components"][name][0] == "bin_partition"),
                  key=lambda place: (place[0], place[1]))
    west, east = bins[0], bins[2]
    left, bottom, right, top = design["die"]
    strip_top = min(place[1] for place in partitions.values())
    middle_bottom = min(place[3] for place in bins)
    middle_top = max(place[1] for place in bins)
    boxes = {
        "C1": [(setup[2], strip_top, west[0], top)],
        "C2": [(west[2], strip_top, east[0], top)],
        "middle channel": [(west[0], middle_bottom, west[2], middle_top), (east[0], middle_bottom, east[2], middle_top)],
        "south strip": [(left, bottom, right, strip_top)],
    }
    return boxes, {"C1": widths["C1"], "C2": widths["C2"], "middle channel": widths["middle"],
                   "south strip": widths["south strip"]}


class Fill:
    """Row and cell area of each named channel, by 10 um window of each row."""

    def __init__(self, boxes, row_height):
        self.boxes = boxes
        self.row_height = row_height
        self.windows = {}

    def add(self, shape, slot):
        for region, boxes in self.boxes.items():
            for index, region_box in enumerate(boxes):
                inside = overlap(shape, region_box)
                if not inside:
                    continue
                first_row = math.floor(inside[1] / self.row_height + 1e-6)
                last_row = math.ceil(inside[3] / self.row_height - 1e-6)
                first_window = math.floor((inside[0] - region_box[0]) / WINDOW)
                last_window = math.ceil((inside[2] - region_box[0]) / WINDOW)
                for row in range(first_row, last_row):
                    height = min(inside[3], (row + 1) * self.row_height) - max(inside[1], row * self.row_height)
                    for window in range(first_window, last_window):
                        start = region_box[0] + window * WINDOW
                        width = min(inside[2], start + WINDOW) - max(inside[0], start)
                        if width > 0 and height > 0:
                            figures = self.windows.setdefault((region, index, row, window), [0.0, 0.0, 0.0, 0.0])
                            figures[slot] += width * height

    def totals(self, region):
        figures = [0.0, 0.0, 0.0, 0.0]
        for key, values in self.windows.items():
            if key[0] == region:
                figures = [total + value for total, value in zip(figures, values)]
        return figures

    def crowded(self, region):
        """Share of the row area in windows whose cells and taps fill more than CROWDED of their row."""
        # windows with less than half a window of row are left out, since a sliver of row fills trivially
        windows = [values for key, values in self.windows.items()
                   if key[0] == region and values[0] >= 0.5 * WINDOW * self.row_height]
        rows = sum(values[0] for values in windows)
        return sum(values[0] for values in windows if values[3] > CROWDED * values[0]) / rows if rows else None


def net_classes(design, lef_pins, macros, connectivity, added_buffers):
    """Class of each added buffer, and the unit of the original driver of those in no class."""
    components = design["components"]
    directions, nets = connectivity
    drivers, sinks, pin_net = {}, {}, {}
    for net, (connections, _) in nets.items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
            if owner == "PIN":
                direction = directions.get(pin)
            elif owner in components:
                direction = lef_pins.get(components[owner][0], {}).get(pin)
            else:
                raise CensusError(f"net {plain(net)} reaches {plain(owner)}, which is no component")
            if direction is None:
                raise CensusError(f"net {plain(net)}: no direction for {plain(owner)}/{pin}")
            if direction == "OUTPUT" or (owner == "PIN" and direction == "INPUT"):
                drivers[net] = (owner, pin)
            else:
                sinks.setdefault(net, []).append((owner, pin))

    # Buffers and inverters of the netlist are traced through as well. Every register of the library
    # drives QN, and the netlist's inverter behind it often stands between a repair buffer and the
    # partition pin that tells the net's class.
    through = {name for name, (master, _) in components.items() if name not in macros and master.startswith(BUFFERS)}
    ends = {}
    for name in through:
        pins = lef_pins[components[name][0]]
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        if len(inputs) != 1 or len(outputs) != 1:
            raise CensusError(f"{components[name][0]} is taken for a buffer but has pins {sorted(pins)}")
        ends[name] = (pin_net.get((name, inputs[0])), pin_net.get((name, outputs[0])))
    roots, loads_of = {}, {}

    def root(net):
        chain, seen = [], set()
        while net is not None and net not in roots and net not in seen:
            driver = drivers.get(net)
            if driver is None or driver[0] not in through:
                break
            seen.add(net)
            chain.append(net)
            net = ends[driver[0]][0]
        found = roots.get(net, net)
        for member in chain + [net]:
            roots[member] = found
        return found

    def tree_loads(net):
        if net not in loads_of:
            loads, pending, seen = [], [net], set()
            while pending:
                current = pending.pop()
                if current is None or current in seen:
                    continue
                seen.add(current)
                for owner, pin in sinks.get(current, []):
                    if owner in through:
                        pending.append(ends[owner][1])
                    else:
                        loads.append((owner, pin))
            loads_of[net] = loads
        return loads_of[net]

    def class_of(name):
        start = root(ends[name][0])
        driver = drivers.get(start)
        uses = {nets[net][1] for net in (start, ends[name][1]) if net in nets}
        pins = {re.sub(r"\[\d+\]$", "", pin) for owner, pin in tree_loads(start) + ([driver] if driver else [])
                if owner != "PIN" and components[owner][0] in PARTITIONS}
        if "CLOCK" in uses or (driver and driver[1] == "GCLK"):
            return "clock", driver
        if driver == ("PIN", "scan_en") or "scan_en" in pins:
            return "scan_en", driver
        if (driver and reset_source(driver)) or "rst_n" in pins:
            return "reset", driver
        if any(pin.startswith("pkt_") for pin in pins):
            return "setup packet", driver
        if any(pin.startswith("rec_") for pin in pins):
            return "record streams", driver
        return "others", driver

    def leg_of(name):
        reached = {plain(owner) for owner, _ in tree_loads(ends[name][1])
                   if owner != "PIN" and components[owner][0] in PARTITIONS}
        if not reached:
            return "into u_broadcast"
        return reached.pop() if len(reached) == 1 else "several partitions"

    classes, other_units, legs = {}, {}, {}
    for name in added_buffers:
        classes[name], driver = class_of(name)
        if classes[name] == "setup packet":
            legs[name] = leg_of(name)
        if classes[name] == "others":
            if driver is None:
                unit = "undriven"
            elif driver[0] == "PIN":
                unit = "ports"
            else:
                unit = plain(driver[0]).split(".")[0] if "." in plain(driver[0]) else "top level"
            other_units[unit] = other_units.get(unit, 0) + 1
    return classes, other_units, legs


def table(caption, header, body):
    columns = list(zip(header, *body))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        return "   " + "  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                                 for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()
    return [f".. table:: {caption}", "", rule, line(header), rule] + [line(row) for row in body] + [rule, ""]


def census(arguments):
    lefs = arguments.lef or [
        os.path.join(PROJECT_DIR, "build", "bin_partition", "abstract", "bin_partition.lef"),
        os.path.join(PROJECT_DIR, "build", f"setup_partition-{arguments.variant}", "abstract", "setup_partition.lef")]
    lef_files = kit_lefs(lefs)
    absent = [path for path in lef_files if not os.path.exists(path)]
    if absent or not any("asap7sc7p5t" in path for path in lef_files):
        raise CensusError(f"LEF missing: {', '.join(absent) or 'no cell library found'}")
    sizes, lef_pins = read_lef_sizes(lef_files)
    sites = read_sites(lef_files)

    try:
        design = read_def(arguments.def_file, with_nets=False)
    except OSError as error:
        raise CensusError(f"{arguments.def_file} can't be read ({error.strerror})")
    except (AttributeError, ValueError, IndexError):
        raise CensusError(f"{arguments.def_file} can't be read as a DEF with units, a die area and placed components")
    rows, directions, nets, timing_marked = read_connectivity(arguments.def_file)
    components = design["components"]
    unknown = sorted({master for master, _ in components.values() if master not in sizes})
    if unknown:
        raise CensusError(f"no LEF for {', '.join(unknown[:5])}")
    unplaced = [name for name, (_, place) in components.items() if place is None]
    if unplaced:
        raise CensusError(f"{len(unplaced)} components are not placed, {plain(unplaced[0])} among them")
    if not rows or {site for site, *_ in rows} - set(sites):
        raise CensusError("the DEF has no rows, or rows of a site that no LEF gives")
    row_height = sites[rows[0][0]][1]
    macros = set(macro_names(design, lef_pins))
    boxes, widths = channel_boxes(design, sizes, macros)
    left, bottom, right, top = design["die"]
    outline = TARGETS[("binner", arguments.variant)]["outline"]
    if abs(right - left - outline[0]) > OUTLINE_TOLERANCE or abs(top - bottom - outline[1]) > OUTLINE_TOLERANCE:
        raise CensusError(f"the die is {right - left:.3f} x {top - bottom:.3f} um, not the {arguments.variant} "
                          f"top's {outline[0]} x {outline[1]} um")

    netlist_path = arguments.netlist or os.path.join(os.path.dirname(os.path.abspath(arguments.def_file)), "1_synth.v")
    netlist = read_netlist(netlist_path)
    placed_names = {plain(name) for name in components}
    found = sum(1 for name in netlist if name in placed_names)
    if found < 0.5 * len(netlist):
        raise CensusError(f"only {found} of the {len(netlist)} instances of {netlist_path} are in the DEF, "
                          "so the netlist is not this layout's")

    # added cells and the rule that finds them
    origins, absent_unnamed, named_in_netlist = {}, 0, 0
    for name, (master, _) in components.items():
        if name in macros or master.startswith(FILL + TAPS):
            continue
        origin = origin_of(plain(name), master, placed_names)
        if plain(name) in netlist:
            named_in_netlist += origin is not None
            continue
        if origin is None:
            origin = "unnamed"
            absent_unnamed += 1
        origins[name] = origin
    # spare buffers and inverters serve no net yet
    added_buffers = {name for name in origins
                     if components[name][0].startswith(BUFFERS) and origins[name] != "spare cells"}
    removed = [name for name in netlist if name not in placed_names]
    removed_buffers = sum(1 for name in removed if netlist[name].startswith(BUFFERS))

    classes, other_units, legs = net_classes(design, lef_pins, macros, (directions, nets), added_buffers)
    counts = {kind: sum(1 for name in added_buffers if classes[name] == kind) for kind in CLASSES}
    if sum(counts.values()) != len(added_buffers):
        raise CensusError("the classes do not add up to the added buffers")

    # areas by channel and row fill
    fill = Fill(boxes, row_height)
    for _, x, y, length in rows:
        fill.add((x, y, x + length, y + row_height), 0)
    area = {}
    class_area = {(kind, region): 0.0 for kind in CLASSES for region in REGIONS}
    packet_region = {}
    totals = {"rows": sum(length * row_height for *_, length in rows), "cells": 0.0, "all": 0.0}
    region_added = {region: 0.0 for region in REGIONS}
    for name, (master, _) in components.items():
        if name in macros:
            continue
        shape = box(design, sizes, name)
        area[name] = (shape[2] - shape[0]) * (shape[3] - shape[1])
        physical = master.startswith(FILL + TAPS)
        totals["all"] += area[name]
        if not physical:
            totals["cells"] += area[name]
            fill.add(shape, 1)
        if not master.startswith(FILL):
            fill.add(shape, 3)
        fill.add(shape, 2)
        if name in added_buffers:
            named = 0.0
            for region, region_boxes in boxes.items():
                share = sum((part[2] - part[0]) * (part[3] - part[1])
                            for part in (overlap(shape, region_box) for region_box in region_boxes) if part)
                class_area[(classes[name], region)] += share
                region_added[region] += share
                named += share
            class_area[(classes[name], "rest of the core")] += area[name] - named
            if classes[name] == "setup packet":
                centre = ((shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2)
                packet_region[name] = next((region for region, region_boxes in boxes.items()
                                            if any(part[0] <= centre[0] < part[2] and part[1] <= centre[1] < part[3]
                                                   for part in region_boxes)), "rest of the core")
            region_added["rest of the core"] += area[name] - named

    # report
    def figure(value):
        return f"{0.0 if abs(value) < 0.05 else value:,.1f}"

    def count(value):
        return f"{value:,}"

    others = [name for name in added_buffers if classes[name] == "others"]
    lines = [f"Generated by scripts/repair_census.py from {shown(arguments.def_file)}, with the synthesized netlist "
             f"{shown(netlist_path)}.", ""]
    rule = f"{count(len(origins))} cells of the layout are not in the netlist (fill and taps left out). "
    if absent_unnamed == 0 and named_in_netlist == 0:
        rule += ("Every one of them carries a name that a stage of the flow gives its cells, and no cell of the "
                 "netlist carries such a name, so the two rules find the same cells. ")
    else:
        rule += (f"The two rules differ: {count(absent_unnamed)} of them carry no name that a stage of the flow gives "
                 f"(counted as unnamed), and {count(named_in_netlist)} cells of the netlist carry such a name "
                 "(counted as synthesized). ")
    unmarked = sorted({origins[name] for name in origins if name not in timing_marked})
    marked = sum(1 for name in origins if name in timing_marked)
    rule += f"The DEF marks {count(marked)} of them SOURCE TIMING"
    rule += f", and the other {count(len(origins) - marked)} are {', '.join(unmarked)}. " if unmarked else ". "
    rule += (f"{count(len(removed))} cells of the netlist are no longer in the layout, {count(removed_buffers)} of "
             "them buffers or inverters.")
    lines += [rule, ""]
    lines += [f"The added buffers and inverters are classed by the net that they serve, traced up through other "
              "buffers and inverters, added or synthesized, to the driving register, gate, port or partition pin, "
              f"and down through them to the loads. {count(len(others))} of {count(len(added_buffers))} "
              f"({figure(sum(area[name] for name in others))} um2) fit no class and are counted under others"
              + (", by the unit of their original driver: "
                 + ", ".join(f"{unit} {count(number)}" for unit, number
                             in sorted(other_units.items(), key=lambda item: -item[1])[:8]) if others else "")
              + ".", ""]

    body = []
    for origin in ORIGIN_NAMES:
        cells = [name for name in origins if origins[name] == origin]
        buffers = [name for name in cells if name in added_buffers]
        if cells:
            body.append((origin, count(len(cells)), count(len(buffers)), figure(sum(area[name] for name in buffers))))
    body.append(("total", count(len(origins)), count(len(added_buffers)),
                 figure(sum(area[name] for name in added_buffers))))
    lines += table("Added cells by origin", ("Origin", "Cells", "Buffers and inverters", "Their area (um2)"), body)

    used = [origin for origin in ORIGIN_NAMES if any(origins[name] == origin for name in added_buffers)]
    body = []
    for kind in CLASSES + ("total",):
        members = [name for name in added_buffers if kind in ("total", classes[name])]
        body.append([kind, count(len(members)), figure(sum(area[name] for name in members))]
                    + [count(sum(1 for name in members if origins[name] == origin)) for origin in used])
    lines += table("Added buffers and inverters by net class and origin",
                   ["Class", "Buffers", "Area (um2)"] + used, body)

    body = []
    for kind in CLASSES + ("total",):
        values = [sum(class_area[(member, region)] for member in CLASSES if kind in ("total", member))
                  for region in REGIONS]
        body.append([kind] + [figure(value) for value in values] + [figure(sum(values))])
    lines += table("Area of the added buffers and inverters by channel (um2)",
                   ["Class"] + list(REGIONS) + ["total"], body)

    packet = [name for name in added_buffers if classes[name] == "setup packet"]
    repairs = {}
    for name in packet:
        repairs[name] = next((repair for repair, pattern in PACKET_REPAIRS if pattern.match(plain(name))), "other")
    kinds = [repair for repair in [repair for repair, _ in PACKET_REPAIRS] + ["other"]
             if any(repairs[name] == repair for name in packet)]
    body = []
    for repair in kinds + ["total"]:
        members = [name for name in packet if repair in ("total", repairs[name])]
        if not members and repair != "total":
            continue
        body.append([repair] + [count(sum(1 for name in members if packet_region[name] == region)) for region in REGIONS]
                    + [count(len(members)), figure(sum(area[name] for name in members))])
    lines += table("Setup packet buffers by repair and channel", ["Repair"] + list(REGIONS) + ["total", "Area (um2)"],
                   body)
    body = []
    for leg in sorted({legs[name] for name in packet}):
        members = [name for name in packet if legs[name] == leg]
        body.append([leg] + [count(sum(1 for name in members if repairs[name] == repair)) for repair in kinds]
                    + [count(len(members))])
    lines += table("Setup packet buffers by the partitions that they drive", ["Drives"] + kinds + ["total"], body)
    lines += ["A packet buffer drives a bin partition's pins when the buffers and inverters below it reach that "
              "partition alone, and into u_broadcast when they reach no partition, which is the leg from the setup "
              "partition's pins to the broadcast register.", ""]

    body = []
    named_totals = [0.0, 0.0, 0.0]
    for region in REGIONS:
        if region == "rest of the core":
            rows_area = totals["rows"] - named_totals[0]
            cells, everything = totals["cells"] - named_totals[1], totals["all"] - named_totals[2]
            crowded, width = None, None
        else:
            rows_area, cells, everything, _ = fill.totals(region)
            named_totals = [total + value for total, value in zip(named_totals, (rows_area, cells, everything))]
            crowded, width = fill.crowded(region), widths[region]
        ratio = (lambda value: f"{100.0 * value / rows_area:.1f}%") if rows_area > 0 else (lambda value: "no rows")
        body.append((region, "" if width is None else f"{width:.3f}", figure(rows_area), figure(cells), ratio(cells),
                     ratio(everything), "" if crowded is None else f"{100.0 * crowded:.1f}%",
                     figure(region_added[region])))
    lines += table("Row fill by channel",
                   ("Region", "Width (um)", "Rows (um2)", "Cells (um2)", "Fill", "With fill and taps",
                    f"Rows over {100 * CROWDED:g}%", "Added buffers (um2)"), body)
    lines += [f"Cells are standard cells without fill, decaps and taps. Rows over {100 * CROWDED:g}% is the share of "
              f"the region's rows that lie in {WINDOW:g} um lengths of row whose cells and taps cover more than "
              f"{100 * CROWDED:g}% of them, counting lengths that hold at least {WINDOW / 2:g} um of row. It is not "
              "given for the rest of the core, which is what remains of the die outside the named channels."]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", required=True, choices=["base", "strip"],
                        help="revision of the top, which picks the setup partition's abstract")
    parser.add_argument("--lef", action="append", default=[],
                        help="partition abstract (default: those under build/)")
    parser.add_argument("--netlist", help="synthesized netlist (default: 1_synth.v beside the DEF)")
    parser.add_argument("-o", "--output", help="file to write (default: standard output)")
    parser.add_argument("def_file", help="placed or routed DEF of the top")
    arguments = parser.parse_args()
    try:
        text = census(arguments)
    except CensusError as error:
        print(f"repair_census: {error}", file=sys.stderr)
        return 1
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

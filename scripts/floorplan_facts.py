#!/usr/bin/env python3
"""Floorplan note of a top's final layout, as reStructuredText."""

import argparse
import glob
import os
import re
import subprocess
import sys

from pin_order import (EDGES, INTERFACES, PROJECT_DIR, LayoutError, heading, listed, paragraph, read_pins,
                       signal_rows, table)

PLATFORM_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM_DIR, "lef", "asap7_tech_1x_201209.lef")
CELL_LEFS = os.path.join(PLATFORM_DIR, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")
ROTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
CLOCK_CELLS = ("BUF", "INV", "HB", "ICG")
SUPPLY_USES = ("POWER", "GROUND")


def read_layer_directions(path):
    directions, layer = {}, None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and words[:1] == ["DIRECTION"]:
                directions[layer] = words[1].lower()
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
                layer = None
    return directions


def read_lef_masters(paths):
    """Size, pins (direction, use, layers and the box of their shapes) and blocked layers of each macro."""
    masters = {}
    for path in paths:
        name = master = pin = None
        in_obstruction = False
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    master = masters.setdefault(name, dict(size=None, pins={}, blocked=set()))
                elif master is None:
                    continue
                elif words[0] == "END":
                    if len(words) == 1:
                        in_obstruction = False
                    elif pin and words[1] == pin["name"]:
                        pin = None
                    elif words[1] == name:
                        name = master = pin = None
                        in_obstruction = False
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = master["pins"].setdefault(words[1], dict(name=words[1], direction=None, use="SIGNAL",
                                                                   layers=set(), box=None))
                elif words[0] == "OBS":
                    pin, in_obstruction = None, True
                elif words[0] == "LAYER" and in_obstruction:
                    master["blocked"].add(words[1])
                elif pin and words[0] == "LAYER":
                    pin["layers"].add(words[1])
                elif pin and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin and words[0] == "RECT":
                    x0, y0, x1, y1 = (float(value) for value in words[-4:])
                    box = pin["box"]
                    pin["box"] = (x0, y0, x1, y1) if box is None else \
                        (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
    return masters


def statements(handle):
    """DEF statements of one section, each as one string, until its END line."""
    current = []
    for line in handle:
        if line.startswith("END "):
            return
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(current) if len(current) > 1 else current[0]
            current = []


def segment_length(points):
    length, previous = 0.0, None
    for x, y in points:
        if previous is None:
            x, y = float(x), float(y)
        else:
            x = previous[0] if x == "*" else float(x)
            y = previous[1] if y == "*" else float(y)
            length += abs(x - previous[0]) + abs(y - previous[1])
        previous = (x, y)
    return length


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
WIRE = re.compile(r"(?:\+\s*ROUTED|NEW)\s+(\w+)\s+(?:(\d+)\s+)?(?:\+\s*SHAPE\s+(\w+)\s+)?(?:TAPER\s+)?((?:\(\s*[-\d*\s]+\)\s*)+)")


def read_layout(path):
    """Components, nets (connections, use and wire length per layer) and supply wiring of a routed DEF."""
    layout = dict(units=None, die=None, rows=0, components={}, nets={}, stripes=[])
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                layout["die"] = [float(value) for value in re.findall(r"-?\d+", line)][:4]
            elif line.startswith("ROW "):
                layout["rows"] += 1
            elif re.match(r"^COMPONENTS\s+\d+", line):
                for statement in statements(handle):
                    words = statement.split()
                    place = re.search(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
                    layout["components"][words[1]] = dict(
                        master=words[2], status=place.group(1) if place else None,
                        place=(float(place.group(2)), float(place.group(3)), place.group(4)) if place else None)
            elif re.match(r"^NETS\s+\d+", line):
                for statement in statements(handle):
                    head = statement.split(" + ", 1)[0]
                    name = head.split()[1]
                    use = re.search(r"\+\s*USE\s+(\w+)", statement)
                    lengths = {}
                    for match in WIRE.finditer(statement):
                        points = POINT.findall(match.group(4))
                        lengths[match.group(1)] = lengths.get(match.group(1), 0.0) + segment_length(points)
                    layout["nets"][name] = dict(
                        connections=re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head),
                        use=use.group(1) if use else "SIGNAL", lengths=lengths)
            elif re.match(r"^SPECIALNETS\s+\d+", line):
                for statement in statements(handle):
                    net = statement.split()[1]
                    for match in WIRE.finditer(statement):
                        points = POINT.findall(match.group(4))
                        if match.group(3) in ("STRIPE", "FOLLOWPIN") and len(points) == 2 and match.group(2):
                            layout["stripes"].append((net, match.group(1), float(match.group(2)), points, match.group(3)))
    if layout["units"] is None or layout["die"] is None:
        raise LayoutError(f"{path} has no UNITS or DIEAREA line")
    units = layout["units"]
    layout["die"] = [value / units for value in layout["die"]]
    for component in layout["components"].values():
        if component["place"]:
            x, y, orient = component["place"]
            component["place"] = (x / units, y / units, orient)
    for net in layout["nets"].values():
        net["lengths"] = {layer: length / units for layer, length in net["lengths"].items()}
    return layout


def read_block_places(path, names):
    """Origins in um of some instances of a DEF, read from its COMPONENTS section alone."""
    units, places = None, {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if len(words) > 2 and words[0] == "-" and words[1] in names:
                place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                places[words[1]] = (float(place.group(1)) / units, float(place.group(2)) / units)
    missing = sorted(set(names) - set(places))
    if missing:
        raise LayoutError(f"{path} does not place {', '.join(missing)}")
    return places


def block_box(layout, masters, name):
    component = layout["components"][name]
    width, height = masters[component["master"]]["size"]
    x, y, orient = component["place"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def bus_groups(names):
    """Pin names folded into buses, such as pkt_data[261:0]."""
    groups = {}
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault(base, []).append(index)
    folded = []
    for base, indices in groups.items():
        numbers = [index for index in indices if index is not None]
        folded.append(f"{base}[{max(numbers)}:{min(numbers)}]" if numbers else base)
    return folded


def pin_edges(master):
    """Signal pins and their layers on each edge of a macro's outline, by the edge nearest each pin."""
    width, height = master["size"]
    names = {edge: [] for edge in EDGES}
    layers = {edge: set() for edge in EDGES}
    for name, pin in sorted(master["pins"].items()):
        if pin["use"] in SUPPLY_USES or pin["box"] is None:
            continue
        x0, y0, x1, y1 = pin["box"]
        gaps = {"west": x0, "south": y0, "east": width - x1, "north": height - y1}
        edge = min(gaps, key=gaps.get)
        names[edge].append(name)
        layers[edge] |= pin["layers"]
    return {edge: (bus_groups(names[edge]), sorted(layers[edge])) for edge in EDGES if names[edge]}


def top_blocks(layout, masters):
    setup = [name for name, component in layout["components"].items() if component["master"] == "setup_partition"]
    bins = [name for name, component in layout["components"].items() if component["master"] == "bin_partition"]
    memories = sorted((name for name, component in layout["components"].items()
                       if component["master"].startswith("sram_")), key=lambda name: layout["components"][name]["place"][0])
    if len(setup) != 1 or len(bins) != 4:
        raise LayoutError("the layout does not hold one setup partition and four bin partitions")
    missing = sorted({layout["components"][name]["master"] for name in setup + bins + memories} - set(masters))
    if missing:
        raise LayoutError(f"no LEF for {', '.join(missing)}")
    return setup[0], sorted(bins, key=lambda name: (-block_box(layout, masters, name)[1], block_box(layout, masters, name)[0])), memories


def channel_rows(layout, masters, setup, bins):
    left, bottom, right, top = layout["die"]
    boxes = {name: block_box(layout, masters, name) for name in [setup] + bins}
    north_west, north_east, south_west, south_east = (boxes[name] for name in bins)
    partitions = list(boxes.values())
    return [
        ("west gap", f"die edge and {setup}", boxes[setup][0] - left),
        ("C1", f"{setup} and {bins[0]}, {bins[2]}", min(north_west[0], south_west[0]) - boxes[setup][2]),
        ("C2", f"{bins[0]}, {bins[2]} and {bins[1]}, {bins[3]}", min(north_east[0], south_east[0]) - max(north_west[2], south_west[2])),
        ("middle channel", f"{bins[2]}, {bins[3]} and {bins[0]}, {bins[1]}", min(north_west[1], north_east[1]) - max(south_west[3], south_east[3])),
        ("south strip", "die edge and the partitions", min(box[1] for box in partitions) - bottom),
        ("north margin", "partitions and die edge", top - max(box[3] for box in partitions)),
        ("east margin", "partitions and die edge", right - max(box[2] for box in partitions)),
    ]


def output_pins(masters, master):
    return [name for name, pin in masters.get(master, {}).get("pins", {}).items() if pin["direction"] == "OUTPUT"]


def net_index(layout, masters, input_ports):
    drivers, sinks, inputs = {}, {}, {}
    for name, net in layout["nets"].items():
        for owner, pin in net["connections"]:
            if owner == "PIN":
                if pin in input_ports:
                    drivers[name] = ("PIN", pin)
                continue
            master = layout["components"].get(owner, {}).get("master")
            if master is None:
                raise LayoutError(f"net {name} reaches {owner}, which is no component")
            if pin in output_pins(masters, master):
                drivers[name] = (owner, pin)
                inputs.setdefault(owner, {})["out"] = name
            else:
                sinks.setdefault(name, []).append((owner, pin))
                inputs.setdefault(owner, {})[pin] = name
    return drivers, sinks, inputs


def clock_tree(layout, masters, index, port):
    """Cells and sinks of the tree behind a clock port, through buffers, inverters and clock gates."""
    drivers, sinks, inputs = index
    start = next((name for name, driver in drivers.items() if driver == ("PIN", port)), None)
    if start is None:
        raise LayoutError(f"no net is driven by port {port}")
    tree = dict(net=start, buffers=0, gates=0, sinks=0, blocks=[], depth=0)
    pending, seen = [(start, 0)], set()
    while pending:
        net, depth = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for owner, pin in sinks.get(net, []):
            master = layout["components"][owner]["master"]
            output = inputs.get(owner, {}).get("out")
            if master.startswith(CLOCK_CELLS) and output and pin in ("A", "CLK"):
                tree["gates" if master.startswith("ICG") else "buffers"] += 1
                tree["depth"] = max(tree["depth"], depth + 1)
                pending.append((output, depth + 1))
            elif masters.get(master, {}).get("size") and not re.search(r"_ASAP7_75t_", master):
                tree["blocks"].append(owner)
            else:
                tree["sinks"] += 1
    return tree


def feed_of(layout, masters, index, block):
    """Cells between a block's clock pin and the tree buffer or port that feeds it, nearest the source first."""
    drivers, _, inputs = index
    net = inputs.get(block, {}).get("clk")
    if net is None:
        raise LayoutError(f"{block} has no net on its clk pin")
    cells = []
    while True:
        owner, _ = drivers.get(net, (None, None))
        if owner is None:
            raise LayoutError(f"net {net} has no driver")
        if owner == "PIN":
            return drivers[net][1], cells
        master = layout["components"][owner]["master"]
        if owner.startswith("clkbuf_") or not master.startswith(("BUF", "HB")):
            return owner, cells
        cells.insert(0, owner)
        net = inputs[owner].get("A")


def stripe_rows(layout):
    """Supply straps by layer and net: direction, width, count and pitch."""
    groups = {}
    units = layout["units"]
    for net, layer, width, points, shape in layout["stripes"]:
        (x0, y0), (x1, y1) = points[0][:2], points[1][:2]
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        vertical = x0 == x1
        centre = float(x0) / units if vertical else float(y0) / units
        group = groups.setdefault((layer, net), dict(vertical=vertical, widths=set(), centres=set(), shape=shape))
        group["widths"].add(round(width / units, 4))
        group["centres"].add(round(centre, 4))
    rows = []
    for (layer, net), group in sorted(groups.items(), key=lambda item: (int(re.sub(r"\D", "", item[0][0])), item[0][1])):
        centres = sorted(group["centres"])
        steps = [round(b - a, 3) for a, b in zip(centres, centres[1:])]
        pitch = max(set(steps), key=steps.count) if steps else None
        rows.append(dict(layer=layer, net=net, direction="north-south" if group["vertical"] else "east-west",
                         widths=sorted(group["widths"]), count=len(centres), pitch=pitch, first=centres[0],
                         last=centres[-1], rails=group["shape"] == "FOLLOWPIN"))
    return rows


def channel_straps(layout, boxes, setup, bins):
    """Full-height M7 straps off their net's regular pitch, by the channel that holds them."""
    units = layout["units"]
    height = layout["die"][3] - layout["die"][1]
    straps = {}
    for net, layer, width, points, shape in layout["stripes"]:
        (x0, y0), (x1, y1) = points[0][:2], points[1][:2]
        if layer != "M7" or x1 not in ("*", x0) or y1 == "*" or abs(float(y1) - float(y0)) / units < height / 2:
            continue
        straps.setdefault(net, set()).add((round(float(x0) / units, 3), round(width / units, 3)))
    channels = [("C1", boxes[setup][2], min(boxes[bins[0]][0], boxes[bins[2]][0])),
                ("C2", max(boxes[bins[0]][2], boxes[bins[2]][2]), min(boxes[bins[1]][0], boxes[bins[3]][0]))]
    added = []
    for net, group in sorted(straps.items()):
        width = max(strap_width for _, strap_width in group)
        centres = sorted(x for x, strap_width in group if strap_width == width)
        steps = [round(b - a, 3) for a, b in zip(centres, centres[1:])]
        pitch = max(set(steps), key=steps.count)
        phases = [round(x % pitch, 2) for x in centres]
        phase = max(set(phases), key=phases.count)
        for x, x_phase in zip(centres, phases):
            if x_phase == phase:
                continue
            for name, west, east in channels:
                if west < x < east:
                    added.append((x, net, name))
    return sorted(added)


def head_commit():
    try:
        result = subprocess.run(["git", "-C", PROJECT_DIR, "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise LayoutError(f"the commit can't be read: {error}")
    return result.stdout.strip()


def write_note(arguments, layout, masters, directions, pins_die, pins, base):
    design = arguments.design
    revision = design.split("-", 1)[-1]
    left, bottom, right, top = layout["die"]
    width, height = right - left, top - bottom
    components = layout["components"]
    setup, bins, memories = top_blocks(layout, masters)
    boxes = {name: block_box(layout, masters, name) for name in [setup] + bins + memories}
    rows = signal_rows(pins_die, pins)

    out = heading(f"Floorplan of {design}", "=")
    source = os.path.relpath(os.path.abspath(arguments.def_file), PROJECT_DIR)
    run = f" of {arguments.run}" if arguments.run else ""
    out += paragraph(f"Generated by scripts/floorplan_facts.py with ``{arguments.command}`` at commit {head_commit()} "
                     f"from the final layout {source}{run}. The sizes are derived in the binner specification, "
                     "section Floorplan, and are only quoted here.")
    out += paragraph(f"The {revision} revision of the binner top holds the setup partition ({setup}), the four bin "
                     f"partitions ({', '.join(sorted(bins))}) and the two record staging memories as fixed blocks. "
                     "The top's own logic is placed in the channels between them and in the south strip.")
    if arguments.picture:
        picture = os.path.relpath(os.path.abspath(arguments.picture), os.path.dirname(os.path.abspath(arguments.output or ".")))
        out += [f".. figure:: {picture}", f"   :width: 1000", "",
                f"   The routed {revision} top, signal wiring on M3 to M7 with the grid hidden.", ""]

    # outline
    out += heading("Outline", "-")
    site_count = round(width / 0.054)
    row_count = round(height / 0.27)
    text = (f"The die is {width:.3f} x {height:.3f} um, an aspect ratio of {width / height:.2f}:1, and the core is the "
            f"whole die: {site_count} sites of 0.054 um across and {row_count} rows of 0.27 um. ")
    if base and revision == "strip":
        cut = (base["die"][2] - base["die"][0]) - width
        text += (f"The east edge lies {cut:.3f} um ({round(cut / 0.054)} sites) west of the base revision's, over the "
                 "full height (binner specification, section Strip revision).")
    else:
        text += "The outline is that of the binner specification, section Floorplan."
    out += paragraph(text)

    # blocks
    out += heading("Blocks", "-")
    blocks = [setup] + bins + memories
    if all(components[name]["status"] == "FIXED" and components[name]["place"][2] == "N" for name in blocks):
        out += paragraph("Every block is fixed and unturned. Origins are the lower-left corners in um.")
    else:
        out += paragraph("Origins are the lower-left corners in um.")
    body = []
    for name in [setup] + bins + memories:
        component = components[name]
        x, y, orient = component["place"]
        size = masters[component["master"]]["size"]
        body.append((f"``{name}``", f"``{component['master']}``", f"{x:.3f}, {y:.3f}",
                     f"{size[0]:.3f} x {size[1]:.3f}", ROTATIONS.get(orient, orient)))
    out += table(("Instance", "Master", "Origin (um)", "Size (um)", "Orientation"), body) + [""]
    if base and revision == "strip":
        moves = {}
        for name in blocks:
            x, y, _ = components[name]["place"]
            base_x, base_y = base["places"][name]
            moves.setdefault((round(base_x - x, 3), round(base_y - y, 3)), []).append(name)
        parts = []
        for (west, south), names in sorted(moves.items()):
            subject = listed(names)
            if west == 0 and south == 0:
                parts.append(f"{subject} keep{'s' if len(names) == 1 else ''} {'its' if len(names) == 1 else 'their'} origin")
            else:
                parts.append(f"{subject} move{'s' if len(names) == 1 else ''} {west:.3f} um west"
                             + (f" and {south:.3f} um south" if south else ""))
        out += paragraph("Against the base revision, " + listed(parts) + ".")
    out += paragraph("The blocks' signal pins stand on these edges of their outlines:")
    body = []
    for master_name in sorted({components[name]["master"] for name in [setup] + bins + memories}):
        for edge, (groups, layers) in pin_edges(masters[master_name]).items():
            body.append((f"``{master_name}``", edge, ", ".join(layers), ", ".join(groups)))
    out += table(("Master", "Edge", "Layer", "Pins"), body) + [""]
    memory_top = max(boxes[name][3] for name in memories)
    out += paragraph(f"The staging memories stand in the south strip at x = {boxes[memories[0]][0]:.3f} and "
                     f"{boxes[memories[-1]][0]:.3f} um, east of C2, with their pins on the north edge facing the "
                     f"{min(boxes[name][1] for name in bins) - memory_top:.3f} um of rows above them, beside the record "
                     "merge. The bin partitions' banks and the setup partition's FIFO "
                     "memories are inside the partitions' own layouts.")

    # channels
    out += heading("Channels", "-")
    channels = channel_rows(layout, masters, setup, bins)
    out += paragraph("Each channel between blocks may be at most 10 um wide (binner specification, section Floorplan). "
                     "The middle channel west of C2 has no rows and carries the packet to the east column of bin "
                     "partitions. The west gap keeps its rows for the hold cells of the triangle inputs.")
    out += table(("Gap", "Between", "Width (um)"), [(name, between, f"{gap:.3f}") for name, between, gap in channels],
                 "llr") + [""]

    # pins
    out += heading("Pins", "-")
    summary = []
    for edge in EDGES:
        for interface in [title for title, _, _ in INTERFACES]:
            group = [row for row in rows if row["edge"] == edge and row["interface"] == interface]
            if group:
                along = [row["along"] for row in group]
                summary.append((edge, interface, len(group), ", ".join(sorted({row["layer"] for row in group})),
                                f"{min(along):.3f} to {max(along):.3f}"))
    out += table(("Edge", "Interface", "Pins", "Layer", "Along the edge (um)"), summary, "llrll") + [""]
    west_gap = channels[0][2]
    axi = [row["along"] for row in rows if row["interface"] == "AXI4 write master"]
    east = [row for row in rows if row["edge"] == "east"]
    ring_top = max(row["along"] for row in east if row["interface"] == "Register ring")
    sideband = [row["along"] for row in east if row["interface"] == "Command processor sideband"]
    north = [row["along"] for row in rows if row["edge"] == "north"]
    c1 = (boxes[setup][2], min(boxes[bins[0]][0], boxes[bins[2]][0]))
    south_strip = channels[4][2]
    out += paragraph(f"The triangle pins enter on M4 at the heights of the setup partition's own triangle pins, "
                     f"across the {west_gap:.3f} um west gap, because data flows from west to east and a port cannot "
                     "stand on an edge that a block covers. The AXI pins stand on the south edge under the AXI master, "
                     f"at x = {min(axi):.3f} to {max(axi):.3f} um, {boxes[memories[0]][0] - max(axi):.3f} um west of "
                     "the staging memories. Right beside the memories, the master, their pins and the mouth of C2 "
                     "had met in the same routing cells.")
    out += paragraph(f"The east pins stay within the south strip ({south_strip:.3f} um high), with the register ring "
                     "below the sideband, so that the strip revision can keep their heights: the register ring from "
                     f"{min(row['along'] for row in east):.3f} "
                     f"to {ring_top:.3f} um and the command processor sideband from {min(sideband):.3f} to "
                     f"{max(sideband):.3f} um. The clock, reset and scan pins stand on the north edge at x = "
                     f"{min(north):.3f} to {max(north):.3f} um, over C1 ({c1[0]:.3f} to {c1[1]:.3f} um), where C1 of "
                     "both revisions overlaps, so both keep them at one place. The top row under them has no cells, "
                     "because the pins' M5 shapes on the die's edge keep that row's rail from its vias, and the same "
                     "holds for the bottom row under the AXI pins.")
    out += paragraph(f"Every pin, in order along its edge, is listed in the pin order of {design}.")

    # routing layers
    out += heading("Routing layers", "-")
    lengths = {}
    for net in layout["nets"].values():
        kind = "clock" if net["use"] == "CLOCK" else "signal"
        for layer, length in net["lengths"].items():
            lengths.setdefault(layer, {"signal": 0.0, "clock": 0.0})[kind] += length
    partition_masters = sorted({components[name]["master"] for name in [setup] + bins})
    partition_layers = sorted({layer for name in partition_masters for layer in masters[name]["blocked"]
                               if re.fullmatch(r"M\d", layer)}, key=lambda layer: int(layer[1:]))
    partition_pins = sorted({layer for name in partition_masters for pin in masters[name]["pins"].values()
                             if pin["use"] not in SUPPLY_USES for layer in pin["layers"]})
    partition_supply = sorted({layer for name in partition_masters for pin in masters[name]["pins"].values()
                               if pin["use"] in SUPPLY_USES for layer in pin["layers"] if layer.startswith("M")},
                              key=lambda layer: int(layer[1:]))
    out += paragraph(f"The partitions route on {partition_layers[0]} to {partition_layers[-1]}, with their signal pins "
                     f"on {listed(partition_pins)} and their supply pins up to {partition_supply[-1]}. Their abstracts "
                     "leave the top the M6 tracks between their straps outside their memories. The top routes signals "
                     "on M2 to M7 and keeps M8 and M9 for its grid (binner specification, section Floorplan). The top's "
                     "routed wire, read from the layout:")
    body = [(layer, directions.get(layer, "-"), f"{values['signal'] / 1000:.3f}", f"{values['clock'] / 1000:.3f}")
            for layer, values in sorted(lengths.items(), key=lambda item: int(re.sub(r"\D", "", item[0])))
            if values["signal"] + values["clock"] >= 0.5]
    out += table(("Layer", "Direction", "Signal (mm)", "Clock (mm)"), body, "llrr") + [""]

    # power grid
    out += heading("Power grid", "-")
    straps = stripe_rows(layout)
    text = ("The top has M1 rails in its channels and the south strip, M7 straps every 5.4 um that drop to the "
            "rails and to the partitions' M6 straps, and an M8 and M9 mesh above them. ")
    added = channel_straps(layout, boxes, setup, bins)
    if added:
        text += ("A channel between partitions that holds a single M7 strap of one net gets a second strap of that "
                 "net, at least 2 um from the partitions' edges, because the rails at the channel's far end ran up to "
                 "4.5 um from their only stack. This layout has " + listed([f"{net} at x = {x:.3f} um in {name}"
                                                                         for x, net, name in added]) + ". ")
    text += ("Positions are strap centres in um, x for straps that run north to south and y for those that run east "
             "to west.")
    out += paragraph(text)
    body = [(row["layer"], row["net"], "rails" if row["rails"] else row["direction"], "/".join(f"{w:.3f}" for w in row["widths"]),
             row["count"], f"{row['pitch']:.3f}" if row["pitch"] else "-", f"{row['first']:.3f}", f"{row['last']:.3f}")
            for row in straps]
    out += table(("Layer", "Net", "Runs", "Width (um)", "Count", "Pitch (um)", "First", "Last"), body, "lllrrrrr") + [""]
    top_layer = max((row["layer"] for row in straps), key=lambda layer: int(layer[1:]))
    feeds = [row for row in straps if row["layer"] == top_layer]
    out += paragraph(f"The {top_layer} straps are the block's supply pins, and the chip's grid must feed every one of "
                     "them: " + listed([f"{row['count']} of {row['net']} from x = {row['first']:.3f} to "
                                        f"{row['last']:.3f} um every {row['pitch']:.3f} um" for row in feeds])
                     + ". The block's static drop is measured from them, and its share of the drop limit is given in "
                     "the binner specification, section Power.")

    # clocks
    out += heading("Clock entry", "-")
    index = net_index(layout, masters, {row["name"] for row in rows if row["direction"] == "in"})
    body = []
    trees = {}
    for port in ("clk", "ring_clk"):
        pin = next(row for row in rows if row["name"] == port)
        tree = trees[port] = clock_tree(layout, masters, index, port)
        root = next((owner for owner, _ in index[1].get(tree["net"], []) if owner.startswith("clkbuf_0")), None)
        if root is None:
            raise LayoutError(f"no root buffer on net {tree['net']}")
        x, y, _ = components[root]["place"]
        pin_x, pin_y = (pin["along"], top - pin["offset"]) if pin["edge"] == "north" else (None, None)
        distance = f"{abs(x - pin_x) + abs(y - pin_y):.1f}" if pin_x is not None else "-"
        body.append((f"``{port}``", f"{pin['edge']}, {pin['layer']}, {pin['along']:.3f}", f"``{root}``",
                     f"{x:.3f}, {y:.3f}", distance, tree["buffers"], tree["gates"], tree["sinks"], len(tree["blocks"]),
                     tree["depth"]))
    out += paragraph("Each tree starts at a root buffer near its clock pin. The pin is given by its edge, layer and "
                     "place along the edge, and the distance to the root buffer is measured along x and y. The counts "
                     "run from the pin to the sinks, through buffers and clock gates, and the blocks are the partitions "
                     "and the staging memories:")
    out += table(("Clock", "Pin (um)", "Root buffer", "Root at (um)", "Distance (um)", "Buffers", "Gates", "Sinks",
                  "Blocks", "Levels"), body, "llllrrrrrr") + [""]
    leaves = {}
    for name, component in components.items():
        if name.startswith("clkbuf_leaf_"):
            leaves[component["master"]] = leaves.get(component["master"], 0) + 1
    if leaves:
        out += paragraph("The trees' leaf buffers, which drive the registers, are "
                         + listed([f"{count} {master}" for master, count in sorted(leaves.items(), key=lambda item: -item[1])])
                         + ". The tree builder is given nothing smaller than BUFx8 at the top, because a BUFx4 leaf had "
                         "left the clock slew at its registers over the limit at TT.")
    body = []
    for block in [setup] + bins + memories:
        source, cells = feed_of(layout, masters, index, block)
        first = components[cells[0]]["place"] if cells else None
        body.append((f"``{block}``", f"``{source}``", len(cells), f"{first[0]:.3f}, {first[1]:.3f}" if first else "-"))
    text = ("Each partition's clock pin is fed by a chain of its own that starts beside a tree buffer or at the "
            "clock port, with repeaters and delay buffers toward the pin (binner specification, section Clock trees).")
    memory_feeds = {(row[1], row[3]) for row in body if row[0].strip("`") in memories}
    if len(memory_feeds) == 1:
        text += " The staging memories share one feed."
    out += paragraph(text)
    out += table(("Clock pin of", "Fed from", "Cells", "First cell (um)"), body, "llrl") + [""]
    if not trees["ring_clk"]["blocks"]:
        out += paragraph("No block sees ``ring_clk``, whose tree ends at the top's own ring node.")
    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", help="reStructuredText file, standard output if left out")
    parser.add_argument("--design", default="binner-base", help="name of the top and revision, such as binner-strip")
    parser.add_argument("--run", help="run of the records that built the layout")
    parser.add_argument("--lef", action="append", default=[], help="partition abstract")
    parser.add_argument("--base", help="final layout of the base revision, for the strip's cut")
    parser.add_argument("--picture", help="routed picture to show")
    parser.add_argument("--command", default="make floorplan-notes", help="command that writes the file")
    arguments = parser.parse_args()

    try:
        if len(arguments.lef) < 2:
            raise LayoutError("both partitions' abstracts are needed (--lef)")
        lefs = sorted(glob.glob(CELL_LEFS)) + sorted(glob.glob(os.path.join(PROJECT_DIR, "macros", "*.lef"))) + arguments.lef
        masters = read_lef_masters(lefs)
        directions = read_layer_directions(TECH_LEF)
        layout = read_layout(arguments.def_file)
        pins_die, pins = read_pins(arguments.def_file)
        base = None
        if arguments.base:
            setup, bins, memories = top_blocks(layout, masters)
            base = dict(die=read_pins(arguments.base)[0],
                        places=read_block_places(arguments.base, [setup] + bins + memories))
        text = write_note(arguments, layout, masters, directions, pins_die, pins, base)
    except (LayoutError, OSError) as error:
        print(f"floorplan_facts: {error}", file=sys.stderr)
        return 1

    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

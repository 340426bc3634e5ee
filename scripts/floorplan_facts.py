#!/usr/bin/env python3
"""Floorplan note of a top's final layout, as reStructuredText."""

import argparse
import glob
import os
import re
import subprocess
import sys

from pin_order import (PROJECT_DIR, LayoutError, heading, listed, paragraph, read_pins, signal_rows,
                       supply_rows, table)

PLATFORM_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = os.path.join(PLATFORM_DIR, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")
ROTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
CLOCK_CELLS = ("BUF", "INV", "HB", "ICG")
SUPPLY_USES = ("POWER", "GROUND")
SHORT_INTERFACES = {"Command processor sideband": "Sideband", "Clocks": "Clock, reset, scan",
                    "Resets": "Clock, reset, scan", "Scan": "Clock, reset, scan"}


def read_lef_masters(paths):
    """Size, pins (direction, use and layers) and blocked layers of each macro."""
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
                                                                   layers=set()))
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


def block_box(layout, masters, name):
    component = layout["components"][name]
    width, height = masters[component["master"]]["size"]
    x, y, orient = component["place"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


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


def channel_gaps(layout, masters, setup, bins):
    """Widths in um of the gaps between the blocks, with the bin partitions ordered north-west to south-east."""
    left, bottom = layout["die"][:2]
    boxes = {name: block_box(layout, masters, name) for name in [setup] + bins}
    north_west, north_east, south_west, south_east = (boxes[name] for name in bins)
    return {
        "west gap": boxes[setup][0] - left,
        "C1": min(north_west[0], south_west[0]) - boxes[setup][2],
        "C2": min(north_east[0], south_east[0]) - max(north_west[2], south_west[2]),
        "middle channel": min(north_west[1], north_east[1]) - max(south_west[3], south_east[3]),
        "south strip": min(box[1] for box in boxes.values()) - bottom,
    }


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


def grid_layers(layout):
    """Pitch of each net's supply straps by layer, or None for rails."""
    units = layout["units"]
    centres = {}
    for net, layer, _, points, shape in layout["stripes"]:
        (x0, y0), (x1, y1) = points[0][:2], points[1][:2]
        vertical = x1 in ("*", x0)
        centres.setdefault(layer, {}).setdefault(net, set()).add(
            None if shape == "FOLLOWPIN" else round(float(x0 if vertical else y0) / units, 3))
    pitches = {}
    for layer, nets in centres.items():
        steps = [round(b - a, 3) for group in nets.values() if None not in group
                 for a, b in zip(sorted(group), sorted(group)[1:])]
        pitches[layer] = max(set(steps), key=steps.count) if steps else None
    return dict(sorted(pitches.items(), key=lambda item: int(re.sub(r"\D", "", item[0]))))


def head_commit():
    try:
        result = subprocess.run(["git", "-C", PROJECT_DIR, "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise LayoutError(f"the commit can't be read: {error}")
    return result.stdout.strip()


def write_note(arguments, layout, masters, pins_die, pins, base):
    design = arguments.design
    revision = design.split("-", 1)[-1]
    left, bottom, right, top = layout["die"]
    width, height = right - left, top - bottom
    components = layout["components"]
    setup, bins, memories = top_blocks(layout, masters)
    blocks = [setup] + bins + memories
    boxes = {name: block_box(layout, masters, name) for name in blocks}
    rows = signal_rows(pins_die, pins)

    out = heading(f"Floorplan of {design}", "=")
    source = os.path.relpath(os.path.abspath(arguments.def_file), PROJECT_DIR)
    run = f" of {arguments.run}" if arguments.run else ""
    out += paragraph(f"Generated by scripts/floorplan_facts.py with ``{arguments.command}`` at commit {head_commit()} "
                     f"from {source}{run}. The sizes are derived in the binner specification, section Floorplan.")
    if arguments.picture:
        picture = os.path.relpath(os.path.abspath(arguments.picture), os.path.dirname(os.path.abspath(arguments.output or ".")))
        out += [f".. figure:: {picture}", "   :width: 1000", "",
                f"   The routed {revision} top, signal wiring on M3 to M7 with the grid hidden.", ""]

    # outline
    out += heading("Outline", "-")
    text = f"The die and the core are {width:.3f} x {height:.3f} um, an aspect ratio of {width / height:.2f}:1."
    if base and revision == "strip":
        cut = (base["die"][2] - base["die"][0]) - width
        text += (f" Its east edge lies {cut:.3f} um ({round(cut / 0.054)} sites) west of the base revision's, over "
                 "the full height.")
    out += paragraph(text)

    # blocks
    out += heading("Blocks", "-")
    orients = {ROTATIONS.get(components[name]["place"][2], components[name]["place"][2]) for name in blocks}
    same = len(orients) == 1
    fixed = all(components[name]["status"] == "FIXED" for name in blocks)
    out += paragraph(("Every block is fixed" if fixed else "The blocks are placed")
                     + (f" and placed {next(iter(orients))}" if same else "") + ".")
    body = []
    for name in blocks:
        x, y, orient = components[name]["place"]
        size = masters[components[name]["master"]]["size"]
        body.append((name, f"{x:.3f}, {y:.3f}", f"{size[0]:.3f} x {size[1]:.3f}")
                    + (() if same else (ROTATIONS.get(orient, orient),)))
    out += table(("Block", "Lower left (um)", "Size (um)") + (() if same else ("Orientation",)), body) + [""]

    # channels
    out += heading("Channels", "-")
    gaps = channel_gaps(layout, masters, setup, bins)
    out += paragraph(f"C1 lies between {setup} and the west bin partitions, C2 between the bin columns and the middle "
                     f"channel between the bin rows. They are {gaps['C1']:.3f}, {gaps['C2']:.3f} and "
                     f"{gaps['middle channel']:.3f} um wide, and the south strip {gaps['south strip']:.3f} um, within "
                     f"the 10 um limit. The west gap is {gaps['west gap']:.3f} um.")

    # pins
    out += heading("Pins", "-")
    summary = {}
    for row in rows:
        interface = SHORT_INTERFACES.get(row["interface"], row["interface"])
        summary.setdefault((row["edge"], interface), []).append(row)
    body = [(edge, interface, len(group), ", ".join(sorted({row["layer"] for row in group})),
             f"{min(row['along'] for row in group):.3f} to {max(row['along'] for row in group):.3f}")
            for (edge, interface), group in summary.items()]
    out += table(("Edge", "Interface", "Pins", "Layer", "Along (um)"), body, "llrll") + [""]
    axi = [row["along"] for row in rows if row["interface"] == "AXI4 write master"]
    east = [row["along"] for row in rows if row["edge"] == "east"]
    c1 = (boxes[setup][2], min(boxes[bins[0]][0], boxes[bins[2]][0]))
    out += paragraph("Each interface faces its neighbour: the geometry front end (west), the memory fabric (south), "
                     "the command processor and register ring (east), and clock and test distribution (north). The triangle pins face the setup partition's own across the west gap, since no port "
                     "can stand on a block's edge. The AXI pins stand under the AXI master, "
                     f"{boxes[memories[0]][0] - max(axi):.3f} um west of the staging memories, away from their pins and the "
                     "mouth of C2, which had crowded the same routing cells. The east pins "
                     f"stay below the partitions, in the south strip (up to {max(east):.3f} um), so that the strip "
                     f"revision keeps their heights. The north pins stand over C1 ({c1[0]:.3f} to {c1[1]:.3f} um), "
                     f"where C1 of both revisions overlaps. The pin order of {design} lists every pin.")

    # layers
    out += heading("Layers", "-")
    partition_masters = sorted({components[name]["master"] for name in [setup] + bins})
    partition_layers = sorted({layer for name in partition_masters for layer in masters[name]["blocked"]
                               if re.fullmatch(r"M\d", layer)}, key=lambda layer: int(layer[1:]))
    partition_pins = sorted({layer for name in partition_masters for pin in masters[name]["pins"].values()
                             if pin["use"] not in SUPPLY_USES for layer in pin["layers"]})
    partition_supply = sorted({layer for name in partition_masters for pin in masters[name]["pins"].values()
                               if pin["use"] in SUPPLY_USES for layer in pin["layers"] if layer.startswith("M")},
                              key=lambda layer: int(layer[1:]))
    signal_layers = sorted({layer for net in layout["nets"].values() for layer, length in net["lengths"].items()
                            if length >= 0.5}, key=lambda layer: int(re.sub(r"\D", "", layer)))
    grid = grid_layers(layout)
    rails = [layer for layer, pitch in grid.items() if pitch is None]
    straps = {layer: f"{pitch:.1f}" for layer, pitch in grid.items() if pitch is not None}
    out += paragraph(f"The partitions route on {partition_layers[0]} to {partition_layers[-1]}, with signal pins on "
                     f"{listed(partition_pins)} and supply pins on {partition_supply[-1]}. The top routes on {signal_layers[0]} to {signal_layers[-1]}, with {listed(rails)} "
                     f"rails and each net's {listed(list(straps))} straps every {listed(list(straps.values()))} um.")

    # supply
    out += heading("Supply", "-")
    feeds, _ = supply_rows(pins, pins_die)
    out += paragraph(f"The block's supply pins are its {feeds[0]['layer']} straps, "
                     + listed(sorted({f"{strap_width:.3f}" for strap in feeds for strap_width in strap["widths"]}))
                     + " um wide every " + listed(sorted({f"{pitch:.3f}" for strap in feeds for pitch in strap["pitches"]}))
                     + " um, and the chip's grid must feed every one of them: "
                     + listed([f"{strap['count']} of {strap['net']} from x = {strap['first']:.3f} to {strap['last']:.3f} um "
                               f"(y = {strap['bottom']:.3f} to {strap['top']:.3f} um)" for strap in feeds]) + ".")

    # clocks
    out += heading("Clock entry", "-")
    index = net_index(layout, masters, {row["name"] for row in rows if row["direction"] == "in"})
    sentences = []
    last = None
    for port in ("clk", "ring_clk"):
        pin = next(row for row in rows if row["name"] == port)
        tree = clock_tree(layout, masters, index, port)
        # the strip's root may stand behind delay buffers of its own at the pin
        net, delays, root = tree["net"], 0, None
        while root is None:
            loads = index[1].get(net, [])
            root = next((owner for owner, _ in loads if owner.startswith("clkbuf_0")), None)
            if root is None and len(loads) == 1 and loads[0][0].startswith("clock_root_delay_"):
                net = index[2].get(loads[0][0], {}).get("out")
                delays += 1
            elif root is None:
                raise LayoutError(f"no root buffer on net {tree['net']}")
        x, y, _ = components[root]["place"]
        pin_x, pin_y = {"north": (pin["along"], top - pin["offset"]), "south": (pin["along"], bottom + pin["offset"]),
                        "west": (left + pin["offset"], pin["along"]), "east": (right - pin["offset"], pin["along"])}[pin["edge"]]
        reached = [f"{tree['sinks']:,} registers"]
        if tree["gates"]:
            reached.append(f"{tree['gates']} clock gates")
        if tree["blocks"]:
            reached.append(f"{len(tree['blocks'])} blocks")
        entry = (pin["edge"], pin["layer"])
        where = f"on the {pin['edge']} edge at {pin['along']:.3f} um ({pin['layer']})" if entry != last else f"at {pin['along']:.3f} um"
        last = entry
        behind = f" behind {delays} delay buffers" if delays else ""
        sentences.append(f"``{port}`` enters {where}, {abs(x - pin_x) + abs(y - pin_y):.1f} um from its root buffer{behind} at "
                         f"({x:.3f}, {y:.3f}) um, and reaches {listed(reached)} through {tree['depth']} levels.")
    cells = {block: feed_of(layout, masters, index, block) for block in [setup] + bins + memories}
    partition_cells = sorted(len(chain) for name, (_, chain) in cells.items() if name not in memories)
    text = (" ".join(sentences) + f" Each partition's clock pin has a feed of its own of {partition_cells[0]} to "
            f"{partition_cells[-1]} cells")
    memory_feeds = {(source, len(chain)) for name, (source, chain) in cells.items() if name in memories}
    if len(memory_feeds) == 1:
        source, count = memory_feeds.pop()
        text += f", and the staging memories' pins share {count} cell{'s' if count != 1 else ''} behind ``{source}``"
    out += paragraph(text + ".")
    return "\n".join(out).rstrip() + "\n"


def kept_section(path, title):
    """The section TITLE of an earlier output, from its heading to the next heading of its level or the end."""
    if not path or not os.path.exists(path):
        raise LayoutError(f"--keep {title} needs the output file, which holds that section")
    with open(path) as handle:
        lines = handle.read().splitlines()
    rule = "-" * len(title)
    starts = [index for index in range(len(lines) - 1) if lines[index] == title and lines[index + 1] == rule]
    if len(starts) != 1:
        raise LayoutError(f"{path} holds {len(starts)} sections titled {title}, not one")
    end = len(lines)
    for index in range(starts[0] + 2, len(lines) - 1):
        if lines[index] and re.fullmatch(r"-+", lines[index + 1]) and len(lines[index + 1]) == len(lines[index]):
            end = index
            break
    return "\n".join(lines[starts[0]:end]).rstrip() + "\n"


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
    parser.add_argument("--keep", metavar="TITLE",
                        help="hand-written section of the output file, kept as it stands at the end of the new one")
    arguments = parser.parse_args()

    try:
        if len(arguments.lef) < 2:
            raise LayoutError("both partitions' abstracts are needed (--lef)")
        lefs = sorted(glob.glob(CELL_LEFS)) + sorted(glob.glob(os.path.join(PROJECT_DIR, "macros", "*.lef"))) + arguments.lef
        masters = read_lef_masters(lefs)
        layout = read_layout(arguments.def_file)
        pins_die, pins = read_pins(arguments.def_file)
        base = dict(die=read_pins(arguments.base)[0]) if arguments.base else None
        text = write_note(arguments, layout, masters, pins_die, pins, base)
        if arguments.keep:
            text += "\n" + kept_section(arguments.output, arguments.keep)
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

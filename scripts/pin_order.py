#!/usr/bin/env python3
"""Pin order of a top's final layout, by edge, as reStructuredText."""

import argparse
import os
import re
import sys
import textwrap

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# interfaces by port name, as the binner interface document groups them
INTERFACES = [
    ("Triangle input", ("tri_",), ()),
    ("AXI4 write master", ("axi_",), ()),
    ("Command processor sideband", ("cp_",), ()),
    ("Register ring", ("ring_in_", "ring_out_"), ()),
    ("Clocks", (), ("clk", "ring_clk")),
    ("Resets", (), ("rst_n", "ring_rst_n")),
    ("Scan", ("scan_",), ()),
]
EDGES = ("west", "south", "east", "north")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}
PLACEMENTS = ("PLACED", "FIXED", "COVER")
# a pin's row in an edge's table: order, port, interface, direction, layer and place
PIN_ROW = re.compile(r"^\s+\d+\s+``")
COMPARISON_LINES = ("pins as in the base revision", "east pins in the base revision's order", " misses")


class LayoutError(Exception):
    pass


def base_name(port):
    return port.split("[", 1)[0]


def interface_of(port):
    name = base_name(port)
    matches = [title for title, prefixes, names in INTERFACES if name in names or name.startswith(prefixes)]
    if len(matches) != 1:
        found = f"{len(matches)} interfaces ({', '.join(matches)})" if matches else "no interface"
        raise LayoutError(f"port {port} maps to {found} of the binner interface document")
    return matches[0]


def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]


def read_header_and_pins(path):
    """Units, die box and the PINS section's statements of a DEF, without reading its nets."""
    units = die = None
    statements, current, in_pins = [], [], False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif re.match(r"^PINS\s+\d+\s*;", line):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                current.append(line.strip())
                if line.rstrip().endswith(";"):
                    statements.append(" ".join(current))
                    current = []
    if units is None or die is None:
        raise LayoutError(f"{path} has no UNITS or DIEAREA line")
    if not in_pins:
        raise LayoutError(f"{path} has no PINS section")
    if len(die) != 4:
        raise LayoutError(f"{path}: only a rectangular DIEAREA is read")
    return units, [value / units for value in die], statements


def parse_pin(statement, units):
    """One DEF pin: name, net, direction, use and its shapes as (layer, x0, y0, x1, y1) in um."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if not tokens or tokens[0] != "-":
        raise LayoutError(f"unread PINS statement: {statement[:60]}")
    pin = dict(name=tokens[1], direction=None, use="SIGNAL", shapes=[])
    ports, index = [[]], 2
    placement = None
    while index < len(tokens):
        token = tokens[index]
        if token == "DIRECTION":
            pin["direction"] = tokens[index + 1]
        elif token == "USE":
            pin["use"] = tokens[index + 1]
        elif token == "PORT":
            if ports[-1] or placement:
                ports.append([])
            placement = None
        elif token == "LAYER":
            layer = tokens[index + 1]
            numbers = []
            index += 2
            while len(numbers) < 4:
                if tokens[index] in ("(", ")"):
                    pass
                elif re.fullmatch(r"-?\d+", tokens[index]):
                    numbers.append(float(tokens[index]))
                elif tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 1
                else:
                    raise LayoutError(f"pin {pin['name']}: unread LAYER shape near {tokens[index]}")
                index += 1
            ports[-1].append([layer] + numbers)
            continue
        elif token in ("POLYGON", "VIA"):
            raise LayoutError(f"pin {pin['name']}: {token} shapes are not read")
        elif token in PLACEMENTS:
            x, y = float(tokens[index + 2]), float(tokens[index + 3])
            orient = tokens[index + 5]
            placement = (x, y, orient)
            for shape in ports[-1]:
                corners = [transform(shape[1], shape[2], orient), transform(shape[3], shape[4], orient)]
                xs = [x + corner[0] for corner in corners]
                ys = [y + corner[1] for corner in corners]
                pin["shapes"].append((shape[0], min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
            index += 6
            continue
        index += 1
    if not pin["shapes"]:
        raise LayoutError(f"pin {pin['name']} has no placed shape")
    return pin


def read_pins(path):
    units, die, statements = read_header_and_pins(path)
    return die, [parse_pin(statement, units) for statement in statements]


def edge_place(pin, die):
    """Edge, centre along it and the centre's distance from it, in um, of a pin that touches the die's edge."""
    left, bottom, right, top = die
    x0 = min(shape[1] for shape in pin["shapes"])
    y0 = min(shape[2] for shape in pin["shapes"])
    x1 = max(shape[3] for shape in pin["shapes"])
    y1 = max(shape[4] for shape in pin["shapes"])
    gaps = {"west": x0 - left, "south": y0 - bottom, "east": right - x1, "north": top - y1}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > 0.0005:
        raise LayoutError(f"pin {pin['name']} does not touch the die's edge ({gaps[edge]:.3f} um from the {edge} edge)")
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    along = y if edge in ("west", "east") else x
    offset = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}[edge]
    return edge, along, offset


def signal_rows(die, pins):
    rows = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge, along, offset = edge_place(pin, die)
        layers = sorted({shape[0] for shape in pin["shapes"]})
        rows.append(dict(name=pin["name"], interface=interface_of(pin["name"]), edge=edge, along=along,
                         offset=offset, layer="+".join(layers),
                         direction=DIRECTIONS.get(pin["direction"], pin["direction"] or "-")))
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), round(row["along"], 4), row["name"]))
    return rows


def supply_rows(pins, die):
    """Top-layer straps of each supply net, and the count of its other pin shapes by layer."""
    straps, others = [], {}
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        top = max((shape[0] for shape in pin["shapes"]), key=lambda layer: int(re.sub(r"\D", "", layer) or 0))
        shapes = [shape for shape in pin["shapes"] if shape[0] == top]
        centres = sorted((shape[1] + shape[3]) / 2 for shape in shapes)
        widths = sorted({round(shape[3] - shape[1], 4) for shape in shapes})
        pitches = sorted({round(b - a, 4) for a, b in zip(centres, centres[1:])})
        straps.append(dict(net=pin["name"], layer=top, count=len(shapes), widths=widths, pitches=pitches,
                           first=centres[0], last=centres[-1],
                           bottom=min(shape[2] for shape in shapes), top=max(shape[4] for shape in shapes)))
        for shape in pin["shapes"]:
            if shape[0] != top:
                count, edges = others.setdefault(pin["name"], {}).get(shape[0], (0, []))
                edge = edge_place(dict(name=pin["name"], shapes=[shape]), die)[0]
                others[pin["name"]][shape[0]] = (count + 1, edges if edge in edges else sorted(edges + [edge], key=EDGES.index))
    return straps, others


def same_pins(final, placed):
    """Signal pins that differ in layer or shape between two layouts of one design."""
    def shapes(pins):
        return {pin["name"]: sorted((shape[0],) + tuple(round(value, 4) for value in shape[1:]) for shape in pin["shapes"])
                for pin in pins if pin["use"] not in ("POWER", "GROUND")}
    final_shapes, placed_shapes = shapes(final), shapes(placed)
    return sorted(name for name in set(final_shapes) | set(placed_shapes)
                  if final_shapes.get(name) != placed_shapes.get(name))


def read_comparison(path):
    """The command and the pin lines of a floorplan check run saved with its command on the first line."""
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not lines or not lines[0].startswith("$ "):
        raise LayoutError(f"{path} does not begin with the command that made it")
    quoted = [lines[0]]
    for key in COMPARISON_LINES:
        found = [line for line in lines[1:] if key in line]
        if not found:
            raise LayoutError(f"{path} has no line with '{key.strip()}'")
        quoted.append(found[-1])
    return quoted


def table(headers, rows, align=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).rjust(width) if align and align[index] == "r" else str(cell).ljust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule]


def paragraph(text):
    # keeps inline literals on one line
    protected = re.sub(r"``[^`]+``", lambda match: match.group(0).replace(" ", "\0"), text)
    return [line.replace("\0", " ") for line in textwrap.wrap(protected, 100, break_on_hyphens=False)] + [""]


def listed(words):
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


def heading(text, mark):
    return [text, mark * len(text), ""]


def span(values):
    return f"{min(values):.3f} to {max(values):.3f}"


def write_rst(arguments, die, rows, straps, others, comparison):
    left, bottom, right, top = die
    revision = arguments.design.split("-", 1)[-1]
    out = heading(f"Pin order of {arguments.design}", "=")
    source = os.path.relpath(os.path.abspath(arguments.def_file), PROJECT_DIR)
    run = f" of {arguments.run}" if arguments.run else ""
    out += paragraph(f"Generated by scripts/pin_order.py with ``{arguments.command}`` from the final layout "
                     f"{source}{run}.")

    counts = {edge: [row for row in rows if row["edge"] == edge] for edge in EDGES}
    out += paragraph(f"The {revision} revision of the binner has {len(rows)} signal pins on a die of "
                     f"{right - left:.3f} x {top - bottom:.3f} um. Each pin is given by the centre of its shape in "
                     "um: its place along the edge, from the die's south-west corner, and its offset in from the "
                     "edge. West and east pins are listed from south to north, south and north pins from west to "
                     "east. The interfaces are those of the binner interface document.")
    summary = []
    for edge in EDGES:
        for interface in [title for title, _, _ in INTERFACES]:
            group = [row for row in counts[edge] if row["interface"] == interface]
            if group:
                summary.append((edge, interface, len(group), ", ".join(sorted({row["layer"] for row in group})),
                                span([row["along"] for row in group])))
    out += table(("Edge", "Interface", "Pins", "Layer", "Along the edge (um)"), summary, "llrll") + [""]

    if comparison:
        out += paragraph("The strip revision keeps the west, south and north pins of the base revision in place "
                         "and the east pins in their order. The floorplan check compared the placed layouts of the "
                         "two revisions:")
        out += ["::", ""] + ["   " + line for line in comparison] + [""]
    if arguments.placed:
        placed = os.path.relpath(os.path.abspath(arguments.placed), PROJECT_DIR)
        out += paragraph(f"Every signal pin of the final layout has the layer and shape that it has in the placed "
                         f"layout ({placed}), which scripts/pin_order.py checks each time it writes this file.")

    for edge in EDGES:
        group = counts[edge]
        out += heading(f"{edge.capitalize()} edge", "-")
        if not group:
            out += ["The edge has no signal pin.", ""]
            continue
        direction = "south to north" if edge in ("west", "east") else "west to east"
        out += [f"{len(group)} pins, from {direction}.", ""]
        body = [(number, f"``{row['name']}``", row["interface"], row["direction"], row["layer"],
                 f"{row['along']:.3f}", f"{row['offset']:.3f}") for number, row in enumerate(group, 1)]
        out += table(("Order", "Port", "Interface", "Dir", "Layer", "Along (um)", "Offset (um)"), body, "rllllrr") + [""]

    out += heading("Supply pins", "-")
    out += paragraph("Each supply net is one pin whose shapes include the block's top-layer straps, which run "
                     "north to south. The chip's grid connects to these straps.")
    body = [(strap["net"], strap["layer"], strap["count"], "/".join(f"{width:.3f}" for width in strap["widths"]),
             "/".join(f"{pitch:.3f}" for pitch in strap["pitches"]) or "-", f"{strap['first']:.3f}",
             f"{strap['last']:.3f}", f"{strap['bottom']:.3f} to {strap['top']:.3f}") for strap in straps]
    out += table(("Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "First x (um)", "Last x (um)", "y (um)"),
                 body, "llrrrrrl") + [""]
    for net, layers in sorted(others.items()):
        shapes = listed([f"{count} on {layer} at the {listed(edges)} edge{'s' if len(edges) > 1 else ''}"
                          for layer, (count, edges) in sorted(layers.items())])
        out += paragraph(f"The pin of {net} also has shapes where its lower straps and rails meet the die's edge: "
                         f"{shapes}.")
    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", help="reStructuredText file, standard output if left out")
    parser.add_argument("--design", default="binner-base", help="name of the top and revision, such as binner-strip")
    parser.add_argument("--run", help="run of the records that built the layout")
    parser.add_argument("--placed", help="placed layout of the same design, whose pins must equal the final ones")
    parser.add_argument("--comparison", help="saved floorplan check run, its command on the first line")
    parser.add_argument("--command", default="make pin-order", help="command that writes the file")
    parser.add_argument("--record", help="pin order file of an earlier release, whose signal pins must stand as here")
    arguments = parser.parse_args()

    try:
        die, pins = read_pins(arguments.def_file)
        rows = signal_rows(die, pins)
        if not rows:
            raise LayoutError(f"{arguments.def_file} has no signal pin")
        if arguments.placed:
            differing = same_pins(pins, read_pins(arguments.placed)[1])
            if differing:
                raise LayoutError(f"{len(differing)} signal pins differ between {arguments.placed} and "
                                  f"{arguments.def_file}: {', '.join(differing[:6])}")
        straps, others = supply_rows(pins, die)
        comparison = read_comparison(arguments.comparison) if arguments.comparison else None
    except (LayoutError, OSError) as error:
        print(f"pin_order: {error}", file=sys.stderr)
        return 1

    text = write_rst(arguments, die, rows, straps, others, comparison)
    if arguments.record:
        try:
            with open(arguments.record) as handle:
                recorded = [line.rstrip() for line in handle if PIN_ROW.match(line)]
        except OSError as error:
            print(f"pin_order: {arguments.record} can't be read ({error.strerror})", file=sys.stderr)
            return 1
        present = [line.rstrip() for line in text.splitlines() if PIN_ROW.match(line)]
        if not recorded:
            print(f"pin_order: {arguments.record} lists no signal pin", file=sys.stderr)
            return 1
        if present != recorded:
            moved = [line.split()[1] for line in sorted(set(present) ^ set(recorded))]
            print(f"pin_order: {len(set(present) - set(recorded))} pin rows of {arguments.def_file} differ from "
                  f"{arguments.record}: {', '.join(sorted(set(moved))[:6])}", file=sys.stderr)
            return 1
        print(f"{len(present)} signal pins of {arguments.def_file} stand as in {arguments.record}", file=sys.stderr)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    print(f"{arguments.def_file}: " + ", ".join(
        f"{edge} {sum(1 for row in rows if row['edge'] == edge)}" for edge in EDGES) + f", {len(straps)} supply nets",
        file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())

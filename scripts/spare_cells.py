#!/usr/bin/env python3
"""List the spare cells of a placed or routed top: place, island, nearest unit, ties and totals."""

import argparse
import os
import re
import sys

from check_floorplan import PROJECT_DIR, box, kit_lefs, macro_names, read_def, read_lef_sizes
from repair_census import CensusError, channel_boxes, plain, read_connectivity, shown, table

# Spares are top-level cells named spare_NN_KIND_K, or spare_NN_tie. The anchor matters: the header
# slice has registers named u_header_slice.spare_data[...].
SPARE = re.compile(r"spare_(\d+)_([a-z0-9]+)(?:_\d+)?$")
TIES = ("TIEHI", "TIELO")
REGISTERS = ("SDF", "DFF")
CLOCK_PIN = "CLK"
# a spare scan flop's enable and scan input belong to the chain that the stitch stage puts it in
SCAN_PINS = ("SE", "SI")


class SpareError(Exception):
    pass


def unit_of(name):
    if re.match(r"u_merge\.g_queue\[\d+\]\.u_queue\.", name):
        return "record_queues"
    match = re.match(r"(u_[a-z_]+)[.\[]", name)
    return match.group(1) if match else "top"


def centre(design, sizes, name):
    x0, y0, x1, y1 = box(design, sizes, name)
    return (x0 + x1) / 2, (y0 + y1) / 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def channel_of(point, boxes):
    for name, parts in boxes.items():
        if any(x0 <= point[0] <= x1 and y0 <= point[1] <= y1 for x0, y0, x1, y1 in parts):
            return name
    return "core"


def listing(arguments):
    lefs = arguments.lef or [
        os.path.join(PROJECT_DIR, "build", "bin_partition", "abstract", "bin_partition.lef"),
        os.path.join(PROJECT_DIR, "build", f"setup_partition-{arguments.variant}", "abstract", "setup_partition.lef")]
    lef_files = kit_lefs(lefs)
    absent = [path for path in lef_files if not os.path.exists(path)]
    if absent or not any("asap7sc7p5t" in path for path in lef_files):
        raise SpareError(f"LEF missing: {', '.join(absent) or 'no cell library found'}")
    sizes, lef_pins = read_lef_sizes(lef_files)

    try:
        design = read_def(arguments.def_file, with_nets=False)
        _, ports, nets, _ = read_connectivity(arguments.def_file)
    except OSError as error:
        raise SpareError(f"{arguments.def_file} can't be read ({error.strerror})")
    except (AttributeError, ValueError, IndexError):
        raise SpareError(f"{arguments.def_file} can't be read as a DEF with units, a die area and placed components")
    except CensusError as error:
        raise SpareError(str(error))
    components = design["components"]
    unknown = sorted({master for master, _ in components.values() if master not in sizes})
    if unknown:
        raise SpareError(f"no LEF for {', '.join(unknown[:5])}")
    macros = set(macro_names(design, lef_pins))
    boxes, _ = channel_boxes(design, sizes, macros)

    spares = {}
    for name in components:
        match = SPARE.match(plain(name))
        if match:
            spares[name] = (int(match.group(1)), match.group(2))
    if not spares:
        raise SpareError(f"{arguments.def_file} holds no spare cell (no component named spare_NN_...)")

    # the net on each pin, and each net's driver
    pin_net, drivers = {}, {}
    for net, (connections, _) in nets.items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
            if owner == "PIN":
                if ports.get(pin) == "INPUT":
                    drivers[net] = (owner, pin)
            elif owner in components and lef_pins.get(components[owner][0], {}).get(pin) == "OUTPUT":
                drivers[net] = (owner, pin)

    # a net's loads, through the buffers that the repair put on a spare flop's way to its chain
    def chain_loads(net, seen=()):
        loads = []
        for owner, pin in nets[net][0]:
            if drivers.get(net) == (owner, pin):
                continue
            master = components.get(owner, ("",))[0]
            if owner != "PIN" and master.startswith(("BUF", "HB")) and (owner, "Y") in pin_net and net not in seen:
                loads += chain_loads(pin_net[(owner, "Y")], seen + (net,))
            else:
                loads.append((owner, pin))
        return loads

    problems, rows = [], {}
    for name in sorted(spares, key=lambda name: (spares[name][0], plain(name))):
        master, place = components[name]
        if place is None:
            problems.append(f"{plain(name)} is not placed")
            continue
        pins = lef_pins[master]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        scan = master.startswith("SDF")
        used = any(any(load != (name, pin) for load in chain_loads(pin_net[(name, pin)]) if not scan)
                   or any(load[1] != "SI" and load[0] != "PIN" for load in chain_loads(pin_net[(name, pin)]) if scan)
                   for pin in outputs if (name, pin) in pin_net)
        for pin in inputs:
            net = pin_net.get((name, pin))
            if net is None:
                problems.append(f"{plain(name)}/{pin} is open")
            elif net not in drivers:
                problems.append(f"{plain(name)}/{pin} is on {plain(net)}, which nothing drives")
            elif (not used and pin != CLOCK_PIN and not (scan and pin in SCAN_PINS)
                  and not components.get(drivers[net][0], ("",))[0].startswith(TIES)):
                problems.append(f"{plain(name)}/{pin} of a free spare is on {plain(net)}, which no tie cell drives")
        point = centre(design, sizes, name)
        channel = channel_of(point, boxes)
        if channel == "C1":
            problems.append(f"{plain(name)} stands in C1")
        status = "tie" if master.startswith(TIES) else ("used" if used else "free")
        rows[name] = (master, point, channel, status)
    if problems:
        raise SpareError(f"{len(problems)} faults in the spare cells: " + "; ".join(problems[:12])
                         + ("; ..." if len(problems) > 12 else ""))

    registers = [(plain(name), centre(design, sizes, name)) for name, (master, place) in components.items()
                 if name not in spares and place is not None and master.startswith(REGISTERS)]
    if not registers:
        raise SpareError("the DEF holds no register to measure the islands against")

    islands = {}
    for name, (master, point, channel, status) in rows.items():
        islands.setdefault(spares[name][0], []).append(point)
    island_points = {index: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                     for index, points in islands.items()}

    def nearest_unit(point):
        name, place = min(registers, key=lambda register: distance(register[1], point))
        return unit_of(name)

    # report
    lines = [f"Generated by scripts/spare_cells.py from {shown(arguments.def_file)}.", ""]
    body = []
    for index in sorted(islands):
        members = [name for name in rows if spares[name][0] == index]
        point = island_points[index]
        flops = [name for name in members if spares[name][1] == "flop"]
        clock = plain(pin_net.get((flops[0], CLOCK_PIN), "-")) if flops else "-"
        free = sum(1 for name in members if rows[name][3] == "free")
        body.append((f"{index:02d}", f"{point[0]:.3f}, {point[1]:.3f}", len(members), free,
                     channel_of(point, boxes), nearest_unit(point), clock))
    lines += table("Spare islands", ("Island", "Centre (um)", "Cells", "Free", "Channel", "Nearest unit", "Flop clock"),
                   body)

    body = []
    for name, (master, point, channel, status) in rows.items():
        body.append((plain(name), master, f"{point[0]:.3f}, {point[1]:.3f}", f"{spares[name][0]:02d}",
                     nearest_unit(point), status))
    lines += table("Spare cells", ("Name", "Cell", "Location (um)", "Island", "Nearest unit", "Status"), body)

    body = []
    for master in sorted({row[0] for row in rows.values()}):
        count = sum(1 for row in rows.values() if row[0] == master)
        area = count * sizes[master][0] * sizes[master][1]
        body.append((master, count, f"{area:.3f}"))
    cells = sum(1 for name, (master, _) in components.items()
                if name not in macros and not master.startswith(("FILLER", "DECAP", "TAPCELL")))
    cell_area = sum(sizes[master][0] * sizes[master][1] for name, (master, _) in components.items()
                    if name not in macros and not master.startswith(("FILLER", "DECAP", "TAPCELL")))
    spare_area = sum(sizes[row[0]][0] * sizes[row[0]][1] for row in rows.values())
    body.append(("total", len(rows), f"{spare_area:.3f}"))
    lines += table("Spare cells by kind", ("Cell", "Count", "Area (um2)"), body)
    lines += [f"The {len(rows)} spare cells are {100.0 * len(rows) / cells:.2f}% of the {cells:,} standard cells "
              f"and take {100.0 * spare_area / cell_area:.2f}% of their {cell_area:,.1f} um2 (fill, decaps and taps "
              "left out).", ""]

    # reach from every register to the nearest island's centre
    body = []
    for unit in sorted({unit_of(name) for name, _ in registers}):
        members = [(place, channel_of(place, boxes) == "C1") for name, place in registers if unit_of(name) == unit]
        reach = [min(distance(place, point) for point in island_points.values()) for place, _ in members]
        outside = [gap for gap, (_, in_c1) in zip(reach, members) if not in_c1]
        inside = [gap for gap, (_, in_c1) in zip(reach, members) if in_c1]
        body.append((unit, len(members), len(inside), f"{max(outside):.1f}" if outside else "-",
                     f"{max(inside):.1f}" if inside else "-"))
    lines += table("Distance from each unit's registers to the nearest island (um, Manhattan, centre to centre)",
                   ("Unit", "Registers", "In C1", "Farthest outside C1", "Farthest in C1"), body)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", default="strip", choices=["base", "strip"],
                        help="revision of the top, which picks the setup partition's abstract")
    parser.add_argument("--lef", action="append", default=[],
                        help="partition abstract (default: those under build/)")
    parser.add_argument("-o", "--output", help="file to write (default: standard output)")
    parser.add_argument("def_file", help="placed or routed DEF of the top")
    arguments = parser.parse_args()
    try:
        text = listing(arguments)
    except SpareError as error:
        print(f"spare_cells: {error}", file=sys.stderr)
        return 1
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

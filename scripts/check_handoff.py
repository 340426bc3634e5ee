#!/usr/bin/env python3
"""Check that a top's hand-off folder is complete and that its views agree with the netlist and the DEF."""

import argparse
import os
import re
import sys

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
GDS_HEADER = b"\x00\x06\x00\x02"


def expected_files(design):
    names = [f"{design}.gds", f"{design}.lef", f"{design}.v"]
    names += [f"{design}_{corner}.spef" for corner in CORNERS]
    names += [f"{design}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    names += [f"{design}_{mode}.sdc" for mode in MODES]
    return names


def read(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def netlist_ports(text, design):
    """Port bits of the design's module, from its declarations."""
    module = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(design), text, re.S | re.M)
    if not module:
        raise ValueError(f"no module {design}")
    ports = set()
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(2), re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)
    if not ports:
        raise ValueError(f"module {design} declares no ports")
    return ports


def lef_pins(text, design):
    """{pin: (use, [(layer, rect)])} and the blockages [(layer, rect)] of the design's macro."""
    macro = re.search(r"^MACRO %s\n(.*?)^END %s" % (re.escape(design), re.escape(design)), text, re.S | re.M)
    if not macro:
        raise ValueError(f"no MACRO {design}")
    body = macro.group(1)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        use = re.search(r"USE (\S+) ;", pin)
        shapes = []
        for port in re.findall(r"^    PORT\n(.*?)^    END\n", pin, re.S | re.M):
            shapes += shapes_by_layer(port)
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    blockage = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    return pins, shapes_by_layer(blockage.group(1)) if blockage else []


def shapes_by_layer(text):
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
    return shapes


def def_pins(path):
    """{pin: [(layer, rect)]} in microns from the die's lower left, read from the DEF's PINS section."""
    pins = {}
    units = 1000.0
    origin = (0, 0)
    section = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                origin = (numbers[0], numbers[1])
            elif line.startswith("PINS ") or section:
                section.append(line)
                if line.startswith("END PINS"):
                    break
    if not section:
        raise ValueError(f"{path}: no PINS section")
    for entry in " ".join(section).split(" ;")[:-1]:
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                raise ValueError(f"{path}: pin {name.group(1)} is not placed")
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x0, y0, x1, y1 = (int(value) for value in corners)
                points = [turn(px, py, orientation) for px, py in ((x0, y0), (x1, y1))]
                rect = (min(p[0] for p in points) + x - origin[0], min(p[1] for p in points) + y - origin[1],
                        max(p[0] for p in points) + x - origin[0], max(p[1] for p in points) + y - origin[1])
                shapes.append((layer, tuple(round(value / units, 3) for value in rect)))
        pins[name.group(1)] = shapes
    return pins


def turn(x, y, orientation):
    turns = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    if orientation not in turns:
        raise ValueError(f"orientation {orientation} is unknown")
    return turns[orientation]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_lef(text, design, ports, def_path, findings):
    pins, blockages = lef_pins(text, design)
    signals = {name for name, (use, _) in pins.items() if use not in ("POWER", "GROUND")}
    if ports is not None:
        for name in sorted(ports - signals)[:10]:
            findings.append(f"LEF: port {name} of the netlist has no pin")
        for name in sorted(signals - ports)[:10]:
            findings.append(f"LEF: pin {name} is no port of the netlist")
    for name, use in SUPPLIES.items():
        if name not in pins:
            findings.append(f"LEF: no supply pin {name}")
            continue
        if pins[name][0] != use:
            findings.append(f"LEF: {name} has USE {pins[name][0]}, not {use}")
        straps = [rect for layer, rect in pins[name][1] if layer == "M9"]
        if not straps:
            findings.append(f"LEF: {name} has no PORT on M9")
        covered = [rect for rect in straps if any(layer == "M9" and overlaps(rect, block) for layer, block in blockages)]
        if covered:
            findings.append(f"LEF: {len(covered)} M9 shapes of {name} lie under a blockage")
    layers = sorted({layer for layer, _ in blockages})
    print(f"LEF: {len(pins)} pins, {len(signals)} of them signals; "
          + ", ".join(f"{name} {len([1 for layer, _ in pins[name][1] if layer == 'M9'])} M9 straps"
                      for name in SUPPLIES if name in pins)
          + f"; blockages on {' '.join(layers)}")
    if def_path is None:
        return
    placed = def_pins(def_path)
    if len(placed) != len(pins):
        findings.append(f"LEF has {len(pins)} pins and the DEF {len(placed)}")
    differ = [name for name in sorted(set(placed) | set(pins))
              if sorted(placed.get(name, [])) != sorted(pins.get(name, (None, []))[1])]
    for name in differ[:10]:
        findings.append(f"LEF: pin {name} differs from the DEF in layer or place")
    if len(differ) > 10:
        findings.append(f"LEF: {len(differ) - 10} more pins differ from the DEF")
    print(f"DEF: {len(placed)} pins, {len(placed) - len(differ)} of them with the LEF's layers and places")


def check_liberty(text, name, design, ports, findings):
    library = f"{design}_{name[len(design) + 1:-len('.lib')]}"
    if not re.search(r"^library\s*\(\s*\"?%s\"?\s*\)" % re.escape(library), text, re.M):
        findings.append(f"{name}: no library {library}")
    cell = re.search(r"^\s*cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(design), text, re.M)
    if not cell:
        findings.append(f"{name}: no cell {design}")
        return
    pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text[cell.end():], re.M))
    if ports is None:
        return
    for port in sorted(ports - pins)[:10]:
        findings.append(f"{name}: port {port} of the netlist has no pin")
    for pin in sorted(pins - ports)[:10]:
        findings.append(f"{name}: pin {pin} is no port of the netlist")


def check_sdc(text, name, mode, findings):
    if not re.search(r"^set sdc_mode %s$" % mode, text, re.M):
        findings.append(f"{name}: the mode is not fixed to {mode}")
    for word in ("SIGNOFF_MODE", "set_driving_cell"):
        if word in text:
            findings.append(f"{name}: still holds {word}")


def check_spef(path, name, design, findings):
    found = {"design": False, "net": False}
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                found["design"] = line.split()[1].strip('"') == design
            elif line.startswith("*D_NET "):
                found["net"] = True
                break
    if not found["design"]:
        findings.append(f"{name}: no *DESIGN \"{design}\"")
    if not found["net"]:
        findings.append(f"{name}: no *D_NET")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--design", default="binner")
    parser.add_argument("--def", dest="def_path", help="the final DEF, whose pins the LEF must repeat")
    arguments = parser.parse_args()
    folder = arguments.folder
    design = arguments.design
    findings = []

    present = []
    for name in expected_files(design):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            findings.append(f"missing {name}")
        elif os.path.getsize(path) == 0:
            findings.append(f"empty {name}")
        else:
            present.append(name)
            print(f"{os.path.getsize(path):>12,d}  {name}")

    ports = None
    if f"{design}.v" in present:
        netlist = read(os.path.join(folder, f"{design}.v"))
        try:
            ports = netlist_ports(netlist, design)
            print(f"netlist: {len(ports)} port bits")
        except ValueError as error:
            findings.append(f"{design}.v: {error}")
        if not re.search(r"^\s*SDFH\w*\s", netlist, re.M):
            findings.append(f"{design}.v: no scan flop")
    if ports is None:
        findings.append("no ports to hold the LEF and Liberty against")

    for name in present:
        path = os.path.join(folder, name)
        try:
            if name.endswith(".gds"):
                with open(path, "rb") as handle:
                    if handle.read(4) != GDS_HEADER:
                        findings.append(f"{name}: no GDS header record")
            elif name.endswith(".lef"):
                check_lef(read(path), design, ports, arguments.def_path, findings)
            elif name.endswith(".lib"):
                check_liberty(read(path), name, design, ports, findings)
            elif name.endswith(".sdc"):
                check_sdc(read(path), name, name[len(design) + 1:-len(".sdc")], findings)
            elif name.endswith(".spef"):
                check_spef(path, name, design, findings)
        except (OSError, ValueError) as error:
            findings.append(f"{name}: {error}")

    for finding in findings:
        print(f"FAIL {finding}")
    print(f"hand-off check of {folder}: {len(present)} of {len(expected_files(design))} files, "
          f"{len(findings)} findings")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())

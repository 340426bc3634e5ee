#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# outline (um), utilization (%), keep-out around macros (x, y in um) and scan chains per level
TARGETS = {
    ("bin_partition", "base"): dict(outline=(141.966, 77.22), utilization=56.0, keepout=(2.16, 1.08), chains=4),
    ("setup_partition", "base"): dict(outline=(33.642, 162.54), utilization=51.0, keepout=(2.16, 1.08), chains=4),
    ("setup_partition", "strip"): dict(outline=(30.618, 162.54), utilization=56.0, keepout=(2.16, 1.08), chains=4),
    ("binner", "base"): dict(outline=(338.634, 172.53), utilization=None, keepout=(0.54, 0.27), chains=3),
    ("binner", "strip"): dict(outline=(331.83, 172.53), utilization=None, keepout=(0.54, 0.27), chains=3),
}
OUTLINE_TOLERANCE = 0.15
UTILIZATION_TOLERANCE = 0.5
CHANNEL_LIMIT = 10.0
PIN_FACING_TOLERANCE = 0.048
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# (port pattern, edge); partition pins stay on M4 and M5
PIN_SIDES = {
    "bin_partition": [("pkt_*", "left"), ("rec_*", "bottom")],
    "setup_partition": [("tri_*", "left"), ("pkt_valid", "right"), ("pkt_data*", "right"), ("pkt_credit*", "right")],
    "binner": [("tri_*", "left"), ("axi_*", "bottom"), ("cp_*", "right"), ("ring_in_*", "right"),
               ("ring_out_*", "right"), ("clk", "top"), ("ring_clk", "top"), ("rst_n", "top"),
               ("ring_rst_n", "top"), ("scan_*", "top")],
}
PIN_LAYERS = {"bin_partition": {"M4", "M5"}, "setup_partition": {"M4", "M5"}, "binner": set(LAYERS[:7])}
TOP_SIGNAL_LAYER = {"bin_partition": "M6", "setup_partition": "M6", "binner": "M7"}
TOP_SUPPLY_LAYER = {"bin_partition": "M6", "setup_partition": "M6", "binner": "M9"}
PASS_THROUGH = ("BUF", "INV", "HB", "DLL", "DHL")
FILL = ("FILLER", "DECAP")


class Report:
    """Misses listed in signoff/pending as SCRIPT.DESIGN.ITEM are printed but do not fail."""

    def __init__(self, design, script="check_floorplan", use_pending=True):
        self.misses = 0
        self.prefix = f"{script}.{design}."
        self.pending = set()
        pending_file = os.path.join(PROJECT_DIR, "signoff", "pending")
        if use_pending and os.path.exists(pending_file):
            with open(pending_file) as rows:
                self.pending = {row.split()[0] for row in rows if row.strip() and not row.startswith("#")}

    def check(self, ok, text, item):
        pending = self.prefix + item in self.pending
        if ok and pending:
            print(f"MISS  {text} (passes, so the row {self.prefix + item} must leave signoff/pending)")
            self.misses += 1
        elif ok:
            print("ok    " + text)
        elif pending:
            print(f"open  {text} (pending)")
        else:
            print("MISS  " + text)
            self.misses += 1


# centre of the first shape of each LEF pin, by (macro, pin)
PIN_SHAPES = {}


def read_lef_sizes(paths):
    sizes, pins = {}, {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    pins[name] = {}
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    pins[name][pin] = words[1]
                elif name and pin and words[0] == "RECT" and (name, pin) not in PIN_SHAPES:
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    PIN_SHAPES[(name, pin)] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, pins


def def_statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [statement.split() for statement in re.split(r";\s*\n", match.group(1)) if statement.strip().startswith("-")]


def kit_lefs(extra):
    lefs = sorted(glob.glob(os.path.join(PLATFORM_DIR, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    return lefs + sorted(glob.glob(os.path.join(PROJECT_DIR, "macros", "*.lef"))) + list(extra)


def read_def(path, with_nets=True):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = {}
    for words in def_statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
        components[name] = (master, place)
    pins = {}
    for words in def_statements(text, "PINS"):
        pin = dict(layer=None, place=None, use="SIGNAL")
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "FIRM", "COVER"):
                pin["place"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
        pins[words[1]] = pin
    nets = {}
    for words in def_statements(text, "NETS") if with_nets else []:
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
        nets[words[1]] = [(owner, pin) for owner, pin in connections if not owner.lstrip("-").isdigit()]
    special_layers = set(re.findall(r"^\s*(?:\+\s*ROUTED|NEW)\s+(M\d)\b", text.split("SPECIALNETS", 1)[1], re.M)) \
        if "SPECIALNETS" in text else set()
    return dict(die=die, components=components, pins=pins, nets=nets, special_layers=special_layers)


def box(design, sizes, name):
    master, (x, y, orient) = design["components"][name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def macro_names(design, lef_pins):
    return [name for name, (master, _) in design["components"].items()
            if master in lef_pins and not re.match(r".*_ASAP7_75t_", master)]


def area_figures(design, sizes, macros):
    """Standard cell and macro area in um2, fill and decaps left out, and the core, which is the die."""
    cells = blocks = 0.0
    for name, (master, _) in design["components"].items():
        if master.startswith(FILL):
            continue
        area = sizes[master][0] * sizes[master][1]
        if name in macros:
            blocks += area
        else:
            cells += area
    left, bottom, right, top = design["die"]
    return cells, blocks, (right - left) * (top - bottom)


def top_channels(design, sizes, macros):
    """Gaps between the top's partitions in um, or None without one setup and four bin partitions."""
    partitions = {name: box(design, sizes, name) for name in macros
                  if design["components"][name][0] in ("bin_partition", "setup_partition")}
    setup = [b for name, b in partitions.items() if design["components"][name][0] == "setup_partition"]
    bins = sorted((b for name, b in partitions.items() if design["components"][name][0] == "bin_partition"),
                  key=lambda b: (b[0], b[1]))
    if len(setup) != 1 or len(bins) != 4:
        return None
    west, east = bins[:2], bins[2:]
    return {
        "C1": west[0][0] - setup[0][2],
        "C2": east[0][0] - west[0][2],
        "middle": max(b[1] for b in bins) - min(b[3] for b in bins),
        "south strip": min(b[1] for b in partitions.values()) - design["die"][1],
    }


def pin_edge(design, pin):
    x, y = pin["place"]
    left, bottom, right, top = design["die"]
    distances = {"left": x - left, "right": right - x, "bottom": y - bottom, "top": top - y}
    return min(distances, key=distances.get)


def trace_chains(design, lef_pins):
    """Follow each scan_in port through scan flops, buffers and hardened blocks to a scan_out port."""
    sinks, drivers = {}, {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            sinks.setdefault(net, []).append((owner, pin))
            drivers[(owner, pin)] = net

    def output_of(owner):
        directions = lef_pins.get(design["components"][owner][0], {})
        return [name for name, direction in directions.items() if direction == "OUTPUT"][0]

    def next_stage(net):
        """The next scan flop, block or scan output behind a net, through buffers and inverters."""
        pending, seen = [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in sinks.get(current, []):
                if owner == "PIN":
                    if fnmatch.fnmatch(pin, "scan_out*"):
                        return ("port", pin)
                    continue
                master = design["components"][owner][0]
                if pin == "SI":
                    return ("flop", drivers.get((owner, output_of(owner))))
                if pin.startswith("scan_in") and master in lef_pins and not master.endswith(("_R", "_L", "_SL")):
                    return ("block", drivers.get((owner, pin.replace("scan_in", "scan_out"))))
                if master.startswith(PASS_THROUGH) and pin not in ("CLK", "SE"):
                    output = drivers.get((owner, output_of(owner)))
                    if output:
                        pending.append(output)
        return (None, None)

    chains = []
    for port in sorted(design["pins"]):
        if not fnmatch.fnmatch(port, "scan_in*") or ("PIN", port) not in drivers:
            continue
        net = drivers[("PIN", port)]
        flops = 0
        end = None
        visited = set()
        while net is not None and net not in visited:
            visited.add(net)
            kind, following = next_stage(net)
            if kind == "port":
                end = following
                break
            if kind == "flop":
                flops += 1
            net = following
        chains.append((port, end, flops))
    return chains


def layer_index(name):
    return LAYERS.index(name)


def flow_layer_settings():
    with open(os.path.join(PROJECT_DIR, "flow", "common.tcl")) as handle:
        text = handle.read()
    match = re.search(r'if \{\$::level eq "binner"\} \{\s*set_routing_layers -signal (M\d)-(M\d) -clock (M\d)-(M\d)\s*\}'
                      r'\s*else \{\s*set_routing_layers -signal (M\d)-(M\d) -clock (M\d)-(M\d)', text)
    if not match:
        return None
    top = match.group(1, 2, 3, 4)
    partition = match.group(5, 6, 7, 8)
    return {"binner": max(top, key=layer_index), "partition": max(partition, key=layer_index)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(PIN_SIDES))
    parser.add_argument("--variant", default="base", choices=["base", "strip"])
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a partition abstract")
    parser.add_argument("--base", help="DEF of the base revision, whose kept edges the strip must repeat")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    variant = "base" if arguments.level == "bin_partition" else arguments.variant
    target = TARGETS[(arguments.level, variant)]
    sizes, lef_pins = read_lef_sizes(kit_lefs(arguments.lef))
    design = read_def(arguments.def_file)
    design_name = arguments.level if arguments.level == "bin_partition" else f"{arguments.level}-{arguments.variant}"
    report = Report(design_name)
    print(f"{arguments.def_file}: {arguments.level} {arguments.variant}")

    # outline
    left, bottom, right, top = design["die"]
    width, height = right - left, top - bottom
    report.check(abs(width - target["outline"][0]) <= OUTLINE_TOLERANCE
                 and abs(height - target["outline"][1]) <= OUTLINE_TOLERANCE,
                 f"outline {width:.3f} x {height:.3f} um, planned {target['outline'][0]} x {target['outline'][1]}", "outline")

    # every instance placed, macros unturned
    unknown = sorted({master for master, _ in design["components"].values() if master not in sizes})
    report.check(not unknown, "every master has a LEF" + (f", not {', '.join(unknown[:5])}" if unknown else ""), "masters")
    if unknown:
        return 1
    unplaced = [name for name, (_, place) in design["components"].items() if place is None]
    report.check(not unplaced, f"{len(unplaced)} unplaced instances", "placed")
    macros = macro_names(design, lef_pins)
    turned = [name for name in macros if design["components"][name][1][2] != "N"]
    report.check(bool(macros) and not turned, f"{len(macros)} macros, all R0" + (f", not {turned}" if turned else ""), "orientation")

    # utilization: cells, taps and macros over the core
    cells, blocks, core = area_figures(design, sizes, macros)
    utilization = 100.0 * (cells + blocks) / core
    if target["utilization"] is None:
        report.check(True, f"utilization {utilization:.1f}% (no target at this level)", "utilization")
    else:
        report.check(abs(utilization - target["utilization"]) <= UTILIZATION_TOLERANCE,
                     f"utilization {utilization:.1f}%, target {target['utilization']}% "
                     f"within {UTILIZATION_TOLERANCE:g} points", "utilization")

    # keep-outs around macros
    keep_x, keep_y = target["keepout"]
    macro_boxes = [box(design, sizes, name) for name in macros]
    intruders = 0
    for name, (master, place) in design["components"].items():
        if name in macros or place is None:
            continue
        x0, y0, x1, y1 = box(design, sizes, name)
        for mx0, my0, mx1, my1 in macro_boxes:
            if x0 < mx1 + keep_x - 1e-3 and x1 > mx0 - keep_x + 1e-3 and y0 < my1 + keep_y - 1e-3 and y1 > my0 - keep_y + 1e-3:
                intruders += 1
                break
    report.check(intruders == 0, f"{intruders} cells inside the {keep_x} x {keep_y} um keep-out of a macro", "keepout")

    # pin sides and layers
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced_pins = [name for name, pin in signal_pins.items() if pin["place"] is None]
    report.check(not unplaced_pins, f"{len(unplaced_pins)} pins without a place", "pins")
    for pattern, edge in PIN_SIDES[arguments.level]:
        matched = [name for name in signal_pins if fnmatch.fnmatch(name, pattern) and signal_pins[name]["place"]]
        wrong = [name for name in matched if pin_edge(design, signal_pins[name]) != edge]
        report.check(bool(matched) and not wrong, f"{len(matched)} pins {pattern} on the {edge} edge"
                     + (f", not {wrong[:4]}" if wrong else ""), "sides")

    # the triangle ports face the setup partition's own pins, one M4 track off at most
    if arguments.level == "binner":
        setup = [name for name, (master, place) in design["components"].items() if master == "setup_partition"]
        facing = []
        if len(setup) == 1 and design["components"][setup[0]][1]:
            origin_x, origin_y, orient = design["components"][setup[0]][1]
            for name in [name for name in signal_pins if name.startswith("tri_")]:
                shape = PIN_SHAPES.get(("setup_partition", name))
                port = signal_pins[name]["place"]
                if shape is None or port is None or orient != "N":
                    continue
                if abs(origin_y + shape[1] - port[1]) <= PIN_FACING_TOLERANCE and origin_x - port[0] <= 2.0:
                    facing.append(name)
        count = len([name for name in signal_pins if name.startswith("tri_")])
        report.check(count > 0 and len(facing) == count,
                     f"{len(facing)} of {count} tri_* ports face the setup partition's pins", "sides")
    wrong_layer = sorted(name for name, pin in signal_pins.items() if pin["layer"] not in PIN_LAYERS[arguments.level])
    report.check(not wrong_layer, f"signal pins on {', '.join(sorted(PIN_LAYERS[arguments.level]))}"
                 + (f", not {wrong_layer[:4]}" if wrong_layer else ""), "pin_layers")
    if arguments.level == "binner":
        axi_east = [name for name in signal_pins if name.startswith("axi_") and signal_pins[name]["place"][0] >= 300.0]
        report.check(not axi_east, "AXI pins at x < 300 um", "axi")
        north = [name for name, edge in PIN_SIDES["binner"] if edge == "top"]
        north_east = [name for name in signal_pins if any(fnmatch.fnmatch(name, pattern) for pattern in north)
                      and signal_pins[name]["place"][0] >= left + width / 2]
        report.check(not north_east, "clock, reset and scan pins in the west half", "north")
        ring_top = max(signal_pins[name]["place"][1] for name in signal_pins if name.startswith(("ring_in_", "ring_out_")))
        cp_bottom = min(signal_pins[name]["place"][1] for name in signal_pins if name.startswith("cp_"))
        report.check(ring_top < cp_bottom, "ring pins at the south end of the east edge", "ring")

    # grid and routing layers
    settings = flow_layer_settings()
    report.check(settings is not None, "the flow's routing layer settings can be read", "layers")
    if settings:
        planned = settings["binner" if arguments.level == "binner" else "partition"]
        report.check(planned == TOP_SIGNAL_LAYER[arguments.level],
                     f"signal routing up to {planned}, planned {TOP_SIGNAL_LAYER[arguments.level]}", "layers")
    supply_top = max(design["special_layers"], key=layer_index) if design["special_layers"] else None
    report.check(supply_top == TOP_SUPPLY_LAYER[arguments.level],
                 f"grid up to {supply_top}, planned {TOP_SUPPLY_LAYER[arguments.level]}", "grid")

    # top channels
    if arguments.level == "binner":
        channels = top_channels(design, sizes, macros)
        report.check(channels is not None, "one setup and four bin partitions", "channels")
        if channels:
            for name, gap in channels.items():
                report.check(0.0 < gap <= CHANNEL_LIMIT + 1e-6, f"channel {name} {gap:.3f} um, at most {CHANNEL_LIMIT}", "channels")

    # scan chains: the top counts the chains that hold its own flops
    chains = trace_chains(design, lef_pins)
    complete = [chain for chain in chains if chain[1] is not None]
    own = [chain for chain in complete if chain[2] > 0]
    report.check(len(own) == target["chains"] and all(chain[2] > 0 for chain in complete
                                                      if arguments.level != "binner"),
                 f"{len(own)} scan chains with flops of this level, planned {target['chains']}: "
                 + ", ".join(f"{port}->{end}:{flops}" for port, end, flops in own), "chains")
    report.check(len(complete) == len(chains), f"{len(chains) - len(complete)} scan inputs reach no scan output", "chains")

    # strip revision: west, south and north pins stay, east pins keep their order
    if arguments.base:
        base = read_def(arguments.base)
        moved = []
        for name, pin in signal_pins.items():
            kept = base["pins"].get(name)
            if kept is None or pin_edge(base, kept) == "right":
                continue
            if kept["place"] != pin["place"] or kept["layer"] != pin["layer"]:
                moved.append(name)
        report.check(not moved, "west, south and north pins as in the base revision"
                     + (f", not {moved[:4]}" if moved else ""), "kept_pins")
        east_order = lambda d: [n for n, p in sorted(d["pins"].items(), key=lambda item: (item[1]["place"] or (0, 0))[1])
                                if p["place"] and pin_edge(d, p) == "right" and p["use"] not in ("POWER", "GROUND")]
        report.check(east_order(base) == east_order(design), "east pins in the base revision's order", "east_order")

    print(f"{report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())

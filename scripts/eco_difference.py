#!/usr/bin/env python3
"""Bound an ECO's new cells and routed nets by the difference between two synthesized netlists.

Registers, ports and macro outputs keep their names in both netlists, so each register D pin and macro
input is a function of the same leaves. An endpoint whose function differs on any of the random
assignments of the leaves is a changed one, and a register found only in the second netlist is a new
one. Copying the second netlist's fan-in cones of those endpoints into the layout would add their
cells and route their nets and the nets that feed them: those counts are the bounds.
"""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

CELL_OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


VECTORS = 1 << 16
# a new register's clock leaf, scan enable and the chain net that it follows, which synthesis does not see
SCAN_NETS = 3


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
    if not functions:
        sys.exit("no cell functions read from the Liberty files")
    return functions


def evaluate(net, cells, drivers, functions, leaves, values):
    """Value of a net over all vectors, each leaf drawn at random by its name."""
    if net in values:
        return values[net]
    if net in ("1'b0", "1'h0"):
        return 0
    if net in ("1'b1", "1'h1"):
        return (1 << VECTORS) - 1
    if net not in drivers:
        key = f"port:{net}"
    else:
        name, pin = drivers[net]
        master, connections = cells[name]
        key = f"{name}/{pin}"
        if not is_boundary(master):
            if master not in functions or pin not in functions[master]:
                sys.exit(f"no Liberty function for {master}/{pin}")
            inputs = {input_pin: evaluate(input_net, cells, drivers, functions, leaves, values)
                      for input_pin, input_net in connections.items() if input_pin not in CELL_OUTPUTS}
            values[net] = eval(functions[master][pin], {}, inputs) & ((1 << VECTORS) - 1)
            return values[net]
    if key not in leaves:
        leaves[key] = random.getrandbits(VECTORS)
    values[net] = leaves[key]
    return values[net]


def lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs


def read_netlist(path, macro_outputs):
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            elif net:
                connections[pin] = net.lstrip("\\").strip()
        cells[name] = (master, connections)
    if not cells:
        sys.exit(f"{path}: no cell instances read")
    drivers = {}
    for name, (master, connections) in cells.items():
        outputs = macro_outputs.get(master, CELL_OUTPUTS) if "_ASAP7_" not in master else CELL_OUTPUTS
        for pin, net in connections.items():
            if pin in outputs:
                drivers[net] = (name, pin)
    return cells, drivers


def is_boundary(master):
    return "_ASAP7_" not in master or REGISTER.match(master) or master.startswith("ICG")


def cone(net, cells, drivers, memo):
    """Support (boundary pins and ports) and combinational cells behind a net."""
    if net in memo:
        return memo[net]
    memo[net] = (frozenset(), frozenset())
    if net not in drivers:
        result = (frozenset([f"port:{net}"]), frozenset())
    else:
        name, pin = drivers[net]
        master, connections = cells[name]
        if is_boundary(master):
            result = (frozenset([f"{name}/{pin}"]), frozenset())
        else:
            support, members = set(), {name}
            for input_pin, input_net in connections.items():
                if input_net == net or input_pin in CELL_OUTPUTS:
                    continue
                inner_support, inner_members = cone(input_net, cells, drivers, memo)
                support |= inner_support
                members |= inner_members
            result = (frozenset(support), frozenset(members))
    memo[net] = result
    return result


def endpoints(cells, macro_outputs):
    points = {}
    for name, (master, connections) in cells.items():
        if REGISTER.match(master):
            if "D" in connections:
                points[f"{name}/D"] = connections["D"]
        elif master.startswith("ICG"):
            points[f"{name}/ENA"] = connections["ENA"]
        elif "_ASAP7_" not in master:
            outputs = macro_outputs.get(master, set())
            for pin, net in connections.items():
                if pin not in outputs and not re.match(r"(VDD|VSS)", pin):
                    points[f"{name}/{pin}"] = net
    return points


def main():
    sys.setrecursionlimit(1000000)
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro or partition")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of the cells")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("start", help="synthesized netlist of the frozen RTL")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    args = parser.parse_args()

    macro_outputs = lef_outputs(args.lef)
    start_cells, start_drivers = read_netlist(args.start, macro_outputs)
    new_cells, new_drivers = read_netlist(args.patched, macro_outputs)
    start_points = endpoints(start_cells, macro_outputs)
    new_points = endpoints(new_cells, macro_outputs)
    start_memo, new_memo = {}, {}

    random.seed(args.seed)
    functions = liberty_functions(args.lib)
    leaves, start_values, new_values = {}, {}, {}
    changed, added = [], []
    for point, net in sorted(new_points.items()):
        if point not in start_points:
            added.append(point)
            continue
        start = evaluate(start_points[point], start_cells, start_drivers, functions, leaves, start_values)
        new = evaluate(net, new_cells, new_drivers, functions, leaves, new_values)
        if start != new:
            changed.append(point)
    removed = sorted(set(start_points) - set(new_points))

    cone_cells, cone_nets, leaf_nets = set(), set(), set()
    for point in changed + added:
        net = new_points[point]
        support, members = cone(net, new_cells, new_drivers, new_memo)
        cone_cells |= members
        cone_nets.add(net)
        for member in members:
            for pin, member_net in new_cells[member][1].items():
                (cone_nets if pin in CELL_OUTPUTS else leaf_nets).add(member_net)
    leaf_nets -= cone_nets
    new_registers = sorted({point.split("/")[0] for point in added if REGISTER.match(new_cells[point.split("/")[0]][0])})

    print(f"start netlist   {args.start}: {len(start_cells)} cells")
    print(f"patched netlist {args.patched}: {len(new_cells)} cells")
    print(f"endpoints compared on {VECTORS} random assignments of {len(leaves)} leaves")
    print(f"endpoints whose function changed: {len(changed)}")
    for point in changed:
        print(f"  changed {point}")
    print(f"new endpoints: {len(added)}")
    for point in added:
        print(f"  new {point}")
    print(f"endpoints gone: {len(removed)}")
    for point in removed:
        print(f"  gone {point}")
    print(f"cone cells {len(cone_cells)}")
    print(f"new registers {len(new_registers)}")
    print(f"cone nets {len(cone_nets)}")
    print(f"support nets {len(leaf_nets)}")
    print(f"cells_added bound {len(cone_cells) + len(new_registers)} (cone cells and new registers)")
    print(f"nets_rerouted bound {len(cone_nets) + len(leaf_nets) + SCAN_NETS * len(new_registers)} "
          f"(cone nets, support nets and {SCAN_NETS} for each new register)")
    if not changed and not added:
        sys.exit("the netlists have the same endpoints and functions: no difference to bound")


if __name__ == "__main__":
    main()

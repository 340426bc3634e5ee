#!/usr/bin/env python3
"""Scan chains of a level's own flops, traced in its netlist, and their lengths against another layout's."""

import argparse
import re
import sys

from check_floorplan import kit_lefs, read_lef_sizes

# cells that pass the scan pattern on from their A input, as it is or inverted
PASS_THROUGH = ("BUF", "HB")
INVERTING = ("INV",)
HEADER = "chain clock length polarity first last"


class TraceError(Exception):
    pass


def statements(text):
    """The statements of the netlist's one module, joined onto single lines."""
    modules = re.findall(r"^module\s", text, re.M)
    if len(modules) != 1:
        raise TraceError(f"the netlist holds {len(modules)} modules, not one")
    body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]
    return [" ".join(part.split()) for part in body.split(";") if part.strip()]


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].split()[0]
    return expression.replace(" ", "")


def split_top_level(text, separator=","):
    """Comma-separated parts outside braces and parentheses, escaped names being read whole."""
    parts, current, index, depth = [], "", 0, 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current += text[index:end] + " "
            index = end
            continue
        depth += (character in "({") - (character in ")}")
        if character == separator and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
        index += 1
    parts.append(current)
    return parts


def connections(text):
    """(pin, net) of an instance's connection list, buses split into bits, most significant first."""
    found = []
    for part in split_top_level(text):
        match = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", part)
        if not match:
            if part.strip():
                raise TraceError(f"connection not understood: {part.strip()[:80]}")
            continue
        pin, expression = match.group(1), match.group(2).strip()
        if not expression:
            continue
        if expression.startswith("{"):
            bits = [net_name(bit) for bit in split_top_level(expression.strip("{} "))]
            found += [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
        else:
            found.append((pin, net_name(expression)))
    return found


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    ports, instances, aliases = {}, {}, {}
    for statement in statements(text):
        words = statement.split()
        if words[0] in ("input", "output", "inout"):
            width = re.match(r"(\w+)\s*\[(\d+):(\d+)\]\s*(.*)", statement)
            if width:
                high, low = int(width.group(2)), int(width.group(3))
                for name in width.group(4).split(","):
                    for bit in range(low, high + 1):
                        ports[f"{name.strip()}[{bit}]"] = words[0]
            else:
                for name in statement.split(None, 1)[1].split(","):
                    ports[net_name(name)] = words[0]
        elif words[0] == "wire":
            continue
        elif words[0] == "assign":
            match = re.match(r"assign\s+(\\\S+ |\S+)\s*=\s*(.*)$", statement)
            if not match:
                raise TraceError(f"assignment not understood: {statement[:80]}")
            aliases[net_name(match.group(1))] = net_name(match.group(2))
        else:
            match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement)
            if not match:
                raise TraceError(f"statement not understood: {statement[:80]}")
            instances[net_name(match.group(2))] = (match.group(1), connections(match.group(3)))
    return ports, instances, aliases


def direction(lef_pins, master, pin):
    pins = lef_pins.get(master)
    if pins is None:
        raise TraceError(f"no LEF for {master}")
    if pin in pins:
        return pins[pin]
    base = pin.split("[")[0]
    for name, way in pins.items():
        if name.split("[")[0] == base:
            return way
    raise TraceError(f"{master} has no pin {pin}")


def drivers_of(instances, lef_pins):
    drivers = {}
    for name, (master, pins) in instances.items():
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        for pin, net in pins:
            if direction(lef_pins, master, pin) == "OUTPUT":
                if net in drivers:
                    raise TraceError(f"net {net} has two drivers")
                drivers[net] = (name, pin)
    return drivers


def pin_net(instances, name, pin):
    for own, net in instances[name][1]:
        if own == pin:
            return net
    raise TraceError(f"{name}/{pin} is not connected")


def shown(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def trace(path, lef_pins):
    """Each chain of the level's own flops, from its scan output back to its scan input."""
    ports, instances, aliases = read_netlist(path)
    drivers = drivers_of(instances, lef_pins)
    clocks = {}

    def clock_of(net):
        start, seen = net, []
        while net not in clocks:
            seen.append(net)
            net = aliases.get(net, net)
            if ports.get(net) == "input":
                clocks[net] = net
                break
            if net not in drivers:
                raise TraceError(f"clock net {start} has no driver")
            name, _ = drivers[net]
            master = instances[name][0]
            if master.startswith("ICG"):
                net = pin_net(instances, name, "CLK")
            elif master.startswith(PASS_THROUGH + INVERTING):
                net = pin_net(instances, name, "A")
            else:
                raise TraceError(f"clock net {start} passes {name} ({master})")
        for passed in seen:
            clocks[passed] = clocks[net]
        return clocks[net]

    chains = []
    outputs = sorted((port for port, way in ports.items() if way == "output" and port.startswith("scan_out[")),
                     key=lambda port: int(port[9:-1]))
    if not outputs:
        raise TraceError(f"{path} has no scan_out port")
    for port in outputs:
        index = int(port[9:-1])
        net, flops, inversions, chain_clocks, partition = port, [], 0, set(), None
        for _ in range(len(instances) + 1):
            net = aliases.get(net, net)
            if ports.get(net) == "input":
                break
            if re.match(r"\d*'[bh]", net):
                raise TraceError(f"{port}: the chain is cut, a scan input reads {net}")
            if net not in drivers:
                raise TraceError(f"{port}: net {net} has no driver")
            name, pin = drivers[net]
            master = instances[name][0]
            if master.startswith("SDFH") and pin == "QN":
                flops.append(name)
                inversions += 1
                chain_clocks.add(clock_of(pin_net(instances, name, "CLK")))
                net = pin_net(instances, name, "SI")
            elif master.startswith(PASS_THROUGH + INVERTING):
                inversions += master.startswith(INVERTING)
                net = pin_net(instances, name, "A")
            elif not master.endswith(("_R", "_L", "_SL")) and pin.startswith("scan_out["):
                partition = name
                break
            else:
                raise TraceError(f"{port}: the chain passes {name} ({master}/{pin})")
        else:
            raise TraceError(f"{port}: the chain loops")
        if partition:
            continue
        if net != f"scan_in[{index}]":
            raise TraceError(f"{port}: the chain starts at {net}, not at scan_in[{index}]")
        if not flops:
            continue
        if len(chain_clocks) != 1:
            listed = ", ".join(sorted(chain_clocks))
            raise TraceError(f"{port}: the chain's flops take {len(chain_clocks)} clocks ({listed})")
        polarity = "inverted" if inversions % 2 else "same"
        chains.append((index, chain_clocks.pop(), len(flops), polarity, shown(flops[-1]), shown(flops[0])))
    if not chains:
        raise TraceError(f"{path} has no chain of its own flops")
    return chains


def read_table(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or line.startswith(("#", "synchronizer first stages")) or line.strip() == HEADER:
                continue
            if len(words) != 6 or not words[0].isdigit() or not words[2].isdigit():
                raise TraceError(f"{path}: unread line: {line.strip()}")
            chains[int(words[0])] = (words[1], int(words[2]))
    if not chains:
        raise TraceError(f"{path} lists no chain")
    return chains


def compare(frozen_path, table_path):
    """Exactly one chain is one flop longer than in the frozen layout, and every other is as long."""
    frozen, changed = read_table(frozen_path), read_table(table_path)
    print(f"frozen {frozen_path}")
    print(f"traced {table_path}")
    print(f"{'chain':>5}  {'clock':<9} {'frozen':>7} {'now':>7} {'change':>7}")
    grown, faults = [], []
    for index in sorted(set(frozen) | set(changed)):
        before, after = frozen.get(index), changed.get(index)
        if before is None or after is None:
            faults.append(f"chain {index} is only in the {'frozen' if after is None else 'traced'} list")
            continue
        difference = after[1] - before[1]
        print(f"{index:>5}  {after[0]:<9} {before[1]:>7} {after[1]:>7} {difference:>+7}")
        if after[0] != before[0]:
            faults.append(f"chain {index} is clocked by {after[0]}, not by {before[0]}")
        if difference == 1:
            grown.append(index)
        elif difference != 0:
            faults.append(f"chain {index} changed by {difference:+d} flops")
    if len(grown) != 1:
        faults.append(f"{len(grown)} chains are one flop longer, not exactly one")
    for fault in faults:
        print("FAIL " + fault)
    if faults:
        return 1
    print(f"pass: chain {grown[0]} is one flop longer and the other {len(changed) - 1} are unchanged")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace", help="write the chain table of a netlist's own flops")
    tracing.add_argument("--lef", action="append", default=[], help="further LEF, such as a partition abstract")
    tracing.add_argument("-o", "--output", required=True)
    tracing.add_argument("netlist")
    comparing = commands.add_parser("compare", help="hold a chain table to the frozen layout's")
    comparing.add_argument("frozen", help="the frozen layout's chain report (reports/5_scan_chains.rpt)")
    comparing.add_argument("table")
    arguments = parser.parse_args()

    try:
        if arguments.command == "compare":
            return compare(arguments.frozen, arguments.table)
        _, lef_pins = read_lef_sizes(kit_lefs(arguments.lef))
        chains = trace(arguments.netlist, lef_pins)
    except (OSError, TraceError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    lines = [f"# generated by scripts/scan_chains.py from {arguments.netlist}", HEADER]
    lines += [" ".join(str(field) for field in chain) for chain in chains]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Open a partition abstract's blockage at its signal pins, so that the top's router can reach them."""

import re
import sys

# space kept between a pin and the blockage beside it, along the edge (um)
SPACING = 0.036


def pins_by_layer(lef):
    """Signal pin rectangles by layer, from the PIN sections."""
    found = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", lef, re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^\n]*\n)+)", body):
            for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", rects):
                found.setdefault(layer, []).append(tuple(float(value) for value in rect))
    return found


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    edge = min(distances, key=distances.get)
    if distances[edge] > 1e-3:
        raise ValueError(f"pin {rect} is not on the boundary")
    return edge


def open_layer(rects, pins, width, height):
    """The blockage of one layer less a band along each edge with pins, closed again between the pins."""
    x0, y0, x1, y1 = rects[0]
    inner = [x0, y0, x1, y1]
    spans = {"west": [], "east": [], "south": [], "north": []}
    for pin in pins:
        edge = edge_of(pin, width, height)
        if edge == "west":
            inner[0] = max(inner[0], pin[2])
        elif edge == "east":
            inner[2] = min(inner[2], pin[0])
        elif edge == "south":
            inner[1] = max(inner[1], pin[3])
        else:
            inner[3] = min(inner[3], pin[1])
        if edge in ("west", "east"):
            spans[edge].append((pin[1] - SPACING, pin[3] + SPACING))
        else:
            spans[edge].append((pin[0] - SPACING, pin[2] + SPACING))
    blocks = [tuple(inner)]
    for edge, taken in spans.items():
        if not taken:
            continue
        low, high = (inner[1], inner[3]) if edge in ("west", "east") else (inner[0], inner[2])
        start = low
        for begin, end in sorted(taken) + [(high, high)]:
            if begin > start:
                if edge == "west":
                    blocks.append((x0, start, inner[0], begin))
                elif edge == "east":
                    blocks.append((inner[2], start, x1, begin))
                elif edge == "south":
                    blocks.append((start, y0, begin, inner[1]))
                else:
                    blocks.append((start, inner[3], begin, y1))
            start = max(start, end)
    return blocks


def minimum_widths(path):
    """Minimum width of each routing layer, from the technology LEF."""
    with open(path) as handle:
        tech = handle.read()
    widths = {}
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", tech, re.S | re.M):
        if re.search(r"TYPE ROUTING", body):
            widths[name] = float(re.search(r"^\s*WIDTH (\S+) ;", body, re.M).group(1))
    if not widths:
        raise SystemExit(f"{path}: no routing layer found")
    return widths


def tip_margins(path):
    """How much further than the end-of-line spacing to a wide shape the deck keeps a wire's tip, by layer.

    The deck holds a tip to every shape beyond it at the end-to-end spacing, where the LEF asks only the
    end-of-line spacing of a wire facing a wide shape. Facing a blockage, the router kept 38 nm on M5
    below the bin partitions' grid, and the deck wants 40 (M5.S.2).
    """
    with open(path) as handle:
        tech = handle.read()
    margins = {}
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", tech, re.S | re.M):
        rule = re.search(r"SPACING (\S+) ENDOFLINE \S+ WITHIN \S+ ENDTOEND (\S+)", body)
        direction = re.search(r"DIRECTION (\S+) ;", body)
        if rule and direction:
            margins[name] = (direction.group(1), float(rule.group(2)) - float(rule.group(1)))
    if not margins:
        raise SystemExit(f"{path}: no end-of-line rule found")
    return margins


def widen_at_boundary(obstructions, margins, width, height):
    """Blockage edges on or beyond the block's boundary moved out by the layer's tip margin."""
    widened = 0

    def widen_layer(match):
        nonlocal widened
        layer = match.group(1)
        if layer not in margins:
            return match.group(0)
        direction, margin = margins[layer]
        rects = []
        for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", match.group(2)):
            x0, y0, x1, y1 = (float(value) for value in rect)
            if direction == "VERTICAL":
                y0 = y0 - margin if y0 <= 0.0 else y0
                y1 = y1 + margin if y1 >= height else y1
            else:
                x0 = x0 - margin if x0 <= 0.0 else x0
                x1 = x1 + margin if x1 >= width else x1
            rects.append(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n")
        widened += 1
        return f"    LAYER {layer} ;\n" + "".join(rects)

    widened_text = re.sub(r"^    LAYER (\S+) ;\n((?:     RECT [^\n]*\n)+)", widen_layer, obstructions + "\n", flags=re.M)[:-1]
    return widened_text, widened


def option(arguments, name):
    if name not in arguments:
        raise SystemExit(f"{name} is required")
    return arguments[arguments.index(name) + 1]


def kept_boxes(arguments):
    """Boxes given as --keep LAYER:x0,y0,x1,y1, by layer."""
    kept = {}
    for index, argument in enumerate(arguments):
        if argument != "--keep":
            continue
        layer, box = arguments[index + 1].split(":")
        kept.setdefault(layer, []).append(tuple(float(value) for value in box.split(",")))
    return kept


def main():
    path = sys.argv[1]
    kept = kept_boxes(sys.argv[2:])
    with open(path) as handle:
        lef = handle.read()
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", lef).groups())
    start = lef.rindex("\n  OBS\n")
    end = lef.index("\n  END\n", start)
    obstructions = lef[start:end]
    pins = pins_by_layer(lef)
    opened = 0
    for layer, layer_pins in pins.items():
        match = re.search(r"\n    LAYER %s ;\n((?:     RECT [^\n]*\n)+)" % re.escape(layer), obstructions + "\n")
        if not match:
            continue
        rects = [tuple(float(value) for value in rect)
                 for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", match.group(1))]
        if len(rects) != 1:
            raise SystemExit(f"{path}: {layer} has {len(rects)} blockages, one over the whole block expected")
        blocks = open_layer(rects, layer_pins, width, height)
        text = "".join(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n" for x0, y0, x1, y1 in blocks)
        obstructions = obstructions.replace(match.group(0), f"\n    LAYER {layer} ;\n{text}")
        opened += len(layer_pins)
    if not opened:
        raise SystemExit(f"{path}: no signal pin lies under a blockage")

    # a layer whose blockage shrinks to the given boxes
    for layer, boxes in kept.items():
        match = re.search(r"\n    LAYER %s ;\n((?:     RECT [^\n]*\n)+)" % re.escape(layer), obstructions + "\n")
        if not match:
            raise SystemExit(f"{path}: no blockage on {layer} to shrink")
        for x0, y0, x1, y1 in boxes:
            if x0 >= x1 or y0 >= y1 or x1 < 0 or y1 < 0 or x0 > width or y0 > height:
                raise SystemExit(f"{path}: box {x0} {y0} {x1} {y1} on {layer} lies outside the block")
        text = "".join(f"     RECT  {max(x0, 0.0):.3f} {max(y0, 0.0):.3f} {min(x1, width):.3f} {min(y1, height):.3f} ;\n"
                       for x0, y0, x1, y1 in boxes)
        shrunk = (obstructions + "\n").replace(match.group(0), f"\n    LAYER {layer} ;\n{text}", 1)[:-1]
        if shrunk == obstructions:
            raise SystemExit(f"{path}: the blockage on {layer} was left as it was")
        obstructions = shrunk
    obstructions, widened = widen_at_boundary(obstructions, tip_margins(option(sys.argv[2:], "--tech")), width, height)
    if not widened:
        raise SystemExit(f"{path}: no blockage layer has an end-of-line rule")

    # The blockage stands for the partition's own wires, which are of minimum width, so the top keeps only
    # minimum spacing to it. As one wide shape it asked 72 nm on M4, which no wire onto a pin could keep.
    widths = minimum_widths(option(sys.argv[2:], "--tech"))
    ruled = 0

    def rule_width(match):
        nonlocal ruled
        if match.group(1) not in widths:
            return match.group(0)
        ruled += 1
        return f"\n    LAYER {match.group(1)} DESIGNRULEWIDTH {widths[match.group(1)]:.3f} ;\n"

    obstructions = re.sub(r"\n    LAYER (\S+) ;\n", rule_width, obstructions)
    if not ruled:
        raise SystemExit(f"{path}: no routing layer in the blockage")
    with open(path, "w") as handle:
        handle.write(lef[:start] + obstructions + lef[end:])
    print(f"{path}: blockage opened at {opened} pin shapes, {ruled} layers at minimum width, {widened} widened at the boundary"
          + "".join(f", {layer} blocked in {len(boxes)} boxes only" for layer, boxes in kept.items()))


if __name__ == "__main__":
    main()

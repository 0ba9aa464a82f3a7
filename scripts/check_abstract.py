#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_abstract.py
# Supply pins of an abstract reachable from above
# ----------------------------------------------------------------------------

# Usage: check_abstract.py ABSTRACT.lef TECH.lef [TOP_LAYER]
# Every port shape of a POWER or GROUND pin must be free of obstructions on
# its own layer and on every layer above it up to TOP_LAYER (M7), so that
# the top level can reach it from the layer above. Every supply pin must
# also have a shape on TOP_LAYER. Exits 1 on any miss or unread shape.

import re
import sys

SCALE = 10000
LAYER_DEFINITION = re.compile(r"^LAYER\s+(\S+)\s*$")
LAYER_TYPE = re.compile(r"^\s*TYPE\s+(ROUTING|CUT)\s*;")
PIN = re.compile(r"^\s*PIN\s+(\S+)")
USE = re.compile(r"^\s*USE\s+(\S+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)")
RECT = re.compile(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
UNREAD = re.compile(r"^\s*(POLYGON|VIA|PATH)\s")
END = re.compile(r"^\s*END\s*(\S*)")


def layer_order(path):
    order = []
    layer = None
    with open(path) as handle:
        for line in handle:
            match = LAYER_DEFINITION.match(line)
            if match:
                layer = match.group(1)
                continue
            if layer and LAYER_TYPE.match(line) and layer not in order:
                order.append(layer)
            match = END.match(line)
            if match and match.group(1) == layer:
                layer = None
    return order


def read_abstract(path):
    pins = {}
    obstructions = []
    unread = []
    pin = None
    use = None
    shapes = []
    inside_obs = False
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if re.match(r"^\s*OBS\s*$", line):
                inside_obs = True
                continue
            if inside_obs:
                if END.match(line):
                    inside_obs = False
                elif LAYER.match(line):
                    layer = LAYER.match(line).group(1)
                elif RECT.match(line):
                    obstructions.append((layer, box(RECT.match(line))))
                elif UNREAD.match(line):
                    unread.append(f"line {number}: {line.strip()}")
                continue
            match = PIN.match(line)
            if match:
                pin, use, shapes = match.group(1), None, []
                continue
            if pin is None:
                continue
            if USE.match(line):
                use = USE.match(line).group(1)
            elif LAYER.match(line):
                layer = LAYER.match(line).group(1)
            elif RECT.match(line):
                shapes.append((layer, box(RECT.match(line))))
            elif UNREAD.match(line) and use in ("POWER", "GROUND"):
                unread.append(f"line {number}: {line.strip()}")
            elif END.match(line) and END.match(line).group(1) == pin:
                if use in ("POWER", "GROUND"):
                    pins[pin] = shapes
                pin = None
    return pins, obstructions, unread


def box(match):
    return tuple(round(float(value) * SCALE) for value in match.groups())


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def microns(rect):
    return " ".join(f"{value / SCALE:.3f}" for value in rect)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: check_abstract.py ABSTRACT.lef TECH.lef [TOP_LAYER]")
    abstract, tech = sys.argv[1], sys.argv[2]
    top = sys.argv[3] if len(sys.argv) == 4 else "M7"
    order = layer_order(tech)
    if top not in order:
        sys.exit(f"FAIL  {tech} has no layer {top}")
    pins, obstructions, unread = read_abstract(abstract)
    failures = 0

    for line in unread:
        print(f"FAIL  shape that this check does not read, {line}")
        failures += 1
    if not pins:
        print(f"FAIL  {abstract} has no POWER or GROUND pin")
        failures += 1

    for name, shapes in sorted(pins.items()):
        on_top = [rect for layer, rect in shapes if layer == top]
        if not on_top:
            layers = sorted({layer for layer, _ in shapes})
            print(f"FAIL  {name} has no shape on {top} (its shapes are on {', '.join(layers) or 'no layer'})")
            failures += 1
        blocked = 0
        example = None
        for layer, rect in shapes:
            if layer not in order:
                print(f"FAIL  {name} has a shape on {layer}, which {tech} does not define")
                failures += 1
                continue
            above = order[order.index(layer):order.index(top) + 1]
            hits = [(other, obs) for other, obs in obstructions if other in above and overlap(rect, obs)]
            if hits:
                blocked += 1
                example = example or (layer, rect, hits[0])
        if blocked:
            layer, rect, (other, obs) = example
            print(f"FAIL  {name}: {blocked} of {len(shapes)} shapes lie under an obstruction, "
                  f"for example {layer} ({microns(rect)}) under {other} ({microns(obs)})")
            failures += 1
        elif shapes:
            print(f"pass  {name}: {len(shapes)} shapes, {len(on_top)} on {top}, none under an obstruction up to {top}")

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

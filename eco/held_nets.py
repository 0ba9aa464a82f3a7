#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# held_nets.py
# Held nets as special wiring, and routed nets spliced back
# ----------------------------------------------------------------------------

# Usage:
#   held_nets.py held    LAYOUT.def OUT.txt
#   held_nets.py prepare EDITED.def CHANGES.txt TECH.lef PATCHED.def NETS.txt
#   held_nets.py hold   PATCHED.def NETS.txt TECH.lef SCRATCH.def
#   held_nets.py splice PATCHED.def NETS.txt ROUTED.def OUT.def
#
# prepare cuts the pins that an edit moved off a net with wires on the held
# layers free of that net, and lists every other changed net for routing.
# hold writes a copy of the patched layout in which every net outside the
# list is a special net whose wires are fixed shapes, so that a routing
# session routes the listed nets and cannot move any other wire. splice
# takes the listed nets from that session's result into the patched layout,
# and leaves every other line as it was.

import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def unescape(name):
    return name.replace("\\", "")


def read_list(path):
    with open(path) as handle:
        return {unescape(line.split()[0]) for line in handle if line.strip()}


def layer_widths(lef_path, dbu):
    widths = {}
    layer = None
    routing = False
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1:
                layer = words[1]
                routing = False
            elif words[0] == "TYPE" and layer:
                routing = words[1].startswith("ROUTING")
            elif words[0] == "WIDTH" and layer and routing and layer not in widths:
                widths[layer] = round(float(words[1]) * dbu)
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    return widths


def via_shapes(lef_path, dbu, lines, marks):
    """Metal shapes of each via, from the technology LEF and the DEF."""
    shapes = {}
    name = None
    layer = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) > 1:
                name = words[1]
                shapes[name] = {}
            elif words[0] == "END" and name and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT" and layer.startswith("M"):
                x0, y0, x1, y1 = [round(float(value) * dbu) for value in words[1:5]]
                shapes[name][layer] = (x0, y0, x1, y1)
    if "VIAS" in marks:
        for line in lines[marks["VIAS"] + 1:marks["END VIAS"]]:
            if not line.lstrip().startswith("- "):
                continue
            found = re.findall(r"\+ RECT (M\d) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                shapes[line.split()[1]] = {layer: tuple(int(v) for v in box) for layer, *box in found}
    return shapes


def split_sections(lines):
    """Index of the NETS and SPECIALNETS sections and of each net entry."""
    marks = {}
    for index, line in enumerate(lines):
        for name in ("NETS", "SPECIALNETS"):
            if line.startswith(name + " "):
                marks[name] = index
            if line.startswith("END " + name):
                marks["END " + name] = index
    return marks


def entries(lines, start, end):
    """Net entries between two line indices, as (name, first, last) inclusive."""
    found = []
    index = start + 1
    while index < end:
        line = lines[index]
        if line.lstrip().startswith("- "):
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            name = unescape(line.split()[1])
            found.append((name, first, index))
        index += 1
    return found


def special_wiring(text, widths, dbu_ext_default=True):
    """Routing of a regular net as special wiring statements."""
    statements = []
    rects = []
    body = text.split("+ ROUTED", 1)
    if len(body) < 2:
        return statements, rects
    routing = body[1]
    routing = routing.split(";")[0]
    for part in re.split(r"\bNEW\b", routing):
        part = part.replace("TAPER", " ").strip()
        if not part:
            continue
        words = part.split(None, 1)
        layer = words[0]
        rest = words[1] if len(words) > 1 else ""
        half = widths[layer] // 2
        if "RECT" in rest:
            point, rect = rest.split("RECT")
            x, y = [int(v) for v in POINT.search(point).groups()[:2]]
            dx1, dy1, dx2, dy2 = [int(v) for v in re.findall(r"-?\d+", rect)]
            rects.append(f"+ RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
            continue
        points = list(POINT.finditer(rest))
        tail = rest[points[-1].end():].strip() if points else ""
        if len(points) == 1:
            x, y, _ = points[0].groups()
            statements.append(f"{layer} 0 ( {x} {y} ) {tail}".rstrip())
            continue
        rendered = []
        for match in points:
            x, y, extension = match.groups()
            extension = extension if extension is not None else str(half)
            rendered.append(f"( {x} {y} {extension} )")
        statements.append(f"{layer} {widths[layer]} {' '.join(rendered)} {tail}".rstrip())
    return statements, rects


HELD_LAYERS = {"M6", "M7"}
VIA_SHAPES = {}
HELD_CUTS = {"V5", "V6"}


def via_layers(lines, marks):
    """Metal and cut layers of each via of the DEF's VIAS section."""
    layers = {}
    if "VIAS" not in marks:
        return layers
    for line in lines[marks["VIAS"] + 1:marks["END VIAS"]]:
        if not line.lstrip().startswith("- "):
            continue
        name = line.split()[1]
        found = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
        if found:
            layers[name] = list(found[0])
        else:
            layers[name] = sorted(set(re.findall(r"\+ RECT (\S+)", line)))
    return layers


def via_metals(name, defined):
    match = re.match(r"^VIA(\d)(\d)$", name)
    if match:
        low, high = match.groups()
        return [f"M{low}", f"V{low}", f"M{high}"]
    return defined.get(name, [])


def elements_of(text, widths, defined):
    """Wire segments, vias and patches of a regular net as rectangles."""
    elements = []
    body = text.split("+ ROUTED", 1)
    if len(body) < 2:
        return elements
    for part in re.split(r"\bNEW\b", body[1].split(";")[0]):
        part = part.replace("TAPER", " ").strip()
        if not part:
            continue
        layer, rest = (part.split(None, 1) + [""])[:2]
        half = widths[layer] // 2
        points = []
        last = (0, 0)
        for match in POINT.finditer(rest):
            x, y, _ = match.groups()
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
            last = (x, y)
        if "RECT" in rest:
            dx1, dy1, dx2, dy2 = [int(v) for v in re.findall(r"-?\d+", rest.split("RECT")[1])]
            x, y = points[0]
            elements.append({"kind": "patch", "layers": {layer},
                             "boxes": {layer: (x + dx1, y + dy1, x + dx2, y + dy2)}, "text": part})
            continue
        boxes = {}
        if len(points) >= 2:
            (x1, y1), (x2, y2) = points[0], points[1]
            boxes[layer] = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
        tail = rest[list(POINT.finditer(rest))[-1].end():].split()
        held = layer in HELD_LAYERS
        if tail:
            metals = via_metals(tail[0], defined)
            x, y = points[-1]
            for metal in metals:
                if metal.startswith("M"):
                    pad = widths[metal] // 2
                    box = (x - pad, y - pad, x + pad, y + pad)
                    shape = VIA_SHAPES.get(tail[0], {}).get(metal)
                    if shape:
                        box = (x + shape[0], y + shape[1], x + shape[2], y + shape[3])
                    if metal in boxes:
                        old = boxes[metal]
                        box = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
                    boxes[metal] = box
            held = held or any(metal in HELD_CUTS for metal in metals)
        elements.append({"kind": "wire", "layers": set(boxes), "boxes": boxes, "text": part, "held": held})
    return elements


def touches(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def connected(first, second):
    return any(layer in second["boxes"] and touches(box, second["boxes"][layer])
               for layer, box in first["boxes"].items())


def trim_net(text, widths, defined, lost, kept):
    """Routing of a net with the branches to its lost pins removed.

    A wire that touches no kept pin, and whose neighbours meet each other
    without it, joins nothing and is removed. Repeated, this takes each
    branch from a lost pin back to its junction with the rest of the tree.
    Wires on the held layers stay, and so does a wire that joins one."""
    elements = elements_of(text, widths, defined)
    wires = [element for element in elements if element["kind"] == "wire"]
    patches = [element for element in elements if element["kind"] == "patch"]

    def anchored(element):
        return any(layer in element["boxes"] and touches(element["boxes"][layer], box)
                   for layer, box in kept)

    alive = set(range(len(wires)))
    neighbours = {index: {other for other in range(len(wires))
                          if other != index and connected(wires[index], wires[other])}
                  for index in range(len(wires))}
    changed = True
    while changed:
        changed = False
        for index in sorted(alive):
            wire = wires[index]
            if wire["held"] or anchored(wire):
                continue
            live = neighbours[index] & alive
            if any(wires[other]["held"] for other in live):
                continue
            # A wire whose neighbours also meet each other joins nothing.
            if all(other in neighbours[first] for first in live for other in live if other != first):
                alive.discard(index)
                changed = True
    removed = set(range(len(wires))) - alive
    for index in alive:
        for layer, box in lost:
            if layer in wires[index]["boxes"] and touches(wires[index]["boxes"][layer], box):
                raise ValueError(f"a kept wire still touches a lost pin on {layer}: {wires[index]['text']}")
    # The kept pins must still meet through the wires that stay.
    reached = set()
    if kept:
        first = kept[0]
        queue = [index for index in alive
                 if first[0] in wires[index]["boxes"] and touches(wires[index]["boxes"][first[0]], first[1])]
        reached.update(queue)
        while queue:
            index = queue.pop()
            for other in neighbours[index] & alive:
                if other not in reached:
                    reached.add(other)
                    queue.append(other)
        for layer, box in kept[1:]:
            if not any(layer in wires[index]["boxes"] and touches(wires[index]["boxes"][layer], box)
                       for index in reached):
                raise ValueError(f"the kept pin at {box} is cut off from the rest of the net")
    kept_patches = [patch for patch in patches
                    if any(connected(patch, wires[index]) for index in alive)]
    parts = [wires[index]["text"] for index in sorted(alive)] + [patch["text"] for patch in kept_patches]
    head = text.split("+ ROUTED", 1)[0].rstrip()
    routing = "\n      + ROUTED " + "\n      NEW ".join(parts) if parts else ""
    return head + routing + " ;", len(removed), len(patches) - len(kept_patches)


def prepare(patched, changes_path, lef_path, out_path, route_path):
    """Trims nets that lost pins and lists the nets that are routed anew."""
    changes = {}
    with open(changes_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            net = unescape(words[1])
            entry = changes.setdefault(net, {"lost": [], "kept": [], "gained": 0, "new": False})
            if words[0] == "new":
                entry["new"] = True
            elif words[0] == "gained":
                entry["gained"] += 1
            elif words[0] in ("lost", "kept"):
                entry[words[0]].append((words[2], tuple(int(v) for v in words[3:7])))
    with open(patched) as handle:
        lines = handle.read().split("\n")
    dbu = int(next(line.split()[3] for line in lines if line.startswith("UNITS DISTANCE MICRONS")))
    widths = layer_widths(lef_path, dbu)
    marks = split_sections(lines)
    for index, line in enumerate(lines):
        if line.startswith("VIAS "):
            marks["VIAS"] = index
        if line.startswith("END VIAS"):
            marks["END VIAS"] = index
    defined = via_layers(lines, marks)
    VIA_SHAPES.update(via_shapes(lef_path, dbu, lines, marks))

    route = []
    status = 0
    replaced = {}
    for name, first, last in entries(lines, marks["NETS"], marks["END NETS"]):
        if name not in changes:
            continue
        entry = changes[name]
        text = "\n".join(lines[first:last + 1])
        elements = elements_of(text, widths, defined)
        held = any(element.get("held") for element in elements)
        if entry["new"] or not held:
            route.append(name)
            print(f"info  {name}: routed anew on M1 to M5")
        elif entry["gained"]:
            print(f"FAIL  {name} gains a pin and has wires on held layers")
            status = 1
        else:
            try:
                replaced[first, last], wires, patches = trim_net(text, widths, defined, entry["lost"], entry["kept"])
            except ValueError as error:
                print(f"FAIL  {name}: {error}")
                status = 1
                continue
            print(f"info  {name}: {len(entry['lost'])} pins cut free, {wires} wires and {patches} patches removed, held wires kept")
    missing = set(changes) - {name for name, _, _ in entries(lines, marks["NETS"], marks["END NETS"])}
    for name in sorted(missing):
        print(f"FAIL  {name} is not in the layout")
        status = 1

    out = []
    index = 0
    for (first, last), text in sorted(replaced.items()):
        out.extend(lines[index:first])
        out.append(text)
        index = last + 1
    out.extend(lines[index:])
    with open(out_path, "w") as handle:
        handle.write("\n".join(out))
    with open(route_path, "w") as handle:
        handle.write("".join(f"{name}\n" for name in route))
    return status


def hold(patched, nets_path, lef_path, out_path):
    listed = read_list(nets_path)
    with open(patched) as handle:
        lines = handle.read().split("\n")
    dbu = 1000
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
    widths = layer_widths(lef_path, dbu)
    marks = split_sections(lines)
    regular = entries(lines, marks["NETS"], marks["END NETS"])
    special = entries(lines, marks["SPECIALNETS"], marks["END SPECIALNETS"])

    kept = []
    moved = []
    found = set()
    for name, first, last in regular:
        text = "\n".join(lines[first:last + 1])
        head = text.split("+ ROUTED", 1)[0].rstrip().rstrip(";").rstrip()
        if name in listed:
            found.add(name)
            kept.append(head + " ;")
            continue
        statements, rects = special_wiring(text, widths)
        head = re.sub(r"\+\s+(NONDEFAULTRULE|REGION)\s+\S+", "", head)
        if not statements and not rects:
            moved.append(head + " ;")
            continue
        wiring = ""
        if statements:
            wiring = "\n      + ROUTED " + "\n      NEW ".join(statements)
        if rects:
            wiring += "\n      " + "\n      ".join(rects)
        moved.append(head + wiring + " ;")
    missing = listed - found
    if missing:
        sys.exit(f"FAIL  listed nets not in the layout: {' '.join(sorted(missing))}")

    special_text = ["\n".join(lines[first:last + 1]) for _, first, last in special]
    out = lines[:marks["SPECIALNETS"]]
    out.append(f"SPECIALNETS {len(special_text) + len(moved)} ;")
    out.extend(special_text)
    out.extend(moved)
    out.append("END SPECIALNETS")
    between = lines[marks["END SPECIALNETS"] + 1:marks["NETS"]]
    out.extend(between)
    out.append(f"NETS {len(kept)} ;")
    out.extend(kept)
    out.extend(lines[marks["END NETS"]:])
    with open(out_path, "w") as handle:
        handle.write("\n".join(out))
    print(f"info  {len(kept)} nets left to route, {len(moved)} held as special wiring")


def held(layout, out_path):
    """Lists the regular nets that have wires on the held layers."""
    with open(layout) as handle:
        lines = handle.read().split("\n")
    dbu = int(next(line.split()[3] for line in lines if line.startswith("UNITS DISTANCE MICRONS")))
    marks = split_sections(lines)
    for index, line in enumerate(lines):
        if line.startswith("VIAS "):
            marks["VIAS"] = index
        if line.startswith("END VIAS"):
            marks["END VIAS"] = index
    defined = via_layers(lines, marks)
    found = []
    for name, first, last in entries(lines, marks["NETS"], marks["END NETS"]):
        text = "\n".join(lines[first:last + 1])
        if "+ ROUTED" not in text:
            continue
        for part in re.split(r"\bNEW\b", text.split("+ ROUTED", 1)[1].split(";")[0]):
            words = part.replace("TAPER", " ").split()
            if not words:
                continue
            vias = [word for word in words[1:] if not re.match(r"^[-\d()*]+$", word) and word != "RECT"]
            cuts = [layer for via in vias for layer in via_metals(via, defined)]
            if words[0] in HELD_LAYERS or any(layer in HELD_CUTS for layer in cuts):
                found.append(name)
                break
    with open(out_path, "w") as handle:
        handle.write("".join(f"{name}\n" for name in found))
    print(f"info  {len(found)} nets have wires on M6, M7, V5 or V6")


def splice(patched, nets_path, routed, out_path):
    listed = read_list(nets_path)
    with open(routed) as handle:
        routed_lines = handle.read().split("\n")
    marks = split_sections(routed_lines)
    routed_nets = {name: "\n".join(routed_lines[first:last + 1])
                   for name, first, last in entries(routed_lines, marks["NETS"], marks["END NETS"])
                   if name in listed}
    missing = listed - set(routed_nets)
    if missing:
        sys.exit(f"FAIL  nets not routed: {' '.join(sorted(missing))}")
    # A net left with one pin, such as a tie net whose loads all moved, has
    # nothing to route.
    unrouted = [name for name, text in routed_nets.items()
                if "+ ROUTED" not in text and len(PIN.findall(text.split("+")[0])) > 1]
    if unrouted:
        sys.exit(f"FAIL  nets without wires: {' '.join(sorted(unrouted))}")

    with open(patched) as handle:
        lines = handle.read().split("\n")
    marks = split_sections(lines)
    out = lines[:marks["NETS"] + 1]
    index = marks["NETS"] + 1
    replaced = 0
    for name, first, last in entries(lines, marks["NETS"], marks["END NETS"]):
        out.extend(lines[index:first])
        if name in listed:
            out.append(routed_nets[name])
            replaced += 1
        else:
            out.extend(lines[first:last + 1])
        index = last + 1
    out.extend(lines[index:])
    with open(out_path, "w") as handle:
        handle.write("\n".join(out))
    print(f"info  {replaced} routed nets spliced into {out_path}")


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "held":
        held(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == "prepare":
        sys.exit(prepare(*sys.argv[2:]))
    else:
        sys.exit(__doc__ or "usage: held_nets.py hold|splice ...")

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_table.py
# Pin walls and pin order by edge from a DEF
# ----------------------------------------------------------------------------

# Usage: pin_table.py FINAL.def
# Prints two reStructuredText tables for the integration notes: the walls
# by edge, and the port groups of each edge in order. Positions are pin
# centres along the edge in um from the die's south-west corner, west to
# east on the north and south edges and south to north on the east and west
# edges. The supply pins are left out.

import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DIEAREA = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
EDGES = ["North", "East", "West", "South"]


def read_pins(path):
    units = 1000
    die = None
    pins = []
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if UNITS.match(line):
                units = int(UNITS.match(line).group(1))
            elif DIEAREA.match(line):
                die = [int(value) for value in DIEAREA.match(line).groups()]
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                if PIN.match(line):
                    current = {"name": PIN.match(line).group(1), "special": "SPECIAL" in line}
                    pins.append(current)
                if current is not None and LAYER.search(line) and "layer" not in current:
                    found = LAYER.search(line)
                    current["layer"] = found.group(1)
                    box = [int(value) for value in found.groups()[1:]]
                    current["size"] = (abs(box[2] - box[0]), abs(box[3] - box[1]))
                if current is not None and PLACED.search(line):
                    current["x"], current["y"] = (int(value) for value in PLACED.search(line).groups())
    if die is None:
        sys.exit("FAIL no DIEAREA in " + path)
    return units, die, [pin for pin in pins if not pin["special"]]


def edge_of(pin, die):
    distances = {
        "West": abs(pin["x"] - die[0]),
        "South": abs(pin["y"] - die[1]),
        "East": abs(die[2] - pin["x"]),
        "North": abs(die[3] - pin["y"]),
    }
    return min(distances, key=distances.get)


def group_of(name):
    base = re.sub(r"\[\d+\]$", "", name)
    if re.match(r"^ring_(in|out)_", base):
        return re.sub(r"^(ring_(in|out))_.*", r"\1_*", base)
    if base.startswith("seq_cmd_"):
        return "seq_cmd_*"
    handshake = re.match(r"^(.*)_(valid|ready|data)$", base)
    if handshake:
        return handshake.group(1) + "_*"
    return base


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_table.py FINAL.def")
    units, die, pins = read_pins(sys.argv[1])
    if not pins:
        sys.exit("FAIL no signal pins in " + sys.argv[1])

    by_edge = {edge: [] for edge in EDGES}
    for pin in pins:
        edge = edge_of(pin, die)
        pin["along"] = (pin["x"] if edge in ("North", "South") else pin["y"]) / units
        by_edge[edge].append(pin)

    # Walls
    walls = []
    for edge in EDGES:
        wall = sorted(by_edge[edge], key=lambda pin: pin["along"])
        if not wall:
            continue
        layers = sorted({pin["layer"] for pin in wall})
        sizes = []
        for layer in layers:
            size = next(pin["size"] for pin in wall if pin["layer"] == layer)
            sizes.append("%s %.3f x %.3f" % (layer, min(size) / units, max(size) / units))
        pitch = (wall[-1]["along"] - wall[0]["along"]) / (len(wall) - 1) if len(wall) > 1 else 0.0
        walls.append([edge, len(wall), ", ".join(sizes), "%.3f" % wall[0]["along"],
                      "%.3f" % wall[-1]["along"], "%.3f" % pitch])
    print(table(["Edge", "Pins", "Layer and pin size (um)", "First (um)", "Last (um)", "Pitch (um)"], walls))
    print()

    # Order by edge
    rows = []
    for edge in EDGES:
        wall = sorted(by_edge[edge], key=lambda pin: pin["along"])
        runs = []
        for pin in wall:
            group = group_of(pin["name"])
            if runs and runs[-1]["group"] == group:
                runs[-1]["pins"].append(pin)
            else:
                runs.append({"group": group, "pins": [pin]})
        for run in runs:
            layers = ", ".join(sorted({pin["layer"] for pin in run["pins"]}))
            rows.append([edge, "``%s``" % run["group"], len(run["pins"]), layers,
                         "%.3f" % run["pins"][0]["along"], "%.3f" % run["pins"][-1]["along"]])
            edge = ""
    print(table(["Edge", "Ports", "Pins", "Layers", "From (um)", "To (um)"], rows))


if __name__ == "__main__":
    main()

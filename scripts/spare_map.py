#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_map.py
# Spare cell map of a final DEF
# ----------------------------------------------------------------------------

# Usage: spare_map.py FINAL.def OUT.rst CELLS.lef... [--chains scan_chains.txt]

import argparse
import os
import re
import sys
import textwrap

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SPARE = re.compile(r"^spare_(\d+)_(\S+)$")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROLES = ["flop_0", "flop_1", "nand2_0", "nand2_1", "nor2_0", "nor2_1", "inv_0", "inv_1",
         "aoi22", "oai22", "xor2", "buf", "tie_high", "tie_low"]
SCAN_PINS = {"CLK", "SE", "SI"}


def fail(text):
    print(f"FAIL  {text}", file=sys.stderr)
    sys.exit(1)


def read_lefs(paths):
    macros = {}
    name = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "pins": {}}
                    pin = None
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def read_def(path):
    units = None
    cells = {}
    pins = {}
    section = None
    net = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and "spare_" in line:
                match = COMPONENT.match(line)
                if match is None:
                    fail(f"unparsed component line in {path}: {line.strip()}")
                name, master, x, y, orient = match.groups()
                if SPARE.match(name):
                    cells[name] = (master, int(x), int(y), orient)
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    in_pins = True
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if in_pins:
                    head, plus, _ = line.partition(" + ")
                    if plus or line.lstrip().startswith("+"):
                        in_pins = False
                        if line.lstrip().startswith("+"):
                            head = ""
                    if "spare_" in head:
                        for inst, pin in PIN.findall(head):
                            if inst.startswith("spare_"):
                                pins[(inst, pin)] = net
                    if head.rstrip().endswith(";"):
                        in_pins = False
    if units is None:
        fail(f"no UNITS in {path}")
    return units, cells, pins


def read_chains(path):
    places = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4:
                fail(f"unparsed chain line in {path}: {line.strip()}")
            places[words[3]] = (words[0], words[2])
    return places


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--chains")
    args = parser.parse_args()

    macros = read_lefs(args.lef)
    units, cells, pins = read_def(args.def_file)
    chains = read_chains(args.chains) if args.chains else {}
    if not cells:
        fail(f"no spare cells in {args.def_file}")

    # Cells by cluster, with their centers and state
    clusters = {}
    for name, (master, x, y, orient) in cells.items():
        number, role = SPARE.match(name).groups()
        if master not in macros or macros[master]["size"] is None:
            fail(f"no LEF size for {master} of {name}")
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = x / units, y / units
        tie = f"spare_{number}_{'high' if role in ('nand2_0', 'nand2_1', 'aoi22', 'tie_high') else 'low'}"
        inputs = []
        outputs = []
        for pin, direction in sorted(macros[master]["pins"].items()):
            net = pins.get((name, pin))
            if direction == "INPUT" and pin not in SCAN_PINS:
                inputs.append(net)
            elif direction == "OUTPUT":
                outputs.append(net)
        if role.startswith("tie_"):
            free = outputs == [tie]
        elif role.startswith("flop_"):
            free = inputs == [tie]
        else:
            free = all(net == tie for net in inputs) and all(net is None for net in outputs)
        place = chains.get(name)
        note = f"chain {place[0]}, place {place[1]}" if place else ""
        clusters.setdefault(number, []).append(
            dict(name=name, role=role, master=master, left=left, bottom=bottom, orient=orient,
                 centre=(left + width / 2, bottom + height / 2), tie=tie, free=free, note=note))

    order = {role: index for index, role in enumerate(ROLES)}
    cluster_rows = []
    cell_rows = []
    for number in sorted(clusters, key=int):
        members = sorted(clusters[number], key=lambda cell: order.get(cell["role"], len(ROLES)))
        centre_x = sum(cell["centre"][0] for cell in members) / len(members)
        centre_y = sum(cell["centre"][1] for cell in members) / len(members)
        free = sum(cell["free"] for cell in members)
        cluster_rows.append([number, f"{centre_x:.2f}", f"{centre_y:.2f}", len(members), free])
        for cell in members:
            cell_rows.append([number, cell["name"], cell["master"], f"{cell['left']:.3f}", f"{cell['bottom']:.3f}",
                              cell["orient"], cell["tie"] if not cell["role"].startswith("tie_") else "",
                              "free" if cell["free"] else "used", cell["note"]])

    source = os.path.join(os.path.basename(os.path.dirname(os.path.abspath(args.def_file))),
                          os.path.basename(args.def_file))
    total = sum(len(members) for members in clusters.values())
    used = sum(1 for row in cell_rows if row[7] == "used")
    wrap = textwrap.fill
    text = [
        f".. Generated by scripts/spare_map.py (make spare-map) from {source}. Do not edit.",
        "",
        "==============",
        "Spare cell map",
        "==============",
        "",
        wrap(f"The layout in {source} contains {len(clusters)} spare clusters with {total} cells, of which "
             f"{used} are used. Gate inputs are tied to the cluster's own tie nets and gate outputs are open, "
             "so a cell is free while that holds. Spare flops are clocked from core_clk without a clock gate "
             "and stand in the scan chains. Coordinates are in um from the die origin.", 100),
        "",
        "1 Clusters",
        "==========",
        "",
        wrap("The center of a cluster is the mean of its cells' centers. Table 1 gives the center and the "
             "number of free cells of each cluster.", 100),
        "",
        ".. table:: Table 1. Spare clusters",
        "",
    ]
    text += ["   " + line for line in table(["Cluster", "x (um)", "y (um)", "Cells", "Free"], cluster_rows)]
    text += [
        "",
        "2 Cells",
        "=======",
        "",
        wrap("Table 2 gives every spare cell with its placement origin and orientation as in the DEF, the tie "
             "net of its inputs, and for a spare flop its place in the scan chains.", 100),
        "",
        ".. table:: Table 2. Spare cells",
        "",
    ]
    text += ["   " + line for line in table(["Cluster", "Instance", "Cell", "x (um)", "y (um)", "Orient",
                                              "Tie net", "State", "Scan chain"], cell_rows)]
    with open(args.output, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"info  {len(clusters)} clusters, {total} spare cells ({used} used) written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

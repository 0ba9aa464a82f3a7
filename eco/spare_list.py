#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_list.py
# Spare cells and their pin nets from a DEF
# ----------------------------------------------------------------------------

# Usage: spare_list.py LAYOUT.def OUT.txt
# Writes one line a spare pin, "instance master pin net", and a line
# "instance master" for a spare with no connected pin. An ECO netlist takes
# the spares from this list before the layout update.

import re
import sys

SPARE = re.compile(r"^spare_\d+_\w+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
NET = re.compile(r"^\s*-\s+(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name):
    return name.replace("\\", "")


def main(def_path, out_path):
    masters = {}
    pins = {}
    section = None
    net = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match and SPARE.match(unescape(match.group(1))):
                    masters[unescape(match.group(1))] = match.group(2)
            elif section == "nets":
                match = NET.match(line)
                if match:
                    net = unescape(match.group(1))
                for inst, pin in PIN.findall(line):
                    inst = unescape(inst)
                    if inst in masters:
                        pins.setdefault(inst, []).append((pin, net))

    if not masters:
        sys.exit(f"FAIL  no spare cell in {def_path}")
    with open(out_path, "w") as out:
        for inst in sorted(masters):
            if inst not in pins:
                out.write(f"{inst} {masters[inst]}\n")
            for pin, net in sorted(pins.get(inst, [])):
                out.write(f"{inst} {masters[inst]} {pin} {net}\n")
    print(f"info  {len(masters)} spare cells listed from {def_path}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: spare_list.py LAYOUT.def OUT.txt")
    main(sys.argv[1], sys.argv[2])

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_eco.py
# Cells that an ECO added, moved or removed
# ----------------------------------------------------------------------------

# Usage: check_eco.py START.def END.def LIMIT
# A cell counts as kept when a cell of the same name, cell type and place
# stands in both layouts, as moved when only its place differs, and as added
# when its name is new or its cell type changed. Filler and tap cells are
# left out, since the router's filler step replaces them wholesale. Exits 1
# when added and moved cells together exceed LIMIT, or when a spare cell of
# START is missing, moved, turned or rewired in END.

import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
LEFT_OUT = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SPARE = re.compile(r"^spare_(\d+)_(\S+)$")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = COMPONENT.match(line)
            if match is None:
                if line.lstrip().startswith("-"):
                    sys.exit(f"FAIL  unparsed component line in {path}: {line.strip()}")
                continue
            name, master, x, y, orient = match.groups()
            if LEFT_OUT.match(master):
                continue
            cells[name] = (master, int(x), int(y), orient)
    if not cells:
        sys.exit(f"FAIL  no components read from {path}")
    return cells


# Net of every pin of a spare cell, taken from the pin list of each net
# before its first property, so that routing points are not read as pins.
def spare_pins(path):
    pins = {}
    inside = False
    net = None
    listing = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                words = text.split(None, 2)
                net = words[1]
                text = words[2] if len(words) > 2 else ""
                listing = True
            if not listing:
                continue
            head, plus, _ = (" " + text).partition(" + ")
            if plus or head.rstrip().endswith(";"):
                listing = False
            if "spare_" in head:
                for inst, pin in PIN.findall(head):
                    if SPARE.match(inst):
                        pins.setdefault(inst, {})[pin] = net
    return pins


def check_spares(start_path, start, end_path, end):
    spares = sorted(name for name in start if SPARE.match(name))
    if not spares:
        print(f"FAIL  no spare cells in {start_path}, so none can be followed")
        return False
    start_pins = spare_pins(start_path)
    end_pins = spare_pins(end_path)
    faults = []
    kept = {}
    for name in spares:
        cluster = SPARE.match(name).group(1)
        kept.setdefault(cluster, [])
        if name not in end:
            faults.append(f"{name} missing")
            continue
        if end[name][0] != start[name][0]:
            faults.append(f"{name} changed from {start[name][0]} to {end[name][0]}")
            continue
        if end[name][1:] != start[name][1:]:
            faults.append("{} moved from ({} {} {}) to ({} {} {})".format(name, *start[name][1:], *end[name][1:]))
            continue
        before = start_pins.get(name, {})
        after = end_pins.get(name, {})
        changed = [f"{pin} {before.get(pin, 'open')} to {after.get(pin, 'open')}"
                   for pin in sorted(set(before) | set(after)) if before.get(pin) != after.get(pin)]
        if changed:
            faults.append(f"{name} rewired: {', '.join(changed)}")
            continue
        kept[cluster].append(name)
    for fault in faults:
        print(f"FAIL  spare {fault}")
    for cluster in sorted(kept, key=int):
        roles = " ".join(SPARE.match(name).group(2) for name in kept[cluster])
        print(f"info  spare_{cluster}: {len(kept[cluster])} kept ({roles})")
    total = sum(len(names) for names in kept.values())
    verdict = "pass" if not faults else "FAIL"
    print(f"{verdict}  {total} of {len(spares)} spares of {len(kept)} clusters kept in place, orientation and wiring "
          f"({len(faults)} missing, moved or rewired)")
    return not faults


def main():
    start_path, end_path, limit = sys.argv[1], sys.argv[2], int(sys.argv[3])
    start = components(start_path)
    end = components(end_path)
    added = moved = kept = 0
    for name, (master, x, y, orient) in end.items():
        if name not in start or start[name][0] != master:
            added += 1
        elif start[name][1:3] != (x, y):
            moved += 1
        else:
            kept += 1
    removed = sum(1 for name, cell in start.items() if name not in end or end[name][0] != cell[0])
    verdict = "pass" if added + moved <= limit else "FAIL"
    print(f"{verdict}  {added} cells added and {moved} moved, at most {limit} together "
          f"({removed} removed, {kept} kept; fillers and taps left out)")
    spares_kept = check_spares(start_path, start, end_path, end)
    return 0 if verdict == "pass" and spares_kept else 1


if __name__ == "__main__":
    sys.exit(main())

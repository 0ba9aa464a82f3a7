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
# when added and moved cells together exceed LIMIT.

import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
LEFT_OUT = re.compile(r"^(FILLER|TAPCELL|DECAP)")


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
            name, master, x, y = match.groups()
            if LEFT_OUT.match(master):
                continue
            cells[name] = (master, int(x), int(y))
    if not cells:
        sys.exit(f"FAIL  no components read from {path}")
    return cells


def main():
    start_path, end_path, limit = sys.argv[1], sys.argv[2], int(sys.argv[3])
    start = components(start_path)
    end = components(end_path)
    added = moved = kept = 0
    for name, (master, x, y) in end.items():
        if name not in start or start[name][0] != master:
            added += 1
        elif start[name][1:] != (x, y):
            moved += 1
        else:
            kept += 1
    removed = sum(1 for name, cell in start.items() if name not in end or end[name][0] != cell[0])
    verdict = "pass" if added + moved <= limit else "FAIL"
    print(f"{verdict}  {added} cells added and {moved} moved, at most {limit} together "
          f"({removed} removed, {kept} kept; fillers and taps left out)")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())

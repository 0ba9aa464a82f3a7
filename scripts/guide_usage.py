#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# guide_usage.py
# Global-route usage of one layer by band
# ----------------------------------------------------------------------------
"""Usage: guide_usage.py ROUTE_GUIDE DEF LAYER BAND=Y0:Y1 [BAND=Y0:Y1 ...]

Counts the global router's guides on LAYER (a vertical layer) in each gcell
and sets them against the layer's tracks that no supply wire of the DEF
covers. Bands are given in um. Prints, for each band, the mean usage and the
usage of the fullest 10.8 um wide column.
"""

import re
import sys
from collections import defaultdict

TRACK_PITCH_UM = {"M5": 0.048, "M7": 0.064}
WINDOW_UM = 10.8


def read_guides(path, layer):
    boxes = []
    with open(path) as guide:
        for line in guide:
            fields = line.split()
            if len(fields) == 5 and fields[4] == layer:
                boxes.append(tuple(int(value) for value in fields[:4]))
    return boxes


def read_supply(path, layer):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    shapes = []
    pattern = rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)"
    for width, x0, y0, x1, y1 in re.findall(pattern, section):
        width, x0, y0 = int(width), int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        if x0 == x1:
            shapes.append((x0 - width // 2, min(y0, y1), x0 + width // 2, max(y0, y1)))
    return units, die, shapes


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    guide_path, def_path, layer = sys.argv[1:4]
    bands = []
    for arg in sys.argv[4:]:
        name, span = arg.split("=")
        low, high = (float(value) for value in span.split(":"))
        bands.append((name, low, high))
    units, die, straps = read_supply(def_path, layer)
    boxes = read_guides(guide_path, layer)
    if not boxes:
        sys.exit(f"FAIL no guides on {layer} in {guide_path}")
    gcell = min(box[2] - box[0] for box in boxes)
    columns = die[2] // gcell + 1
    rows = die[3] // gcell + 1
    pitch = TRACK_PITCH_UM[layer] * units

    # Demand: one track in each gcell that a guide covers
    demand = defaultdict(int)
    for x0, y0, x1, y1 in boxes:
        for column in range(x0 // gcell, (x1 - 1) // gcell + 1):
            for row in range(y0 // gcell, (y1 - 1) // gcell + 1):
                demand[(column, row)] += 1

    # Capacity: tracks of the gcell less those under a strap and its spacing
    capacity = {}
    for column in range(columns):
        for row in range(rows):
            capacity[(column, row)] = gcell / pitch
    for x0, y0, x1, y1 in straps:
        blocked_x0, blocked_x1 = x0 - pitch / 2, x1 + pitch / 2
        for column in range(int(blocked_x0 // gcell), int(blocked_x1 // gcell) + 1):
            overlap = min(blocked_x1, (column + 1) * gcell) - max(blocked_x0, column * gcell)
            if overlap <= 0:
                continue
            for row in range(y0 // gcell, (y1 - 1) // gcell + 1):
                if (column, row) in capacity:
                    capacity[(column, row)] = max(0.0, capacity[(column, row)] - overlap / pitch)

    window = max(1, round(WINDOW_UM * units / gcell))
    print(f"{layer}: {len(boxes)} guides, {len(straps)} supply straps, gcell {gcell / units:.2f} um")
    print(f"{'band':12s} {'y (um)':>15s} {'mean':>7s} {'fullest column':>15s}")
    for name, low, high in bands:
        row_range = range(int(low * units // gcell), int(high * units // gcell))
        used = sum(demand[(column, row)] for column in range(columns) for row in row_range)
        free = sum(capacity[(column, row)] for column in range(columns) for row in row_range)
        fullest = 0.0
        for start in range(0, columns - window + 1):
            cells = [(column, row) for column in range(start, start + window) for row in row_range]
            window_free = sum(capacity[cell] for cell in cells)
            if window_free > 0:
                fullest = max(fullest, sum(demand[cell] for cell in cells) / window_free)
        print(f"{name:12s} {low:7.1f}-{high:7.1f} {100 * used / free:6.1f}% {100 * fullest:14.1f}%")


if __name__ == "__main__":
    main()

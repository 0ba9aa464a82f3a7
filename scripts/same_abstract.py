#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# same_abstract.py
# Two abstracts with the same pins and obstructions
# ----------------------------------------------------------------------------

# Usage: same_abstract.py FIRST.lef SECOND.lef
# The writer may list the pins in another order, so each PIN block and the
# OBS block are compared by name, line for line. Exits 1 on any difference.

import sys


def blocks(path):
    found = {}
    name = "header"
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in ("PIN", "OBS") and line.startswith("  "):
                found[name] = lines
                name = " ".join(words[:2])
                lines = []
            lines.append(line.rstrip())
            if words and words[0] == "END" and len(words) > 1 and name.startswith("PIN") and words[1] == name.split()[1]:
                found[name] = lines
                name = "between"
                lines = []
    found[name] = lines
    found.pop("between", None)
    return found


def main(first, second):
    one = blocks(first)
    two = blocks(second)
    differ = sorted(key for key in set(one) | set(two) if one.get(key) != two.get(key))
    pins = sum(1 for key in one if key.startswith("PIN"))
    if differ:
        print(f"FAIL  {len(differ)} blocks differ, first {differ[0]}")
        return 1
    print(f"pass  same abstract ({pins} pins and the obstructions)")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: same_abstract.py FIRST.lef SECOND.lef")
    sys.exit(main(sys.argv[1], sys.argv[2]))

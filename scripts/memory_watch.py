#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# memory_watch.py
# Resident memory of process trees over time
# ----------------------------------------------------------------------------
"""Usage: memory_watch.py OUT.tsv NAME=PID [NAME=PID ...]

Samples every 10 s until every named process has ended. Each line holds the
time, the machine's used memory and the resident memory of each tree, in MB.
The last lines give each column's peak. Shared pages count once in each
process, so a tree's figure is an upper bound.
"""

import os
import sys
import time

INTERVAL_S = 10


def processes():
    parent = {}
    rss_kb = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/status") as status:
                fields = dict(line.split(":", 1) for line in status if ":" in line)
        except OSError:
            continue
        if fields.get("State", "").split()[:1] == ["Z"]:
            continue
        pid = int(entry)
        parent[pid] = int(fields["PPid"].strip())
        rss_kb[pid] = int(fields.get("VmRSS", "0 kB").split()[0])
    return parent, rss_kb


def tree_rss_mb(root, parent, rss_kb):
    children = {}
    for pid, ppid in parent.items():
        children.setdefault(ppid, []).append(pid)
    total = 0
    stack = [root] if root in parent else []
    while stack:
        pid = stack.pop()
        total += rss_kb.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total / 1024.0


def used_mb():
    info = {}
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            key, value = line.split(":", 1)
            info[key] = int(value.split()[0])
    return (info["MemTotal"] - info["MemAvailable"]) / 1024.0


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    out = sys.argv[1]
    roots = [(name, int(pid)) for name, pid in (arg.split("=", 1) for arg in sys.argv[2:])]
    names = ["machine"] + [name for name, _ in roots]
    peak = dict.fromkeys(names, 0.0)
    peak_at = dict.fromkeys(names, 0)
    start = time.time()
    with open(out, "w") as table:
        table.write("time_s\t" + "\t".join(f"{name}_mb" for name in names) + "\n")
        while True:
            parent, rss_kb = processes()
            alive = [pid for _, pid in roots if pid in parent]
            now = int(time.time() - start)
            row = {"machine": used_mb()}
            for name, pid in roots:
                row[name] = tree_rss_mb(pid, parent, rss_kb)
            for name in names:
                if row[name] > peak[name]:
                    peak[name] = row[name]
                    peak_at[name] = now
            table.write(f"{now}\t" + "\t".join(f"{row[name]:.0f}" for name in names) + "\n")
            table.flush()
            if not alive:
                break
            time.sleep(INTERVAL_S)
        for name in names:
            table.write(f"# peak {name} {peak[name]:.0f} MB at {peak_at[name]} s\n")
    for name in names:
        print(f"peak {name} {peak[name]:.0f} MB at {peak_at[name]} s")


if __name__ == "__main__":
    main()

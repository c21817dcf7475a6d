#!/usr/bin/env python3
"""Compare two sink listings of scripts/clock_sinks.tcl.

Usage: clock_sinks_compare.py BEFORE AFTER

Prints, for each group (domain and trim target), the sinks and their
lowest, mean and highest insertion in each listing, the mean change from
the first to the second, and the spread of that change. Exits 1 when a
listing is empty, has a line that does not parse, or when the two do not
hold the same sinks.
"""

import sys
from collections import defaultdict


def read(path):
    sinks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 10:
                sys.exit(f"clock_sinks_compare: {path}:{number} does not parse")
            try:
                insertion = float(fields[3])
            except ValueError:
                sys.exit(f"clock_sinks_compare: {path}:{number} has no insertion")
            sinks[fields[2]] = (fields[0], int(fields[1]), insertion, fields[4])
    if not sinks:
        sys.exit(f"clock_sinks_compare: {path} holds no sink")
    return sinks


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before, after = read(sys.argv[1]), read(sys.argv[2])
    if set(before) != set(after):
        missing = len(set(before) ^ set(after))
        print(f"clock_sinks_compare: {missing} sinks are in one listing only")
        return 1
    groups = defaultdict(list)
    for name, (clock, target, insertion, _) in after.items():
        groups[(clock, target)].append((before[name][2], insertion))
    print(f"{'group':<18} {'sinks':>6}  {'before: low mean high':>24}  {'after: low mean high':>24}"
          f"  {'change: mean p5 p95':>22}")
    for (clock, target), pairs in sorted(groups.items()):
        first = [pair[0] for pair in pairs]
        second = [pair[1] for pair in pairs]
        change = sorted(b - a for a, b in pairs)
        count = len(change)
        print(f"{clock + ' ' + str(target):<18} {count:>6}"
              f"  {min(first):8.1f}{sum(first) / count:8.1f}{max(first):8.1f}"
              f"  {min(second):8.1f}{sum(second) / count:8.1f}{max(second):8.1f}"
              f"  {sum(change) / count:8.1f}{change[count // 20]:7.1f}{change[-1 - count // 20]:7.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

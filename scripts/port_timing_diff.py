#!/usr/bin/env python3
# Port timing of two releases

import argparse
import csv
import re
import sys


def read_ports(path):
    """Return {(port, check, clock): value_ps} from a flat port timing table."""
    with open(path) as stream:
        rows = list(csv.DictReader((line for line in stream if not line.startswith("#")), delimiter="\t"))
    if not rows:
        sys.exit(f"ports: {path} has no rows")
    return {(row["port"], row["check"], row["clock"]): float(row["value_ps"]) for row in rows}


def main():
    parser = argparse.ArgumentParser(description="Compare the flat port timing of two layouts.")
    parser.add_argument("before", help="ports_CORNER.tsv of the earlier layout")
    parser.add_argument("after", help="ports_CORNER.tsv of the later layout")
    parser.add_argument("--group", action="append", default=[], help="port pattern (regular expression) to sum up")
    options = parser.parse_args()

    before = read_ports(options.before)
    after = read_ports(options.after)
    if set(before) != set(after):
        print(f"ports: the tables differ in their arcs: {sorted(set(before) ^ set(after))[:5]}")
        return 1
    groups = options.group or [".*"]
    for pattern in groups:
        keys = [key for key in before if re.fullmatch(pattern, key[0])]
        if not keys:
            print(f"ports: no port matches {pattern}")
            return 1
        for check in sorted({key[1] for key in keys}):
            changes = [(after[key] - before[key], key) for key in keys if key[1] == check]
            low = min(changes)
            high = max(changes)
            print(f"{pattern:28s} {check:10s} {len(changes):3d} arcs, change {low[0]:+7.2f} ps ({low[1][0]}) "
                  f"to {high[0]:+7.2f} ps ({high[1][0]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

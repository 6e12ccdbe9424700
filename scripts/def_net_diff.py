#!/usr/bin/env python3
# Nets of two DEFs of one design: new, removed, and kept nets whose pins or wires differ

import argparse
import re
import sys

PIN = re.compile(r"\( (\S+) (\S+) \)")


def read_nets(path):
    """Return {net: (pins, wires)} from the NETS section of a DEF."""
    nets = {}
    name = None
    text = []
    section = False
    ended = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                ended = True
                break
            if not section:
                continue
            words = line.strip()
            if words.startswith("- "):
                if name is not None:
                    sys.exit(f"nets: {path}: net {name} has no closing semicolon")
                name = words.split()[1]
                text = [words]
            elif name is not None:
                text.append(words)
            elif words:
                sys.exit(f"nets: {path}: line outside a net: {words[:60]}")
            if name is not None and words.endswith(";"):
                whole = " ".join(text)
                head, _, rest = whole.partition(" + ")
                pins = tuple(sorted(PIN.findall(head)))
                wires = tuple(sorted(re.split(r"\s+NEW\s+", rest)))
                nets[name] = (pins, wires)
                name = None
    if not ended:
        sys.exit(f"nets: {path} has no complete NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Compare the nets of two DEFs of one design.")
    parser.add_argument("before", help="the earlier DEF, such as an ECO's start")
    parser.add_argument("after", help="the later DEF")
    parser.add_argument("--list", type=int, default=20, help="names to list of each kind")
    options = parser.parse_args()

    before = read_nets(options.before)
    after = read_nets(options.after)
    new = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    kept = sorted(set(before) & set(after))
    pins_changed = [net for net in kept if before[net][0] != after[net][0]]
    wires_only = [net for net in kept if before[net][0] == after[net][0] and before[net][1] != after[net][1]]
    print(f"nets: {len(before)} before, {len(after)} after")
    print(f"nets: {len(new)} new, {len(removed)} removed, {len(pins_changed)} kept with changed pins, "
          f"{len(wires_only)} kept with changed wires only, {len(new) + len(removed) + len(pins_changed) + len(wires_only)} in all")
    for label, names in (("new", new), ("removed", removed), ("changed pins", pins_changed), ("changed wires only", wires_only)):
        if names:
            shown = ", ".join(names[:options.list])
            more = f" and {len(names) - options.list} more" if len(names) > options.list else ""
            print(f"nets: {label}: {shown}{more}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

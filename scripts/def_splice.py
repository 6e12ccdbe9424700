#!/usr/bin/env python3
# Splice an ECO's routed nets into its start DEF

import argparse
import re
import sys

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "NETS")


def read_def(path):
    """Return the DEF's lines and, for each section, its first and last line index."""
    with open(path) as stream:
        lines = stream.readlines()
    sections = {}
    opened = {}
    for index, line in enumerate(lines):
        for name in SECTIONS:
            if line.startswith(name + " "):
                opened[name] = index
            elif line.startswith("END " + name) and name in opened:
                sections[name] = (opened.pop(name), index)
    for name in SECTIONS:
        if name not in sections:
            sys.exit(f"splice: {path} has no {name} section")
    return lines, sections


def net_blocks(lines, section):
    """Return the NETS section as an ordered list of (name, text)."""
    first, last = section
    blocks = []
    name = None
    text = []
    for line in lines[first + 1:last]:
        stripped = line.strip()
        if stripped.startswith("- "):
            if name is not None:
                sys.exit(f"splice: net {name} has no closing semicolon")
            name = stripped.split()[1]
            text = []
        elif name is None and stripped:
            sys.exit(f"splice: line outside a net: {stripped[:60]}")
        if name is not None:
            text.append(line)
            if stripped.endswith(";"):
                blocks.append((name, "".join(text)))
                name = None
    if name is not None:
        sys.exit(f"splice: net {name} has no closing semicolon")
    return blocks


def main():
    parser = argparse.ArgumentParser(description="Put the routed changed nets of a scratch DEF into the start DEF.")
    parser.add_argument("start", help="the ECO's start DEF, whose other nets stay as they are")
    parser.add_argument("scratch", help="the scratch DEF with the changed nets routed")
    parser.add_argument("changed", help="file with the names of the changed nets, one a line")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    start, start_sections = read_def(args.start)
    scratch, scratch_sections = read_def(args.scratch)
    with open(args.changed) as stream:
        changed = {line.strip() for line in stream if line.strip()}
    print(f"splice: {len(changed)} changed nets from {args.scratch}")

    # The splice can only hold if cells, pins and via rules are those of the start.
    for name in ("VIAS", "COMPONENTS", "PINS"):
        first, last = start_sections[name]
        other_first, other_last = scratch_sections[name]
        if start[first:last + 1] != scratch[other_first:other_last + 1]:
            sys.exit(f"splice: the {name} sections differ between the start and the scratch DEF")
        print(f"splice: {name} equal")

    # take the changed nets from the scratch layout
    routed = dict(net_blocks(scratch, scratch_sections["NETS"]))
    missing = sorted(name for name in changed if name not in routed)
    if missing:
        sys.exit(f"splice: changed nets missing from the scratch DEF: {' '.join(missing[:10])}")
    for name in sorted(changed):
        if "+ ROUTED" not in routed[name] and routed[name].count("(") > 2:
            sys.exit(f"splice: changed net {name} has pins but no wires")

    # keep every other net as the start has it
    blocks = net_blocks(start, start_sections["NETS"])
    kept = {name for name, _ in blocks}
    merged = [routed[name] if name in changed else text for name, text in blocks]
    added = sorted(name for name in changed if name not in kept)
    merged += [routed[name] for name in added]
    first, last = start_sections["NETS"]
    header = re.sub(r"NETS \d+ ;", f"NETS {len(merged)} ;", start[first])
    output = start[:first] + [header] + merged + start[last:]
    with open(args.output, "w") as stream:
        stream.writelines(output)
    print(f"splice: {len(blocks)} nets in the start, {len(changed & kept)} replaced, {len(added)} added, "
          f"{len(merged)} written to {args.output}")


if __name__ == "__main__":
    main()

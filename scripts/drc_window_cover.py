#!/usr/bin/env python3
# Sampled DRC windows that hold an ECO's new wires

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as kdb

POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")


def changed_nets(path):
    with open(path) as stream:
        return {line.strip() for line in stream if line.strip()}


def net_points(def_path, names):
    """Return the routing points of the named nets, in um, and the DEF's units and die."""
    points = []
    units = 1000
    die = None
    current = None
    section = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("NETS "):
                section = True
                continue
            elif line.startswith("END NETS"):
                break
            if not section:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1]
            if current in names and ("ROUTED" in stripped or stripped.startswith("NEW")):
                x = y = None
                for px, py in POINT.findall(stripped):
                    x = x if px == "*" else int(px)
                    y = y if py == "*" else int(py)
                    points.append((x / units, y / units))
            if stripped.endswith(";"):
                current = None
    if die is None:
        sys.exit(f"windows: {def_path} has no DIEAREA")
    return points, die


# A window's GDS holds every shape that reaches into the window, so rails and straps run on past
# it. The narrowest and the flattest layer extents place it; the outline layers span the die.
OUTLINE_LAYERS = ((235, 0), (100, 0))


def window_of(x, y, pitch):
    return (int(math.floor(x / pitch[0])), int(math.floor(y / pitch[1])))


def checked_windows(folder, pitch):
    """Windows that a sign-off DRC run cut out, by the centre of the cuts in each window's GDS."""
    windows = set()
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        sys.exit(f"windows: no window GDS in {folder}")
    for path in files:
        layout = kdb.Layout()
        layout.read(path)
        boxes = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            box = layout.top_cell().dbbox_per_layer(index)
            if (info.layer, info.datatype) not in OUTLINE_LAYERS and not box.empty():
                boxes.append(box)
        if not boxes:
            sys.exit(f"windows: {path} holds no shape to place it by")
        narrowest = min(boxes, key=lambda box: box.width())
        flattest = min(boxes, key=lambda box: box.height())
        windows.add(window_of(narrowest.center().x, flattest.center().y, pitch))
    return windows, len(files)


def main():
    parser = argparse.ArgumentParser(description="Count the sampled DRC windows that hold an ECO's new wires.")
    parser.add_argument("final", help="the ECO's final DEF")
    parser.add_argument("changed", help="file with the changed nets, one a line")
    parser.add_argument("runs", nargs="+", help="DRC folders of sign-off runs, as label=folder")
    parser.add_argument("--size", type=float, default=10.0, help="window size in um")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()

    names = changed_nets(args.changed)
    points, die = net_points(args.final, names)
    if not points:
        sys.exit(f"windows: no routing of the changed nets in {args.final}")

    # The sign-off deck splits the die into equal windows of about the nominal size.
    columns = math.ceil(die[0] / args.size)
    rows = math.ceil(die[1] / args.size)
    pitch = (die[0] / columns, die[1] / rows)

    # every window that a changed net's routing passes through
    wired = set()
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if abs(x0 - x1) > 0 and abs(y0 - y1) > 0:
            wired.add(window_of(x0, y0, pitch))
            continue
        steps = max(1, int(max(abs(x1 - x0), abs(y1 - y0)) / (min(pitch) / 4)))
        for step in range(steps + 1):
            wired.add(window_of(x0 + (x1 - x0) * step / steps, y0 + (y1 - y0) * step / steps, pitch))
    lines = [f"windows: die {die[0]:.3f} x {die[1]:.3f} um, {columns * rows} windows of "
             f"{pitch[0]:.3f} x {pitch[1]:.3f} um, {len(wired)} hold wires of the {len(names)} changed nets"]

    union = set()
    for run in args.runs:
        label, _, folder = run.partition("=")
        windows, count = checked_windows(folder, pitch)
        hits = windows & wired
        union |= hits
        lines.append(f"windows: {label}: {count} windows checked, {len(hits)} of them hold new wires")
    lines.append(f"windows: all runs: {len(union)} of the {len(wired)} windows with new wires checked")
    lines.append("windows: with new wires, not checked (column, row): "
                 + " ".join(f"({x},{y})" for x, y in sorted(wired - union)))
    for line in lines:
        print(line)
    if args.output:
        with open(args.output, "w") as stream:
            stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Pin table of a routed DEF

import argparse
import csv
import re
import sys

EDGES = ("west", "east", "north", "south")


def read_pins(path):
    """Return the die box in um and one record a signal pin; supply pins are counted apart."""
    units = 1000.0
    die = None
    pins = []
    supplies = {}
    with open(path) as stream:
        text = ""
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("PINS"):
                text = ""
            elif line.startswith("END PINS"):
                break
            else:
                text += line
    if die is None:
        sys.exit(f"pins: {path} has no DIEAREA")

    for entry in text.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else ""
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        shapes = re.findall(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if use in ("POWER", "GROUND"):
            supplies[name] = (shapes[0][0] if shapes else "", len(shapes))
            continue
        if not shapes or not place:
            sys.exit(f"pins: {name} has no placed shape")
        if place.group(3) not in ("N", "FN"):
            sys.exit(f"pins: {name} is placed {place.group(3)}, which this table does not turn")
        layer, x1, y1, x2, y2 = shapes[0]
        mirror = -1 if place.group(3) == "FN" else 1
        x = (float(place.group(1)) + mirror * (int(x1) + int(x2)) / 2.0) / units
        y = (float(place.group(2)) + (int(y1) + int(y2)) / 2.0) / units
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(gaps, key=gaps.get)
        pins.append({"name": name, "direction": direction, "edge": edge, "layer": layer, "x_um": x, "y_um": y})
    return die, pins, supplies


def bit_order(name):
    """Sort key that puts bus bits in numeric order."""
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def main():
    parser = argparse.ArgumentParser(description="Write the pin placement of a routed DEF as CSV.")
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    die, pins, supplies = read_pins(args.def_file)
    pins.sort(key=lambda pin: (EDGES.index(pin["edge"]),
                               pin["y_um"] if pin["edge"] in ("west", "east") else pin["x_um"],
                               bit_order(pin["name"])))

    with open(args.output, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["name", "direction", "edge", "layer", "x_um", "y_um"])
        for pin in pins:
            writer.writerow([pin["name"], pin["direction"], pin["edge"], pin["layer"],
                             f"{pin['x_um']:.3f}", f"{pin['y_um']:.3f}"])

    print(f"pins: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(pins)} signal pins to {args.output}")
    for edge in EDGES:
        group = [pin for pin in pins if pin["edge"] == edge]
        if not group:
            continue
        along = [pin["y_um"] if edge in ("west", "east") else pin["x_um"] for pin in group]
        layers = ",".join(sorted({pin["layer"] for pin in group}))
        print(f"pins: {edge:5} {len(group):3} on {layers}, {min(along):.3f} to {max(along):.3f} um")
    for name, (layer, count) in sorted(supplies.items()):
        print(f"pins: supply {name}, {count} shapes on {layer}")


if __name__ == "__main__":
    main()

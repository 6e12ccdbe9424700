#!/usr/bin/env python3
# East pin move check

import argparse
import sys

# DEF orientations as (x, y) -> (x', y') on a shape's offsets
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def statements(path):
    """Yield the header's statements and those of the PINS section as word lists, with their section."""
    section = None
    words = []
    with open(path) as stream:
        for line in stream:
            head = line.split()[:2]
            if section is None and len(head) == 2 and head[1].isdigit() and line.rstrip().endswith(";"):
                section = head[0]
                continue
            if section is not None and head == ["END", section]:
                if section == "PINS":
                    return
                section = None
                continue
            if section not in (None, "PINS"):
                continue
            for word in line.split():
                words.append(word)
                if word == ";":
                    yield section, words
                    words = []


def read_layout(path):
    """Return the die box and, for each signal pin, its shapes as (layer, x1, y1, x2, y2) in DEF units."""
    die = None
    pins = {}
    supplies = []
    for section, words in statements(path):
        if section is None and words[0] == "DIEAREA":
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif section == "PINS" and words[0] == "-":
            name = words[1]
            if "POWER" in words or "GROUND" in words:
                supplies.append(name)
                continue
            boxes = []
            origin = None
            for index, word in enumerate(words):
                if word == "LAYER":
                    corners = [int(value) for value in words[index + 2:index + 10] if value.lstrip("-").isdigit()]
                    boxes.append((words[index + 1], corners))
                elif word in ("PLACED", "FIXED", "COVER"):
                    origin = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            if origin is None:
                pins[name] = []
                continue
            x, y, orientation = origin
            turn = ORIENTATIONS[orientation]
            shapes = []
            for layer, (x1, y1, x2, y2) in boxes:
                ax, ay = turn(x1, y1)
                bx, by = turn(x2, y2)
                shapes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
            pins[name] = sorted(shapes)
    return die, pins, supplies


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of the narrow layout with the base's.")
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("narrow", help="DEF of the narrow layout")
    args = parser.parse_args()

    failures = []

    def fail(text):
        failures.append(text)
        print(f"pins: FAIL {text}")

    print(f"pins: reading {args.base}")
    base_die, base_pins, supplies = read_layout(args.base)
    print(f"pins: reading {args.narrow}")
    narrow_die, narrow_pins, _ = read_layout(args.narrow)
    if base_die is None or narrow_die is None:
        fail("a DEF has no die area")
        return 1

    # the strip is what the east edge lost
    strip = base_die[2] - narrow_die[2]
    print(f"pins: base die to x = {base_die[2]}, narrow die to x = {narrow_die[2]}, strip {strip} (DEF units)")
    if base_die[:2] != narrow_die[:2] or base_die[3] != narrow_die[3] or strip <= 0:
        fail(f"the narrow die {narrow_die} is not the base's {base_die} less an east strip")

    # same ports in both
    for name in sorted(set(base_pins) - set(narrow_pins)):
        fail(f"pin {name} is missing from the narrow layout")
    for name in sorted(set(narrow_pins) - set(base_pins)):
        fail(f"pin {name} is not in the base layout")
    for name in sorted(name for name in base_pins if not base_pins[name]):
        fail(f"pin {name} is not placed in the base layout")

    # east pins by their shapes on the base's east edge
    east = sorted((name for name, shapes in base_pins.items() if shapes and max(shape[3] for shape in shapes) == base_die[2]),
                  key=lambda name: (base_pins[name][0][2], name))
    others = sorted(name for name in base_pins if name not in east and base_pins[name])
    print(f"pins: {len(east)} east pins, {len(others)} other signal pins, supplies {', '.join(supplies) or 'none'} left out")

    # north and south pins in the strip need a decision of their own
    for name in others:
        if max(shape[3] for shape in base_pins[name]) > narrow_die[2]:
            fail(f"pin {name} of another edge lies in the strip")

    # each east pin moved by the strip, its y and layer kept
    moved = 0
    for name in east:
        expected = sorted((layer, x1 - strip, y1, x2 - strip, y2) for layer, x1, y1, x2, y2 in base_pins[name])
        found = narrow_pins.get(name)
        if found is None:
            continue
        if found != expected:
            fail(f"east pin {name} is at {found}, not {expected}")
        else:
            moved += 1
    print(f"pins: {moved} of {len(east)} east pins moved by exactly the strip")

    # east pins in the same order along the edge
    order = [name for name in sorted((name for name in east if narrow_pins.get(name)),
                                     key=lambda name: (narrow_pins[name][0][2], name))]
    if order != [name for name in east if narrow_pins.get(name)]:
        first = next(index for index, (a, b) in enumerate(zip(order, east)) if a != b)
        fail(f"east pin order differs from position {first} on: {order[first]} where the base has {east[first]}")
    elif east:
        print(f"pins: east order kept, {east[0]} lowest and {east[-1]} highest")

    # every other pin unchanged
    kept = 0
    for name in others:
        found = narrow_pins.get(name)
        if found is None:
            continue
        if found != base_pins[name]:
            fail(f"pin {name} moved or changed layer: {base_pins[name]} became {found}")
        else:
            kept += 1
    print(f"pins: {kept} of {len(others)} other pins unchanged in place and layer")

    if failures:
        print(f"pins: {len(failures)} failures")
        return 1
    print("pins: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())

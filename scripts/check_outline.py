#!/usr/bin/env python3
# Outline, pin layer and routing layer check

import argparse
import fnmatch
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# planned edge of each pin group, first match wins
PIN_SIDES = [
    ("shot_in_*", "west"),
    ("dose_out_*", "east"),
    ("reg_*", "north"),
    ("scan_*", "north"),
    ("clk", "south"),
    ("rst_n", "south"),
]


def read_settings(path):
    """Return the plain values of the 'set NAME value' lines of a Tcl settings file."""
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if not match or "[" in match.group(2) or "$" in match.group(2):
                continue
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def read_lef(paths):
    """Return cell sizes, routing layers in order, and the metal layers of each via."""
    sizes = {}
    layers = []
    vias = {}
    for path in paths:
        macro = None
        via = None
        layer = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and macro is None and len(words) == 2:
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "VIA" and len(words) > 1:
                    via = words[1]
                    vias[via] = set()
                elif words[0] == "LAYER" and via:
                    vias[via].add(words[1])
                elif words[0] == "LAYER" and not macro:
                    layer = words[1]
                elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
                    layers.append(layer)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == via:
                        via = None
                    elif words[1] == layer:
                        layer = None
                    elif words[1] == macro:
                        macro = None
    return sizes, layers, vias


def def_sections(path):
    """Split a DEF into its header statements and its named sections, as lists of statements."""
    header = []
    sections = {}
    current = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            opens = words == ["PROPERTYDEFINITIONS"] or (len(words) == 3 and words[1].isdigit() and words[2] == ";")
            if current is None and opens:
                current = words[0]
                sections[current] = []
                continue
            if current and words[:2] == ["END", current]:
                current = None
                statement = []
                continue
            statement.extend(words)
            if statement[-1] == ";" or statement[-1].endswith(";"):
                (sections[current] if current else header).append(statement)
                statement = []
    return header, sections


def wire_layers(statement):
    """Return the layers of the wires and the names of the vias in one routed net."""
    layers = set()
    vias = set()
    index = 0
    in_wire = False
    while index < len(statement):
        word = statement[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layers.add(statement[index + 1])
            in_wire = True
            index += 2
            continue
        if word == "+" or word == ";":
            in_wire = False
        elif in_wire:
            if word == "(":
                index = statement.index(")", index)
            elif word in ("TAPER", "VIRTUAL"):
                pass
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 1
            elif word == "RECT":
                index = statement.index(")", index)
            elif word not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                vias.add(word)
        index += 1
    return layers, vias


def main():
    parser = argparse.ArgumentParser(description="Hold a layout DEF to the outline, pin and routing layer targets.")
    parser.add_argument("layout", help="DEF of the layout")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "pec_engine.limits.toml"))
    parser.add_argument("--aspect", type=float, nargs=2, default=(1.20, 1.30), metavar=("LOW", "HIGH"),
                        help="range of height over width")
    parser.add_argument("--max-utilization", type=float, default=54.0, help="percent of the core")
    parser.add_argument("--width", type=float, help="die width in um, held to 1 nm")
    parser.add_argument("--placed", action="store_true", help="the layout is not routed yet")
    args = parser.parse_args()

    failures = []

    def fail(text):
        failures.append(text)
        print(f"outline: FAIL {text}")

    # read settings, limits and views
    settings = read_settings(args.settings)
    with open(args.limits, "rb") as stream:
        top_layer = tomllib.load(stream)["routing"]["top_layer"]
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
                  for vt in settings["ASAP7_USE_VT"].split()]
    lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in settings["MACRO_NAMES"].split()]
    sizes, routing_layers, lef_vias = read_lef(lef_files)
    print(f"outline: reading {args.layout}")
    header, sections = def_sections(args.layout)

    # die and core
    units = 1000.0
    die = None
    rows = []
    for statement in header:
        if statement[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(statement[3])
        elif statement[0] == "DIEAREA":
            numbers = [float(word) for word in statement if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            xs = numbers[0::2]
            ys = numbers[1::2]
            die = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
        elif statement[0] == "ROW":
            rows.append(statement)
    if die is None or not rows:
        fail("the DEF has no die area or no rows")
        return 1
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]

    # The core is the box around the rows, as the placer sees it.
    core = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    for row in rows:
        site_width, site_height = sizes[row[2]]
        x = float(row[3]) / units
        y = float(row[4]) / units
        count_x = int(row[7])
        count_y = int(row[9])
        step_x = float(row[11]) / units if "STEP" in row else site_width
        step_y = float(row[12]) / units if "STEP" in row and count_y > 1 else site_height
        core[0] = min(core[0], x)
        core[1] = min(core[1], y)
        core[2] = max(core[2], x + (count_x - 1) * step_x + site_width)
        core[3] = max(core[3], y + (count_y - 1) * step_y + site_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # aspect ratio
    aspect = die_height / die_width
    low, high = args.aspect
    print(f"outline: die {die_width:.3f} x {die_height:.3f} um, height over width {aspect:.4f}"
          f" (settings {settings.get('DIE_ASPECT', '?')}, range {low} to {high})")
    if not low <= aspect <= high:
        fail(f"height over width {aspect:.4f} is outside {low} to {high}")
    if args.width is not None and abs(die_width - args.width) > 0.0005:
        fail(f"die width {die_width:.3f} um is not {args.width:.3f} um")

    # utilization of the core by cells, taps and macros
    tap_cell = settings.get("TAP_CELL_NAME", "TAPCELL_ASAP7_75t_L")
    fill_cells = set(settings.get("FILL_CELLS", "").split())
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    unknown = set()
    for statement in sections.get("COMPONENTS", []):
        master = statement[2]
        if master in fill_cells or master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master == tap_cell:
            area["taps"] += width * height
        elif master.startswith("fake"):
            area["macros"] += width * height
        else:
            area["cells"] += width * height
    for master in sorted(unknown):
        fail(f"no LEF size for {master}")
    utilization = 100.0 * sum(area.values()) / core_area
    print(f"outline: core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:.1f} um2")
    print(f"outline: cells {area['cells']:.1f} um2, taps {area['taps']:.1f} um2, macros {area['macros']:.1f} um2,"
          f" utilization {utilization:.2f}% (limit {args.max_utilization}%)")
    if utilization > args.max_utilization:
        fail(f"utilization {utilization:.2f}% is over {args.max_utilization}%")

    # Hold each pin to the placer's layer for its planned edge: horizontal on east and west, vertical on north and south.
    layer_for_side = {
        "west": settings.get("IO_PLACER_H", "M4"),
        "east": settings.get("IO_PLACER_H", "M4"),
        "north": settings.get("IO_PLACER_V", "M5"),
        "south": settings.get("IO_PLACER_V", "M5"),
    }
    pin_count = 0
    wrong_layer = 0
    for statement in sections.get("PINS", []):
        name = statement[1]
        if "SPECIAL" in statement or "POWER" in statement or "GROUND" in statement:
            continue
        pin_count += 1
        layers = {statement[index + 1] for index, word in enumerate(statement) if word == "LAYER"}
        side = next((edge for pattern, edge in PIN_SIDES if fnmatch.fnmatch(name.split("[")[0], pattern)), None)
        if side is None:
            fail(f"pin {name} belongs to no pin group")
        elif layers != {layer_for_side[side]}:
            wrong_layer += 1
            fail(f"pin {name} of the {side} edge is on {' '.join(sorted(layers)) or 'no layer'}, not {layer_for_side[side]}")
    print(f"outline: {pin_count} signal pins, {wrong_layer} on the wrong layer")

    # signal routing layers
    via_layers = dict(lef_vias)
    for statement in sections.get("VIAS", []):
        name = statement[1]
        found = set()
        for index, word in enumerate(statement):
            if word == "LAYERS":
                found.update(statement[index + 1:index + 4])
            elif word in ("RECT", "POLYGON"):
                found.add(statement[index + 1])
        via_layers[name] = found
    allowed = routing_layers[:routing_layers.index(top_layer) + 1]
    used = {}
    routed_nets = 0
    for statement in sections.get("NETS", []):
        layers, vias = wire_layers(statement)
        if not layers:
            continue
        routed_nets += 1
        for via in vias:
            layers |= via_layers.get(via, {f"unknown via {via}"})
        for layer in layers:
            if layer in routing_layers or layer.startswith("unknown"):
                used.setdefault(layer, []).append(statement[1])
    print(f"outline: {routed_nets} routed signal nets, on {' '.join(sorted(used)) or 'no layer'}"
          f" (allowed {allowed[0]} to {allowed[-1]})")
    for layer in sorted(used):
        if layer not in allowed:
            nets = used[layer]
            fail(f"{len(nets)} signal nets use {layer}, such as {nets[0]}")
    if routed_nets == 0:
        if args.placed:
            print("outline: routing layers not checked, the layout is not routed")
        else:
            fail("the layout has no routed signal nets")

    if failures:
        print(f"outline: {len(failures)} failures")
        return 1
    print("outline: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())

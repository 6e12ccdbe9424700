#!/usr/bin/env python3
"""Floorplan and scan check of a placed DEF."""

import argparse
import collections
import math
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
UPRIGHT = {"N", "S", "FN", "FS"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_CELLS = re.compile(r"^(BUF|INV|HB)")


def tcl_list(text):
    """Split a Tcl list into its elements, keeping braced groups whole."""
    items, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
            else:
                items.append(current)
                current = ""
        elif char.isspace() and depth == 0:
            if current:
                items.append(current)
            current = ""
        else:
            current += char
    if current:
        items.append(current)
    return items


def read_settings(path):
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {[array exists ::$name] || [string match tcl* $name] || $name in {env argv argv0 argc errorInfo errorCode auto_path}} continue\n"
        "  puts \"$name\\t[string map {\\n { }} [set ::$name]]\"\n"
        "}\n"
    )
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def number(settings, name):
    return float(settings[name])


def pair(settings, name):
    return [float(value) for value in tcl_list(settings[name])]


def read_lef(paths):
    """Size, class and pins (direction, use, rectangles on the first port) of each cell."""
    cells = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                cell = cells.setdefault(words[1], {"size": (0.0, 0.0), "class": "", "pins": {}})
            elif cell is None:
                continue
            elif words[0] == "SIZE":
                cell["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                cell["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = cell["pins"].setdefault(words[1], {"direction": "", "use": "SIGNAL", "rects": []})
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in cell["pins"]:
                    pin = None
                elif words[1] in cells:
                    cell = None
    return cells


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [item.split() for item in match.group(1).split(";") if item.strip()]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    scale = design["units"]
    design["die"] = [value / scale for value in die]

    components = {}
    for words in statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        entry = {"master": words[2], "placed": False, "x": 0.0, "y": 0.0, "orient": "N"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry.update(placed=True, x=int(words[index + 2]) / scale, y=int(words[index + 3]) / scale, orient=words[index + 5])
        components[unescape(words[1])] = entry
    design["components"] = components

    pins = {}
    for words in statements(text, "PINS"):
        if words[0] != "-":
            continue
        entry = {"net": unescape(words[words.index("NET") + 1]) if "NET" in words else "", "layer": "", "x": None, "y": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                entry["layer"] = words[index + 1]
            if word in ("PLACED", "FIXED"):
                entry["x"] = int(words[index + 2]) / scale
                entry["y"] = int(words[index + 3]) / scale
        pins[unescape(words[1])] = entry
    design["pins"] = pins

    nets = {}
    routed_layers = collections.Counter()
    for words in statements(text, "NETS"):
        if words[0] != "-":
            continue
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            members.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        nets[unescape(words[1])] = members
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                routed_layers[words[index + 1]] += 1
    design["nets"] = nets
    design["routed_layers"] = routed_layers

    special_layers = collections.defaultdict(set)
    for words in statements(text, "SPECIALNETS"):
        if words[0] != "-":
            continue
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                special_layers[words[1]].add(words[index + 1])
    design["special_layers"] = special_layers
    return design


def transform(point, size, orient, origin):
    x, y = point
    width, height = size
    if orient == "S":
        x, y = width - x, height - y
    elif orient == "FN":
        x = width - x
    elif orient == "FS":
        y = height - y
    return origin[0] + x, origin[1] + y


def sync_instance_names(modules):
    pattern = re.compile(
        r"\b(?:%s)\s+(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\)\s*)?([A-Za-z_][A-Za-z0-9_$]*)\s*(?:\[[^\]]*\]\s*)?\("
        % "|".join(modules)
    )
    names = set()
    rtl = os.path.join(ROOT, "rtl")
    for file_name in sorted(os.listdir(rtl)):
        if file_name.endswith(".sv"):
            names.update(pattern.findall(open(os.path.join(rtl, file_name)).read()))
    return names


class Report:
    def __init__(self, listed=()):
        self.failures = 0
        self.listed = set(listed)
        self.seen = set()

    # A miss listed under own:floorplan:NAME in the pending list stays open instead of failing,
    # and a listed item that passes fails, so the list never outlives its miss.
    def check(self, name, ok, detail):
        key = name.replace(" ", "_")
        listed = key in self.listed
        self.seen.add(key)
        if ok and listed:
            print(f"FAIL {name}: {detail}, but listed as open; remove own:floorplan:{key} from the pending list")
            self.failures += 1
        elif not ok and listed:
            print(f"OPEN {name}: {detail}, listed as own:floorplan:{key}")
        else:
            print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
            self.failures += not ok

    def close(self):
        for key in sorted(self.listed - self.seen):
            print(f"FAIL own:floorplan:{key}: listed as open, but no such check ran")
            self.failures += 1


def read_pending(path):
    listed = []
    with open(path) as pending:
        for line in pending:
            fields = line.split()
            if fields and fields[0].startswith("own:floorplan:"):
                listed.append(fields[0].split(":", 2)[2])
    return listed


def unit_macros(design, master, unit):
    prefix = re.compile(rf"^{re.escape(unit)}[./]")
    found = [name for name, entry in design["components"].items() if entry["master"] == master and prefix.match(name)]
    return sorted(found, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])


def box(design, cells, name, halo=0.0):
    entry = design["components"][name]
    width, height = cells[entry["master"]]["size"]
    if entry["orient"] not in UPRIGHT:
        width, height = height, width
    return (entry["x"] - halo, entry["y"] - halo, entry["x"] + width + halo, entry["y"] + height + halo)


def overlap(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > 1e-6 and min(first[3], second[3]) - max(first[1], second[1]) > 1e-6


def pin_side(design, cells, name):
    """Edge that a macro's signal pins lie on, after its orientation."""
    entry = design["components"][name]
    cell = cells[entry["master"]]
    xs = [
        transform(((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2), cell["size"], entry["orient"], (0.0, 0.0))[0]
        for pin in cell["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"][:1]
    ]
    middle = cell["size"][0] / 2
    if all(x < middle for x in xs):
        return "west"
    if all(x > middle for x in xs):
        return "east"
    return "both"


def signal_pins(design, cells, name):
    entry = design["components"][name]
    cell = cells[entry["master"]]
    points = {}
    for pin_name, pin in cell["pins"].items():
        if pin["use"] == "SIGNAL" and pin["rects"]:
            rect = pin["rects"][0]
            points[pin_name] = transform(((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2), cell["size"], entry["orient"], (entry["x"], entry["y"]))
    return points


def check_facing(report, design, cells, label, names):
    """Pairs or groups face each other: the western ones have pins east, the eastern ones west."""
    centres = {name: (box(design, cells, name)[0] + box(design, cells, name)[2]) / 2 for name in names}
    middle = sum(centres.values()) / len(centres)
    wrong = [name for name in names if pin_side(design, cells, name) != ("east" if centres[name] < middle else "west")]
    report.check(f"{label} pins face each other", not wrong, ", ".join(wrong) or f"{len(names)} macros")


def check_macros(report, design, cells, settings, core):
    groups = {
        "store": (settings["STORE_MASTER"], settings["STORE_UNIT"], {4}),
        "row buffer": (settings["ROW_BUFFER_MASTER"], settings["ROW_BUFFER_UNIT"], {2}),
        "line buffers": (settings["LINE_BUFFER_MASTER"], settings["LINE_BUFFER_UNIT"], {4, 5}),
        "exposure window": (settings["EXPOSURE_MASTER"], settings["EXPOSURE_UNIT"], {2}),
    }
    found = {}
    for label, (master, unit, counts) in groups.items():
        found[label] = unit_macros(design, master, unit)
        report.check(f"{label} macros", len(found[label]) in counts, f"{len(found[label])} {master} under {unit}")

    macros = [name for name, entry in design["components"].items() if cells.get(entry["master"], {}).get("class") == "BLOCK"]
    grouped = sum(len(names) for names in found.values())
    report.check("every macro belongs to a unit", grouped == len(macros), f"{grouped} of {len(macros)}")

    outside = [name for name in macros if not design["components"][name]["placed"] or not (
        box(design, cells, name)[0] >= core[0] - 1e-6 and box(design, cells, name)[1] >= core[1] - 1e-6
        and box(design, cells, name)[2] <= core[2] + 1e-6 and box(design, cells, name)[3] <= core[3] + 1e-6)]
    report.check("macros placed inside the core", not outside, ", ".join(outside) or f"{len(macros)} macros")

    touching = [f"{first} / {second}" for index, first in enumerate(macros) for second in macros[index + 1:]
                if overlap(box(design, cells, first), box(design, cells, second))]
    report.check("macros do not overlap", not touching, ", ".join(touching) or "none")

    not_upright = [name for name in macros if design["components"][name]["orient"] not in UPRIGHT]
    report.check("macros stand upright", not not_upright, ", ".join(not_upright) or "N, S, FN or FS only")

    halo = number(settings, "MACRO_PLACE_HALO")
    halos = [box(design, cells, name, halo) for name in macros]
    intruders = [name for name, entry in design["components"].items()
                 if entry["placed"] and cells.get(entry["master"], {}).get("class") != "BLOCK"
                 and any(overlap(box(design, cells, name), area) for area in halos)]
    report.check(f"keep-out of {halo} um around macros", not intruders,
                 f"{len(intruders)} cells inside, such as {intruders[0]}" if intruders else "no cell inside")

    # shot store against the west edge, two pairs facing their channels, clocks south
    store = sorted(found["store"], key=lambda name: design["components"][name]["x"])
    if len(store) == 4:
        origin = pair(settings, "STORE_ORIGIN")
        width, height = cells[settings["STORE_MASTER"]]["size"]
        channel = number(settings, "STORE_CHANNEL")
        extent = origin[0] + 4 * width + 2 * channel + number(settings, "STORE_BACK_GAP")
        boxes = [box(design, cells, name) for name in store]
        span = (boxes[0][0], min(b[1] for b in boxes), boxes[3][2], max(b[3] for b in boxes))
        report.check("store outline", abs(span[0] - origin[0]) < 0.5 and abs(span[1] - origin[1]) < 0.5 and abs(span[2] - extent) < 0.5
                     and abs(span[3] - origin[1] - height) < 0.5,
                     "x %.2f to %.2f, y %.2f to %.2f" % (span[0], span[2], span[1], span[3]))
        gaps = [boxes[1][0] - boxes[0][2], boxes[3][0] - boxes[2][2]]
        report.check("store channels", all(abs(gap - channel) < 0.2 for gap in gaps), "%.2f and %.2f um" % tuple(gaps))
        expected = ["east", "west", "east", "west"]
        sides = [pin_side(design, cells, name) for name in store]
        report.check("store pins face the channels", sides == expected, " ".join(sides))
        clock_pins = tcl_list(settings["MACRO_CLOCK_PINS"])
        north = []
        for name in store:
            points = signal_pins(design, cells, name)
            bottom, top = box(design, cells, name)[1], box(design, cells, name)[3]
            north += [name for pin in clock_pins if pin in points and points[pin][1] > (bottom + top) / 2]
        report.check("store clock pins at the south ends", not north, ", ".join(north) or "all south")

    for label in ("row buffer", "exposure window"):
        if len(found[label]) == 2:
            check_facing(report, design, cells, label, found[label])

    lines = found["line buffers"]
    if len(lines) >= 2:
        check_facing(report, design, cells, "line buffer", lines)
        boxes = [box(design, cells, name) for name in lines]
        centres = [(b[0] + b[2]) / 2 for b in boxes]
        middle = sum(centres) / len(centres)
        west = [b for b, centre in zip(boxes, centres) if centre < middle]
        east = [b for b, centre in zip(boxes, centres) if centre >= middle]
        tree = ((max(b[2] for b in west) + min(b[0] for b in east)) / 2,
                (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
        reach = number(settings, "LINE_BUFFER_REACH")
        farthest = max(((x - tree[0]) ** 2 + (y - tree[1]) ** 2) ** 0.5
                       for name in lines for x, y in signal_pins(design, cells, name).values())
        report.check("line buffer pins near the adder trees", farthest <= reach,
                     "farthest %.1f um from (%.1f, %.1f), limit %.1f" % (farthest, tree[0], tree[1], reach))

    # east strip: no macro, and only output logic
    grid = number(settings, "EAST_STRIP_GRID")
    narrow_width = math.floor(design["die"][2] * (1.0 - number(settings, "EAST_STRIP_SHARE")) / grid + 1e-9) * grid
    strip = narrow_width - number(settings, "CORE_MARGIN") - cells[settings["TAP_CELL_NAME"]]["size"][0]
    in_strip = [name for name in macros if box(design, cells, name)[2] > strip + 1e-6]
    report.check("no macro in the east strip", not in_strip, ", ".join(in_strip) or "x > %.2f um free" % strip)
    members = re.compile(r"^(%s)[./]" % "|".join(re.escape(unit) for unit in tcl_list(settings["EAST_STRIP_MEMBERS"])))
    strangers = [name for name, entry in design["components"].items()
                 if entry["placed"] and cells.get(entry["master"], {}).get("class") != "BLOCK"
                 and not PHYSICAL.match(entry["master"]) and not members.match(name)
                 and (box(design, cells, name)[0] + box(design, cells, name)[2]) / 2 > strip]
    report.check("east strip holds only output logic", not strangers,
                 f"{len(strangers)} other cells, such as {strangers[0]}" if strangers else "output unit, taps and fill only")
    return macros


def check_pins(report, design, settings):
    left, bottom, right, top = design["die"]
    shot_span = pair(settings, "SHOT_IN_SPAN")
    middle_share = number(settings, "SOUTH_MIDDLE_SHARE")
    rules = [
        ("shot_in_", "west", lambda pin: shot_span[0] - 1 <= pin["y"] <= shot_span[1] + 1, "lower west edge"),
        ("dose_out_", "east", lambda pin: True, "east edge"),
        ("reg_", "north", lambda pin: True, "north edge"),
        ("scan_", "north", lambda pin: True, "north edge"),
        ("clk", "south", lambda pin: abs(pin["x"] - (left + right) / 2) <= middle_share * (right - left), "middle of the south edge"),
        ("rst_n", "south", lambda pin: abs(pin["x"] - (left + right) / 2) <= middle_share * (right - left), "middle of the south edge"),
    ]

    def side(pin):
        distances = {"west": pin["x"] - left, "east": right - pin["x"], "south": pin["y"] - bottom, "north": top - pin["y"]}
        return min(distances, key=distances.get)

    signal_pins_found = {name: pin for name, pin in design["pins"].items() if name not in ("VDD", "VSS")}
    unplaced = [name for name, pin in signal_pins_found.items() if pin["x"] is None]
    report.check("ports placed", not unplaced, ", ".join(unplaced) or f"{len(signal_pins_found)} ports")
    covered = set()
    for prefix, edge, where, label in rules:
        names = [name for name in signal_pins_found if (name == prefix or name.startswith(prefix)) and name not in covered]
        covered.update(names)
        wrong = [name for name in names if signal_pins_found[name]["x"] is None or side(signal_pins_found[name]) != edge
                 or not where(signal_pins_found[name])]
        report.check(f"{prefix}* on the {label}", names and not wrong, ", ".join(wrong[:8]) or f"{len(names)} ports")
    stray = sorted(set(signal_pins_found) - covered)
    report.check("no port outside the plan", not stray, ", ".join(stray) or "none")
    top_layer = int(settings["MAX_ROUTING_LAYER"].lstrip("M"))
    high = [name for name, pin in signal_pins_found.items() if pin["layer"].startswith("M") and int(pin["layer"][1:]) > top_layer]
    report.check("port layers", not high, ", ".join(high) or f"M{top_layer} and below")


def check_layers(report, design, settings):
    report.check("signal layers", settings["MAX_ROUTING_LAYER"] == "M7" and int(settings["MIN_ROUTING_LAYER"].lstrip("M")) >= 1,
                 f"{settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}")
    high = {layer: count for layer, count in design["routed_layers"].items() if layer in ("M8", "M9", "Pad")}
    report.check("no signal wire above M7", not high, str(high) if high else f"{sum(design['routed_layers'].values())} routed segments")
    for net in ("VDD", "VSS"):
        layers = design["special_layers"].get(net, set())
        report.check(f"{net} straps on M8 and M9", {"M8", "M9"} <= layers, " ".join(sorted(layers)) or "no grid")
        pin = design["pins"].get(net)
        report.check(f"{net} block pins on {settings['PDN_PIN_LAYER']}", pin is not None and pin["layer"] == settings["PDN_PIN_LAYER"] == "M9",
                     pin["layer"] if pin else "no pin")


def check_scan(report, design, cells, settings, chain_file):
    components = design["components"]
    pins_of = collections.defaultdict(dict)
    for net, members in design["nets"].items():
        for component, pin in members:
            if component != "PIN":
                pins_of[component][pin] = net
    port_net = {pin: entry["net"] for pin, entry in design["pins"].items()}

    def direction(component, pin):
        return cells.get(components[component]["master"], {}).get("pins", {}).get(pin, {}).get("direction", "")

    def reachable(net, want):
        """Scan inputs or ports reached from a net, also through buffers and inverters."""
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in design["nets"].get(current, []):
                if component == "PIN":
                    if want == "port":
                        found.append(pin)
                elif want == "SI" and pin == "SI":
                    found.append(component)
                elif PASS_CELLS.match(components[component]["master"]) and direction(component, pin) == "INPUT":
                    queue.extend(net for other, net in pins_of[component].items() if direction(component, other) == "OUTPUT")
        return found

    def clock_port(component):
        net = pins_of[component].get("CLK")
        for _ in range(64):
            if net is None:
                return ""
            ports = [pin for component_name, pin in design["nets"].get(net, []) if component_name == "PIN"]
            if ports:
                return ports[0]
            drivers = [(name, pin) for name, pin in design["nets"].get(net, []) if name != "PIN" and direction(name, pin) == "OUTPUT"]
            if not drivers:
                return ""
            driver = drivers[0][0]
            net = pins_of[driver].get("CLK", pins_of[driver].get("A"))
        return ""

    sync_names = sync_instance_names(tcl_list(settings["SYNC_MODULES"]))
    sync_pattern = re.compile(r"(^|[./])(%s)[./\[]" % "|".join(map(re.escape, sorted(sync_names)))) if sync_names else None
    chains = dict(zip(*[iter(tcl_list(settings["SCAN_CHAINS"]))] * 2))
    traced = {}
    for clock, indexes in chains.items():
        for index in tcl_list(indexes):
            order = []
            net = port_net.get(f"scan_in[{index}]")
            ended = False
            while net is not None and len(order) <= len(components):
                loads = reachable(net, "SI")
                if len(loads) != 1:
                    ended = not loads and f"scan_out[{index}]" in reachable(net, "port")
                    break
                order.append(loads[0])
                net = pins_of[loads[0]].get("QN")
            traced[index] = (clock, order, ended)
            report.check(f"chain {index} from scan_in[{index}] to scan_out[{index}]", ended and order, f"{len(order)} flops")
            strangers = [name for name in order if clock_port(name) != clock]
            report.check(f"chain {index} only {clock} flops", not strangers,
                         f"{len(strangers)} others, such as {strangers[0]} on {clock_port(strangers[0]) or 'no port'}" if strangers else clock)
            syncs = [name for name in order if sync_pattern and sync_pattern.search(name)]
            report.check(f"chain {index} without synchronizer stages", not syncs, ", ".join(syncs[:4]) or
                         (f"first {order[0]}, last {order[-1]}" if order else "empty"))

    for clock, indexes in chains.items():
        lengths = [len(traced[index][1]) for index in tcl_list(indexes)]
        if len(lengths) > 1:
            report.check(f"{clock} chains balanced", max(lengths) - min(lengths) <= 1, " ".join(map(str, lengths)))

    on_chain = collections.Counter(name for _, order, _ in traced.values() for name in order)
    # Spare flops stay off the chains; the spare check holds every pin of theirs to a tie net.
    scan_flops = [name for name, entry in components.items() if entry["master"].startswith("SDF")
                  and not name.startswith("spare_g")]
    missing = [name for name in scan_flops if on_chain[name] != 1]
    report.check("every scan flop but the spares on exactly one chain", not missing,
                 f"{len(missing)} not, such as {missing[0]}" if missing else f"{len(scan_flops)} flops")
    plain = [name for name, entry in components.items() if entry["master"].startswith("DFF")
             and not (sync_pattern and sync_pattern.search(name))]
    report.check("only synchronizer stages stay plain flops", not plain,
                 f"{len(plain)} others, such as {plain[0]}" if plain else "none other")

    if chain_file:
        listed = collections.defaultdict(list)
        with open(chain_file) as handle:
            next(handle)
            for line in handle:
                chain, _, _, name = line.rstrip("\n").split("\t")
                listed[chain].append(name)
        differ = [index for index, (_, order, _) in traced.items() if listed.get(index) != order]
        report.check("chain lists match the netlist", not differ, ", ".join(differ) or chain_file)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--chains", help="chain list written by the stitch, compared with the DEF")
    parser.add_argument("--pending", help="pending list whose own:floorplan rows are open misses")
    args = parser.parse_args()

    settings = read_settings(os.path.abspath(args.settings))
    platform = settings["PLATFORM_DIR"]
    lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in tcl_list(settings["ASAP7_USE_VT"])]
    lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in tcl_list(settings["MACRO_NAMES"])]
    cells = read_lef(lefs)
    print(f"check: reading {args.def_file}")
    design = read_def(args.def_file)
    report = Report(read_pending(args.pending) if args.pending else ())

    # outline and utilization
    left, bottom, right, top = design["die"]
    width, height = right - left, top - bottom
    report.check("die width", abs(width - number(settings, "DIE_WIDTH")) < 0.01, "%.3f um" % width)
    report.check("die aspect", abs(height / width - number(settings, "DIE_ASPECT")) < 0.005, "%.3f x %.3f um" % (width, height))
    margin = number(settings, "CORE_MARGIN")
    core = (left + margin, bottom + margin, right - margin, top - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    unplaced = 0
    for name, entry in design["components"].items():
        cell = cells.get(entry["master"])
        if cell is None or re.match(r"^(FILLER|DECAP)", entry["master"]):
            continue
        used += cell["size"][0] * cell["size"][1]
        unplaced += not entry["placed"]
    report.check("every instance placed", unplaced == 0, f"{unplaced} unplaced")
    # The band holds from both sides, so that the outline neither falls behind the design nor is padded.
    low, high = number(settings, "CORE_UTILIZATION_MIN"), number(settings, "CORE_UTILIZATION_MAX")
    report.check("utilization", low <= used / core_area <= high,
                 "%.2f %% of %.1f um2 (cells, taps and macros), band %.1f to %.1f %%"
                 % (100 * used / core_area, core_area, 100 * low, 100 * high))

    check_macros(report, design, cells, settings, core)
    check_pins(report, design, settings)
    check_layers(report, design, settings)
    check_scan(report, design, cells, settings, args.chains)
    report.close()

    print(f"check: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

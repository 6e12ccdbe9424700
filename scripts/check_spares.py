#!/usr/bin/env python3
# Spare cell check

import argparse
import csv
import math
import re
import sys
import time
from collections import defaultdict

SPARE_NAME = re.compile(r"^spare_(g\d+)_([A-Za-z0-9]+)_(\d+)$")
LEFT_OUT = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PLAN_COLUMNS = ["instance", "master", "x_um", "y_um", "orient", "group"]
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
SUPPLIES = {"VDD", "VSS"}
SCAN_PINS = {"SI", "SE"}
CLOCK_GATE_OUTPUTS = {"GCLK"}
MACRO_CLOCK_PINS = {"clk", "rclk", "wclk"}
MAP_COLUMNS = ["instance", "pin", "old_net", "new_net", "reason"]
SHOWN = 5


class Unreadable(Exception):
    """An input the check cannot read, which ends it with exit status 2."""


class Layout:
    """Components and the nets of interest of one DEF, in DEF units."""

    def __init__(self):
        self.units = None
        self.die = None
        self.components = {}
        self.nets = {}
        self.net_count = 0
        self.clock_nets = 0


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def tie_net(group):
    return f"spare_{group}_lo"


def tie_cell(group):
    return f"spare_{group}_TIELOx1_0"


def counted(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def shown(names):
    names = list(names)
    text = ", ".join(names[:SHOWN])
    return text + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


def read_lef(paths):
    """Return each macro's width, height, class, signal pin directions and clock pins, sizes in um."""
    masters = {}
    for path in paths:
        try:
            stream = open(path)
        except OSError as error:
            raise Unreadable(f"cannot read LEF {path}: {error.strerror}")
        macro = None
        pin = None
        with stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2 and macro is None:
                    macro = {"width": None, "height": None, "block": False, "inputs": set(), "outputs": set(),
                             "clocks": set()}
                    masters[words[1]] = macro
                    macro_name = words[1]
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["block"] = words[1] == "BLOCK"
                elif words[0] == "SIZE" and pin is None:
                    try:
                        macro["width"] = float(words[1])
                        macro["height"] = float(words[3])
                    except (IndexError, ValueError):
                        raise Unreadable(f"{path}: cannot read the size of {macro_name}: {line.strip()}")
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and pin not in SUPPLIES:
                    if words[1] == "INPUT":
                        macro["inputs"].add(pin)
                    elif words[1] == "OUTPUT":
                        macro["outputs"].add(pin)
                elif words[0] == "USE" and pin and words[1:2] == ["CLOCK"]:
                    macro["clocks"].add(pin)
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro_name:
                        if macro["width"] is None:
                            raise Unreadable(f"{path}: {macro_name} has no SIZE")
                        macro = None
    if not masters:
        raise Unreadable("no MACRO in the LEF files")
    return masters


def read_plan(path):
    """Return the planned spares, one dict a row with the location in um."""
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read plan {path}: {error.strerror}")
    with stream:
        lines = [line.rstrip("\n") for line in stream]
    body = [(number, line) for number, line in enumerate(lines, 1) if line.strip() and not line.startswith("#")]
    if not body or body[0][1].split("\t") != PLAN_COLUMNS:
        raise Unreadable(f"{path}: the header is not {' '.join(PLAN_COLUMNS)}")
    plan = {}
    for number, line in body[1:]:
        fields = line.split("\t")
        if len(fields) != len(PLAN_COLUMNS):
            raise Unreadable(f"{path}:{number}: {len(fields)} fields instead of {len(PLAN_COLUMNS)}")
        row = dict(zip(PLAN_COLUMNS, fields))
        try:
            row["x_um"] = float(row["x_um"])
            row["y_um"] = float(row["y_um"])
        except ValueError:
            raise Unreadable(f"{path}:{number}: the location is not a number")
        match = SPARE_NAME.match(row["instance"])
        if not match or match.group(1) != row["group"]:
            raise Unreadable(f"{path}:{number}: {row['instance']} is not a spare name of group {row['group']}")
        if not row["master"].startswith(match.group(2) + "_"):
            raise Unreadable(f"{path}:{number}: {row['instance']} does not name its master {row['master']}")
        if row["orient"] not in ORIENTS:
            raise Unreadable(f"{path}:{number}: unknown orientation {row['orient']}")
        if row["instance"] in plan:
            raise Unreadable(f"{path}:{number}: {row['instance']} is listed twice")
        plan[row["instance"]] = row
    if not plan:
        raise Unreadable(f"{path}: the plan lists no spares")
    return plan


def read_chains(path):
    """Return the instances of every scan chain."""
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read scan chains {path}: {error.strerror}")
    with stream:
        lines = [line.rstrip("\n") for line in stream if line.strip()]
    if not lines or lines[0].split("\t") != ["chain", "position", "clock", "instance"]:
        raise Unreadable(f"{path}: the header is not chain position clock instance")
    chained = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise Unreadable(f"{path}:{number}: {len(fields)} fields instead of 4")
        chained.add(unescape(fields[3]))
    if not chained:
        raise Unreadable(f"{path}: no chained flops")
    return chained


def read_map(path):
    """Return the rows of an ECO spare map, with the comment lines left out."""
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise Unreadable(f"cannot read spare map {path}: {error.strerror}")
    with stream:
        lines = [(number, line) for number, line in enumerate(stream, 1) if line.strip() and not line.startswith("#")]
    if not lines or next(csv.reader([lines[0][1]])) != MAP_COLUMNS:
        raise Unreadable(f"{path}: the header is not {','.join(MAP_COLUMNS)}")
    rows = []
    seen = set()
    for number, line in lines[1:]:
        fields = next(csv.reader([line]))
        if len(fields) != len(MAP_COLUMNS):
            raise Unreadable(f"{path}:{number}: {len(fields)} fields instead of {len(MAP_COLUMNS)}")
        row = dict(zip(MAP_COLUMNS, (field.strip() for field in fields)))
        if not row["instance"] or not row["pin"] or not row["new_net"]:
            raise Unreadable(f"{path}:{number}: a row needs an instance, a pin and a new net")
        if (row["instance"], row["pin"]) in seen:
            raise Unreadable(f"{path}:{number}: {row['instance']} {row['pin']} is listed twice")
        seen.add((row["instance"], row["pin"]))
        rows.append(row)
    if not rows:
        raise Unreadable(f"{path}: the map has no rows")
    return rows


def touches_spare(name, pins, use):
    return name.startswith("spare_") or any(instance.startswith("spare_") for instance, _ in pins)


def read_component(words, path, number):
    """Return (name, (master, status, x, y, orient)) from one COMPONENTS statement."""
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise Unreadable(f"{path}:{number}: cannot read component: {' '.join(words)[:120]}")
    status, x, y, orient = "UNPLACED", None, None, None
    index = 3
    while index < len(words) - 1:
        if words[index] != "+":
            raise Unreadable(f"{path}:{number}: cannot read component: {' '.join(words)[:120]}")
        option = words[index + 1]
        if option in ("PLACED", "FIXED", "COVER"):
            location = words[index + 2:index + 7]
            if len(location) < 5 or location[0] != "(" or location[3] != ")" or location[4] not in ORIENTS:
                raise Unreadable(f"{path}:{number}: cannot read the location of {words[1]}")
            try:
                x, y = int(location[1]), int(location[2])
            except ValueError:
                raise Unreadable(f"{path}:{number}: cannot read the location of {words[1]}")
            status, orient = option, location[4]
            index += 7
            continue

        # skip SOURCE, WEIGHT, HALO, REGION and the like
        index += 2
        while index < len(words) - 1 and words[index] != "+":
            index += 1
    return unescape(words[1]), (words[2], status, x, y, orient)


def read_connections(words, start, path, number):
    """Return the (instance, pin) pairs from words[start:] and the index where they end."""
    pins = []
    index = start
    count = len(words)
    while index < count:
        word = words[index]
        if word == "+" or word == ";":
            return pins, index
        if word != "(":
            raise Unreadable(f"{path}:{number}: cannot read net connection near {' '.join(words[index:index + 4])}")
        if index + 3 < count and words[index + 3] == ")":
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        elif index + 5 < count and words[index + 3] == "+" and words[index + 5] == ")":
            pins.append((words[index + 1], words[index + 2]))
            index += 6
        else:
            raise Unreadable(f"{path}:{number}: cannot read net connection near {' '.join(words[index:index + 4])}")
    return pins, index


def read_def(path, keep_net=touches_spare, masters=None):
    """Read the units, die, COMPONENTS and the NETS that keep_net(name, pins, use) picks.

    A net is a clock net where its USE is CLOCK or, given the masters, where it reaches a clock
    pin of a cell other than a spare.
    """
    layout = Layout()
    clock_pin = clock_pin_test(layout, masters) if masters else None
    try:
        stream = open(path, encoding="latin-1")
    except OSError as error:
        raise Unreadable(f"cannot read DEF {path}: {error.strerror}")
    section = None
    declared = {}
    words = []
    start = 0
    net = None
    with stream:
        for number, line in enumerate(stream, 1):
            if section == "NETS" and net is not None:
                # read the rest of a net, mostly wiring
                if net["open"]:
                    more = line.split()
                    pins, index = read_connections(more, 0, path, number)
                    net["pins"].extend(pins)
                    if index < len(more):
                        net["open"] = False
                        more = more[index:]
                    else:
                        continue
                elif "+" in line:
                    more = line.split()
                else:
                    more = None
                if more:
                    for index in range(len(more) - 1):
                        if more[index] == "+" and more[index + 1] == "USE" and index + 2 < len(more):
                            net["use"] = more[index + 2]
                if line.rstrip().endswith(";"):
                    finish_net(layout, net, keep_net, clock_pin)
                    net = None
                continue

            stripped = line.strip()
            if not stripped:
                continue
            if section is None:
                head = stripped.split()
                if head[0] == "UNITS" and len(head) >= 4:
                    layout.units = int(head[3])
                elif head[0] == "DIEAREA":
                    numbers = [int(word) for word in head if word.lstrip("-").isdigit()]
                    layout.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif head[0] in ("COMPONENTS", "NETS") and len(head) == 3 and head[2] == ";":
                    section = head[0]
                    declared[section] = int(head[1])
                elif len(head) == 3 and head[1].isdigit() and head[2] == ";" or head == ["PROPERTYDEFINITIONS"]:
                    section = "skip " + head[0]
                continue
            if stripped.startswith("END "):
                name = stripped.split()[1]
                if section in (name, "skip " + name):
                    if words:
                        raise Unreadable(f"{path}:{start}: statement without its ';' before END {name}")
                    section = None
                continue
            if section.startswith("skip "):
                continue

            if section == "COMPONENTS":
                # gather a statement up to its ';'
                if not words:
                    start = number
                words.extend(stripped.split())
                if words[-1] != ";":
                    continue
                name, component = read_component(words, path, start)
                layout.components[name] = component
                words = []
                continue

            # read a net's name and its connections up to the first option
            head = stripped.split()
            if head[0] != "-" or len(head) < 2:
                raise Unreadable(f"{path}:{number}: cannot read net: {stripped[:120]}")
            pins, index = read_connections(head, 2, path, number)
            net = {"name": head[1], "pins": pins, "use": None, "open": index == len(head)}
            for option in range(index, len(head) - 2):
                if head[option] == "+" and head[option + 1] == "USE":
                    net["use"] = head[option + 2]
            if stripped.endswith(";"):
                finish_net(layout, net, keep_net, clock_pin)
                net = None

    if section is not None or net is not None:
        raise Unreadable(f"{path}: ends inside the {section.replace('skip ', '')} section")
    if layout.units is None or layout.die is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    if declared.get("COMPONENTS") != len(layout.components):
        raise Unreadable(f"{path}: {len(layout.components)} components read, {declared.get('COMPONENTS')} declared")
    if declared.get("NETS") != layout.net_count:
        raise Unreadable(f"{path}: {layout.net_count} nets read, {declared.get('NETS')} declared")
    return layout


def finish_net(layout, net, keep_net, clock_pin):
    layout.net_count += 1
    clock = net["use"] == "CLOCK" or clock_pin is not None and any(clock_pin(instance, pin) for instance, pin in net["pins"])
    if clock:
        layout.clock_nets += 1
    if keep_net(net["name"], net["pins"], net["use"]):
        pins = [(unescape(instance), pin) for instance, pin in net["pins"]]
        layout.nets[unescape(net["name"])] = {"pins": pins, "use": net["use"], "clock": clock}


def clock_pin_test(layout, masters):
    """Return a test for the clock pins of cells other than spares, by their LEF or their name."""
    def clock_pin(instance, pin):
        if instance == "PIN" or instance.startswith("spare_"):
            return False
        component = layout.components.get(unescape(instance))
        master = masters.get(component[0]) if component else None
        if master is None:
            return False
        return pin in master["clocks"] or pin in CLOCK_GATE_OUTPUTS or master["block"] and pin in MACRO_CLOCK_PINS
    return clock_pin


def footprint(masters, master, orient, units):
    """Return a master's width and height in DEF units as placed."""
    width = round(masters[master]["width"] * units)
    height = round(masters[master]["height"] * units)
    return (height, width) if orient in TURNED else (width, height)


def nearest_distances(points, centres, tile):
    """Return the Manhattan distance from each point to its nearest centre."""
    if not centres:
        return [math.inf] * len(points)
    buckets = defaultdict(list)
    for x, y in centres:
        buckets[(int(x // tile), int(y // tile))].append((x, y))
    columns = [key[0] for key in buckets]
    rows = [key[1] for key in buckets]
    low_column, high_column, low_row, high_row = min(columns), max(columns), min(rows), max(rows)

    # A centre in a tile ring + 1 tiles away is more than ring * tile away, so the search can stop.
    distances = []
    for x, y in points:
        column = int(x // tile)
        row = int(y // tile)
        last = max(abs(column - low_column), abs(column - high_column), abs(row - low_row), abs(row - high_row))
        best = math.inf
        for ring in range(last + 1):
            if ring == 0:
                tiles = [(column, row)]
            else:
                tiles = [(column + step, row - ring) for step in range(-ring, ring + 1)]
                tiles += [(column + step, row + ring) for step in range(-ring, ring + 1)]
                tiles += [(column - ring, row + step) for step in range(-ring + 1, ring)]
                tiles += [(column + ring, row + step) for step in range(-ring + 1, ring)]
            for key in tiles:
                for centre_x, centre_y in buckets.get(key, ()):
                    distance = abs(centre_x - x) + abs(centre_y - y)
                    if distance < best:
                        best = distance
            if best <= ring * tile:
                break
        distances.append(best)
    return distances


def standard_cells(layout, masters):
    """Return the name and centre in um of every placed standard cell, and the names of unplaced ones."""
    units = layout.units
    cells = []
    unplaced = []
    for name, (master, status, x, y, orient) in layout.components.items():
        if masters[master]["block"] or LEFT_OUT.match(master) or name.startswith("spare_"):
            continue
        if x is None:
            unplaced.append(name)
            continue
        width, height = footprint(masters, master, orient, units)
        cells.append((name, (x + width / 2) / units, (y + height / 2) / units))
    return cells, unplaced


def group_centres(layout, masters, groups):
    """Return the centre in um of each group's bounding box, from the DEF."""
    units = layout.units
    centres = {}
    for group, names in groups.items():
        boxes = []
        for name in names:
            master, _, x, y, orient = layout.components[name]
            width, height = footprint(masters, master, orient, units)
            boxes.append((x, y, x + width, y + height))
        centres[group] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2 / units,
                          (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2 / units)
    return centres


class Report:
    def __init__(self):
        self.failed = False

    def result(self, what, offenders, passed_detail, failed_detail):
        if offenders:
            self.failed = True
            print(f"FAIL {what} ({failed_detail}: {shown(offenders)})")
        else:
            print(f"PASS {what} ({passed_detail})")


def check_ties(layout, masters, plan, present, mapped=frozenset()):
    """Return the faults of the tie nets and of the spares' pins that mapped does not name, as text."""
    net_faults = []
    pin_faults = []
    groups = sorted({row["group"] for row in plan.values()})
    pin_nets = nets_of_pins(layout)

    # check each tie net's driver and loads, skipping groups that are wholly missing
    for group in groups:
        if not any(row["group"] == group and name in present for name, row in plan.items()):
            continue
        net_name = tie_net(group)
        tie = tie_cell(group)
        ties = [name for name, row in plan.items() if row["group"] == group and row["master"].startswith("TIELOx1_")]
        if ties != [tie]:
            net_faults.append(f"{group} plans {len(ties)} TIELOx1 cells named {' '.join(ties) or 'none'}")
            continue
        net = layout.nets.get(net_name)
        if net is None:
            net_faults.append(f"no net {net_name}")
            continue
        drivers = []
        for instance, pin in net["pins"]:
            row = plan.get(instance)
            if instance == tie and pin == "L":
                drivers.append(instance)
            elif row is None or row["group"] != group or instance not in present:
                net_faults.append(f"{net_name} reaches {'port' if instance == 'PIN' else instance} {pin}")
            elif pin not in masters[layout.components[instance][0]]["inputs"]:
                net_faults.append(f"{net_name} reaches output {instance} {pin}")
        if len(drivers) != 1:
            net_faults.append(f"{net_name} has {len(drivers)} connections to {tie} L")

    # check every signal pin of every spare
    for name in sorted(present):
        group = plan[name]["group"]
        master = masters[layout.components[name][0]]
        named = {mapped_pin for instance, mapped_pin in mapped if instance == name}
        for pin in sorted(master["inputs"] - named):
            nets = pin_nets.get((name, pin), [])
            if nets != [tie_net(group)]:
                pin_faults.append(f"{name} {pin} on {' '.join(nets) or 'no net'}")
        for pin in sorted(master["outputs"] - named):
            nets = pin_nets.get((name, pin), [])
            if name == tie_cell(group) and pin == "L":
                if nets != [tie_net(group)]:
                    pin_faults.append(f"{name} L on {' '.join(nets) or 'no net'}")
            elif any(len(layout.nets[net]["pins"]) > 1 for net in nets) or len(nets) > 1:
                pin_faults.append(f"{name} {pin} drives {' '.join(nets)}")
    return net_faults, pin_faults


def nets_of_pins(layout):
    pin_nets = defaultdict(list)
    for net_name, net in layout.nets.items():
        for instance, pin in net["pins"]:
            pin_nets[(instance, pin)].append(net_name)
    return pin_nets


def driven(layout, masters, net_name):
    """Tell whether a kept net has a cell output or a port on it."""
    for instance, pin in layout.nets[net_name]["pins"]:
        if instance == "PIN":
            return True
        component = layout.components.get(instance)
        if component and pin in masters[component[0]]["outputs"]:
            return True
    return False


def check_map(report, layout, masters, plan, rows):
    """Hold the pins that an ECO map names to their new nets, and the spare flops to idle."""
    pin_nets = nets_of_pins(layout)
    wrong = []
    half_tied = []
    floating = []
    flops = []
    for row in rows:
        instance, pin, new_net = row["instance"], row["pin"], row["new_net"]
        component = layout.components.get(instance)
        if component is None:
            wrong.append(f"no instance {instance}")
            continue
        master = masters[component[0]]
        if pin not in master["inputs"] | master["outputs"]:
            wrong.append(f"{instance} has no signal pin {pin}")
            continue
        nets = pin_nets.get((instance, pin), [])
        if nets != [new_net]:
            wrong.append(f"{instance} {pin} on {' '.join(nets) or 'no net'}, mapped to {new_net}")
        if instance in plan:
            group = plan[instance]["group"]
            expected_old = tie_net(group) if pin in master["inputs"] else ""
            if row["old_net"] != expected_old:
                wrong.append(f"map gives {instance} {pin} the old net '{row['old_net']}', not '{expected_old}'")
            if pin in master["inputs"] and tie_net(group) in nets:
                half_tied.append(f"{instance} {pin} on {tie_net(group)}")
            if component[0].startswith("SDF"):
                flops.append(f"{instance} {pin}")
        if pin in master["inputs"]:
            if not nets:
                floating.append(f"{instance} {pin} on no net")
            else:
                floating += [f"{instance} {pin} on undriven {net}" for net in nets if not driven(layout, masters, net)]

    report.result("map rows", wrong, f"{len(rows)} pins on their new nets",
                  f"{counted(len(wrong), 'row')} not as mapped")
    report.result("used inputs untied", half_tied, "no mapped spare input left on its tie net",
                  f"{counted(len(half_tied), 'mapped input')} still tied")
    report.result("floating inputs", floating, "every mapped input on a driven net",
                  f"{counted(len(floating), 'input')} floating")
    report.result("spare flops idle", flops, "the map uses no spare flop",
                  f"the map uses {counted(len(flops), 'spare flop pin')}")

    # each new net has one driver, and each mapped output a load
    drivers_wrong = []
    unloaded = []
    for net_name in sorted({row["new_net"] for row in rows if row["new_net"]}):
        pins = layout.nets.get(net_name, {"pins": []})["pins"]
        drivers = [(instance, pin) for instance, pin in pins
                   if instance == "PIN" or (instance in layout.components
                                            and pin in masters[layout.components[instance][0]]["outputs"])]
        if len(drivers) != 1:
            drivers_wrong.append(f"{net_name} has {counted(len(drivers), 'driver')}")
    for row in rows:
        component = layout.components.get(row["instance"])
        if component is None or row["pin"] not in masters[component[0]]["outputs"]:
            continue
        pins = layout.nets.get(row["new_net"], {"pins": []})["pins"]
        if not [pin for pin in pins if pin != (row["instance"], row["pin"])]:
            unloaded.append(f"{row['instance']} {row['pin']} drives nothing on {row['new_net']}")
    report.result("new nets driven once", drivers_wrong, "every new net of the map has one driver",
                  f"{counted(len(drivers_wrong), 'net')} without exactly one driver")
    report.result("used outputs loaded", unloaded, "every mapped output drives a load",
                  f"{counted(len(unloaded), 'output')} with no load")


def check(options):
    report = Report()
    masters = read_lef(options.lef)
    plan = read_plan(options.plan)
    chained = read_chains(options.chains)

    rows = []
    keep_net = touches_spare
    if options.map:
        rows = read_map(options.map)
        mapped_instances = {row["instance"] for row in rows}
        mapped_nets = {row["new_net"] for row in rows} | {row["old_net"] for row in rows if row["old_net"]}
        print(f"spares: {counted(len(rows), 'pin')} of {counted(len(mapped_instances), 'instance')} "
              f"mapped to new nets by {options.map}")

        def keep_net(name, pins, use):
            return (touches_spare(name, pins, use) or unescape(name) in mapped_nets
                    or any(unescape(instance) in mapped_instances for instance, _ in pins))
    mapped = {(row["instance"], row["pin"]) for row in rows}

    # read the layout
    print(f"spares: reading {options.def_file}")
    began = time.time()
    layout = read_def(options.def_file, keep_net, masters)
    units = layout.units
    print(f"spares: {len(layout.components)} components and {layout.net_count} nets in {time.time() - began:.1f} s")
    unknown = sorted({component[0] for component in layout.components.values()} - set(masters))
    if unknown:
        raise Unreadable(f"masters missing from the LEF files: {shown(unknown)}")
    for row in plan.values():
        if row["master"] not in masters:
            raise Unreadable(f"planned master {row['master']} is missing from the LEF files")

    # compare each planned spare with the layout
    missing = [name for name in sorted(plan) if name not in layout.components]
    present = {name for name in plan if name in layout.components}
    moved = []
    resized = []
    for name in sorted(present):
        row = plan[name]
        master, status, x, y, orient = layout.components[name]
        planned = (round(row["x_um"] * units), round(row["y_um"] * units), row["orient"])
        if (x, y, orient) != planned:
            where = "unplaced" if x is None else f"at ({x / units:.3f}, {y / units:.3f}) {orient}"
            moved.append(f"{name} {where}, planned ({row['x_um']:.3f}, {row['y_um']:.3f}) {row['orient']}")
        if master != row["master"]:
            resized.append(f"{name} is {master}, planned {row['master']}")
    statuses = defaultdict(int)
    for name in present:
        statuses[layout.components[name][1]] += 1
    status_text = ", ".join(f"{count} {status}" for status, count in sorted(statuses.items()))
    report.result("spares present", missing, f"all {len(plan)} planned spares",
                  f"{len(missing)} of {len(plan)} planned spares missing")
    report.result("spares in place", moved, f"{len(present) - len(moved)} where planned, {status_text}",
                  f"{len(moved)} moved")
    report.result("spare masters", resized, f"{len(present) - len(resized)} as planned",
                  f"{len(resized)} resized")
    loose = sorted(f"{name} {layout.components[name][1]}" for name in present if layout.components[name][1] != "FIXED")
    report.result("spares locked", loose, f"{len(present)} FIXED", f"{len(loose)} not FIXED")

    # look for spares the plan lacks
    unplanned = sorted(name for name in layout.components if name.startswith("spare_") and name not in plan)
    report.result("no unplanned spares", unplanned, "every spare_* instance is planned",
                  f"{counted(len(unplanned), 'spare_* instance')} not in the plan")

    # check tie-offs and open outputs
    groups = defaultdict(list)
    for name, row in plan.items():
        groups[row["group"]].append(name)
    tied = len({plan[name]["group"] for name in present})
    net_faults, pin_faults = check_ties(layout, masters, plan, present, mapped)
    if not rows:
        report.result("tie nets", net_faults + pin_faults,
                      f"{tied} tie nets, every input tied low in its own group, outputs open",
                      counted(len(net_faults + pin_faults), "fault"))
    else:
        report.result("tie nets", net_faults, f"{tied} tie nets, each driven by its own TIELOx1 alone",
                      counted(len(net_faults), "fault"))
        report.result("unmapped pins", pin_faults,
                      "every spare pin off the map tied low in its own group or open",
                      counted(len(pin_faults), "fault"))
        check_map(report, layout, masters, plan, rows)

    # Flop outputs feed logic and the next scan input alike, so a spare input on such a net is
    # a fix, not a chain. Only a spare output into a scan input, or a spare's own scan input on
    # a chained flop's net, counts as stitched.
    found = present | set(unplanned)
    stitched = []
    for net_name, net in sorted(layout.nets.items()):
        chain_pins = [pin for instance, pin in net["pins"] if instance in chained and instance not in found]
        if not chain_pins:
            continue
        feeds_scan = any(pin in SCAN_PINS for pin in chain_pins)
        for instance, pin in net["pins"]:
            if instance not in found:
                continue
            if pin in SCAN_PINS or feeds_scan and pin in masters[layout.components[instance][0]]["outputs"]:
                stitched.append(f"{instance} {pin} on {net_name}")
    listed = sorted(found & chained)
    report.result("scan chains", listed + stitched,
                  f"no spare among {len(chained)} chained flops or on their scan inputs",
                  f"{len(listed)} listed in the chains, {counted(len(stitched), 'pin')} on scan nets")

    # keep spares off clock nets
    on_clocks = sorted(f"{instance} {pin} on {net_name}" for net_name, net in layout.nets.items() if net["clock"]
                       for instance, pin in net["pins"] if instance in found)
    report.result("clock nets", on_clocks, f"no spare on {counted(layout.clock_nets, 'clock net')}",
                  f"{counted(len(on_clocks), 'pin')} on clock nets")

    # keep spares out of the east strip
    limit = round(options.east_limit * units)
    east = []
    for name in sorted(found):
        master, _, x, y, orient = layout.components[name]
        if x is None:
            continue
        right = x + footprint(masters, master, orient, units)[0]
        if right > limit:
            east.append(f"{name} to {right / units:.3f}")
    report.result("east strip", east, f"every spare ends by x = {options.east_limit:.3f} um",
                  f"{len(east)} past x = {options.east_limit:.3f} um")

    # measure coverage from the complete groups
    broken = set(missing) | {text.split()[0] for text in moved + resized}
    complete = {group: names for group, names in groups.items() if not broken & set(names)}
    centres = group_centres(layout, masters, complete)
    cells, unplaced = standard_cells(layout, masters)
    distances = nearest_distances([(x, y) for _, x, y in cells], list(centres.values()), options.reach)
    ranked = sorted(zip(distances, (name for name, _, _ in cells)), key=lambda pair: (-pair[0], pair[1]))
    worst, worst_cell = ranked[0] if ranked else (0.0, "none")
    spare_area = sum(masters[row["master"]]["width"] * masters[row["master"]]["height"] for row in plan.values())
    far = [f"{unescape(name)} at {distance:.2f} um" for distance, name in ranked if distance > options.reach]
    far += [f"{unescape(name)} unplaced" for name in sorted(unplaced)]
    if not centres or not cells:
        far = ["no complete group" if not centres else "no placed standard cell"]
    report.result("coverage", far,
                  f"worst {worst:.2f} um at {unescape(worst_cell)} over {len(cells)} standard cells, "
                  f"{len(complete)} groups, {len(plan)} spares, {spare_area:.2f} um2",
                  f"{len(far) if centres and cells else len(cells)} of {len(cells) + len(unplaced)} standard cells "
                  f"beyond {options.reach:g} um, {len(complete)} of {len(groups)} groups complete")

    # hold the amount to its share of the reference cell area
    share = 100.0 * spare_area / options.area_reference
    low, high = options.area_share
    report.result("amount", [] if low <= share <= high else [f"{share:.2f}%"],
                  f"{spare_area:.2f} um2, {share:.2f}% of {options.area_reference:g} um2, band {low:g}% to {high:g}%",
                  f"{spare_area:.2f} um2 is {share:.2f}% of {options.area_reference:g} um2, outside {low:g}% to {high:g}%")

    print(f"spares: {len(groups)} groups, {len(plan)} cells, {spare_area:.2f} um2, "
          f"worst coverage distance {worst:.2f} um at {unescape(worst_cell)}")
    return 1 if report.failed else 0


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a layout against their plan.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--plan", required=True, help="spares.tsv written at placement")
    parser.add_argument("--chains", required=True, help="scan_chains.tsv")
    parser.add_argument("--map", help="ECO spare map (instance,pin,old_net,new_net,reason) that the layout applies")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--east-limit", type=float, required=True, help="x in um that no spare may pass")
    parser.add_argument("--reach", type=float, default=25.0, help="largest distance in um from a cell to a group")
    parser.add_argument("--area-reference", type=float, required=True, help="standard-cell area in um2 that the spares are a share of")
    parser.add_argument("--area-share", type=float, nargs=2, default=(1.0, 2.0), metavar=("MIN", "MAX"),
                        help="band of that share in percent")
    options = parser.parse_args()
    try:
        status = check(options)
    except Unreadable as error:
        print(f"spares: {error}")
        status = 2
    print("spares: passed" if status == 0 else "spares: failed")
    return status


if __name__ == "__main__":
    sys.exit(main())

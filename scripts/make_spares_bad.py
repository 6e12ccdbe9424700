#!/usr/bin/env python3
# Broken spare layouts

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import (LEFT_OUT, Unreadable, group_centres, nearest_distances,  # noqa: E402
                          read_def, read_lef, read_plan, standard_cells, tie_cell, tie_net, unescape)

SHIFT_UM = 0.108
NEIGHBOURS = 30


def rewrite(lines, edit_component, edit_net):
    """Return the DEF lines with each COMPONENTS and NETS statement passed through its edit function."""
    out = []
    section = None
    statement = []
    counts = {}
    for line in lines:
        words = line.split()
        if section is None:
            if words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3:
                section = words[0]
                counts[section] = (len(out), 0)
            out.append(line)
            continue
        if words[:2] == ["END", section]:
            index, count = counts[section]
            out[index] = f"{section} {count} ;\n"
            out.append(line)
            section = None
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        name = unescape(statement[0].split()[1])
        kept = (edit_component if section == "COMPONENTS" else edit_net)(name, statement)
        out.extend(kept)
        if kept:
            counts[section] = (counts[section][0], counts[section][1] + 1)
        statement = []
    return out


def drop_pin(statement, instance, pin):
    pattern = re.compile(r"\( " + re.escape(instance) + " " + re.escape(pin) + r" \) ?")
    return [pattern.sub("", line, count=1) for line in statement]


def write(path, lines):
    with open(path, "w", encoding="latin-1") as stream:
        stream.writelines(lines)


def main():
    parser = argparse.ArgumentParser(description="Write broken copies of a layout with spares, for the spare check.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("plan")
    parser.add_argument("out_dir", metavar="OUTDIR")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--reach", type=float, default=25.0, help="coverage distance in um")
    options = parser.parse_args()
    try:
        masters = read_lef(options.lef)
        plan = read_plan(options.plan)
        print(f"spares bad: reading {options.def_file}")
        layout = read_def(options.def_file)
    except Unreadable as error:
        print(f"spares bad: {error}")
        return 2
    units = layout.units
    with open(options.def_file, encoding="latin-1") as stream:
        lines = stream.readlines()
    os.makedirs(options.out_dir, exist_ok=True)

    # find the groups whose cells are all where planned
    groups = {}
    for name, row in plan.items():
        groups.setdefault(row["group"], []).append(name)
    complete = {}
    for group, names in sorted(groups.items()):
        placed = [layout.components.get(name) for name in names]
        if all(component and component[0] == plan[name]["master"] and component[2] is not None
               for name, component in zip(names, placed)):
            complete[group] = sorted(names)
    if not complete:
        print("spares bad: no group of the plan is complete in the layout")
        return 1
    centres = group_centres(layout, masters, complete)
    middle = ((layout.die[0] + layout.die[2]) / 2 / units, (layout.die[1] + layout.die[3]) / 2 / units)
    central = min(sorted(centres), key=lambda group: abs(centres[group][0] - middle[0]) + abs(centres[group][1] - middle[1]))
    victim = next(name for name in complete[central] if name != tie_cell(central))

    # move one spare two sites east
    shift = round(SHIFT_UM * units)

    def move(name, statement):
        if name != victim:
            return statement
        return [re.sub(r"(\+ (?:PLACED|FIXED) \( )(-?\d+)", lambda match: f"{match.group(1)}{int(match.group(2)) + shift}",
                       line, count=1) for line in statement]

    write(os.path.join(options.out_dir, "moved.def"), rewrite(lines, move, lambda name, statement: statement))
    write(os.path.join(options.out_dir, "moved.expect"), ["FAIL spares in place\n"])
    print(f"spares bad: moved.def has {victim} {SHIFT_UM} um east of its planned place")

    # give one spare another flavour of the same size
    def resize(name, statement):
        if name != victim:
            return statement
        return [re.sub(r"(_ASAP7_75t_)(SL|L|R)\b", lambda match: match.group(1) + ("L" if match.group(2) != "L" else "R"),
                       line, count=1) for line in statement]

    write(os.path.join(options.out_dir, "resized.def"), rewrite(lines, resize, lambda name, statement: statement))
    write(os.path.join(options.out_dir, "resized.expect"), ["FAIL spare masters\n"])
    print(f"spares bad: resized.def has {victim} in another flavour")

    # free one spare from its lock
    def unlock(name, statement):
        if name != victim:
            return statement
        return [line.replace("+ FIXED (", "+ PLACED (", 1) for line in statement]

    write(os.path.join(options.out_dir, "unlocked.def"), rewrite(lines, unlock, lambda name, statement: statement))
    write(os.path.join(options.out_dir, "unlocked.expect"), ["FAIL spares locked\n"])
    print(f"spares bad: unlocked.def has {victim} PLACED")

    # move one spare into the east strip
    east_x = round((layout.die[2] / units - 3.0) * units)

    def to_east(name, statement):
        if name != victim:
            return statement
        return [re.sub(r"(\+ (?:PLACED|FIXED) \( )(-?\d+)", lambda match: f"{match.group(1)}{east_x}", line, count=1)
                for line in statement]

    write(os.path.join(options.out_dir, "east.def"), rewrite(lines, to_east, lambda name, statement: statement))
    write(os.path.join(options.out_dir, "east.expect"), ["FAIL spares in place\n", "FAIL east strip\n"])
    print(f"spares bad: east.def has {victim} at x = {east_x / units:.3f} um")

    # move one spare input from the tie net to a nearby signal net
    tie = layout.nets.get(tie_net(central), {"pins": []})
    loads = sorted((instance, pin) for instance, pin in tie["pins"] if instance.startswith(f"spare_{central}_")
                   and instance != tie_cell(central))
    if not loads:
        print(f"spares bad: {tie_net(central)} has no spare input to move")
        return 1
    load, load_pin = loads[0]
    _, _, load_x, load_y, _ = layout.components[load]
    nearby = sorted((abs(x - load_x) + abs(y - load_y), name) for name, (master, _, x, y, _) in layout.components.items()
                    if x is not None and not name.startswith("spare_") and not masters[master]["block"]
                    and not LEFT_OUT.match(master))[:NEIGHBOURS]
    rank = {name: index for index, (_, name) in enumerate(nearby)}

    def signal_net(name, pins, use):
        return (use in (None, "SIGNAL") and not name.startswith("spare_")
                and not any(instance.startswith("spare_") or instance == "PIN" for instance, _ in pins)
                and any(unescape(instance) in rank for instance, _ in pins))

    signals = read_def(options.def_file, keep_net=signal_net).nets
    if not signals:
        print(f"spares bad: no signal net on the {NEIGHBOURS} cells nearest {load}")
        return 1
    target = min(sorted(signals), key=lambda net: min(rank.get(instance, NEIGHBOURS) for instance, _ in signals[net]["pins"]))

    def rewire(name, statement):
        if name == tie_net(central):
            return drop_pin(statement, load, load_pin)
        if name == target:
            head = statement[0]
            cut = head.index(" ( ") if " ( " in head else len(head.rstrip("\n"))
            return [head[:cut] + f" ( {load} {load_pin} )" + head[cut:]] + statement[1:]
        return statement

    write(os.path.join(options.out_dir, "rewired.def"), rewrite(lines, lambda name, statement: statement, rewire))
    write(os.path.join(options.out_dir, "rewired.expect"), ["FAIL tie nets\n"])
    print(f"spares bad: rewired.def has {load} {load_pin} on {target} instead of {tie_net(central)}")

    # Only the cells nearest a group lose it, so only they need a search among the other groups.
    cells, _ = standard_cells(layout, masters)
    points = [(x, y) for _, x, y in cells]
    nearest = nearest_distances(points, list(centres.values()), options.reach)
    effects = []
    for group in sorted(centres):
        centre_x, centre_y = centres[group]
        served = [index for index, ((x, y), best) in enumerate(zip(points, nearest))
                  if abs(centre_x - x) + abs(centre_y - y) <= best]
        others = [centre for other, centre in centres.items() if other != group]
        after = nearest_distances([points[index] for index in served], others, options.reach)
        if after:
            worst, cell = max(zip(after, (cells[index][0] for index in served)))
            effects.append((worst, group, cell))
    effects.sort(key=lambda effect: (-effect[0], effect[1]))
    expected = ["FAIL spares present\n"]
    if effects and effects[0][0] > options.reach:
        worst, removed, cell = effects[0]
        expected.append("FAIL coverage\n")
        print(f"spares bad: without {removed}, {unescape(cell)} is {worst:.2f} um from the nearest group")
    else:
        removed = central
        print(f"spares bad: no single group leaves a cell beyond {options.reach:g} um, "
              f"so the group nearest the die centre, {removed}, is removed and only its absence is expected to fail")

    # delete the group's cells and every connection to them
    gone = set(groups[removed])
    pattern = re.compile(r"\( (?:" + "|".join(re.escape(name) for name in sorted(gone)) + r") \S+ \) ?")

    def drop_cell(name, statement):
        return [] if name in gone else statement

    def drop_connections(name, statement):
        if name not in layout.nets or not any(instance in gone for instance, _ in layout.nets[name]["pins"]):
            return statement
        if all(instance in gone for instance, _ in layout.nets[name]["pins"]):
            return []
        return [pattern.sub("", line) for line in statement]

    write(os.path.join(options.out_dir, "group_removed.def"), rewrite(lines, drop_cell, drop_connections))
    write(os.path.join(options.out_dir, "group_removed.expect"), expected)
    print(f"spares bad: group_removed.def lacks the {len(gone)} cells of {removed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

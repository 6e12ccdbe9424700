#!/usr/bin/env python3
# Broken spare layouts

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import (LEFT_OUT, MAP_COLUMNS, Unreadable, group_centres, nearest_distances,  # noqa: E402
                          read_chains, read_def, read_lef, read_map, read_plan, standard_cells, tie_cell, tie_net,
                          unescape)

SHIFT_UM = 0.108
NEIGHBOURS = 30


def rewrite(lines, edit_component, edit_net, added_nets=()):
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
            if section == "NETS":
                out.extend(added_nets)
                counts[section] = (counts[section][0], counts[section][1] + len(added_nets))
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


def add_pin(statement, instance, pin):
    head = statement[0]
    cut = head.index(" ( ") if " ( " in head else len(head.rstrip("\n"))
    return [head[:cut] + f" ( {instance} {pin} )" + head[cut:]] + statement[1:]


def escaped_names(lines, wanted):
    """Return the DEF spelling of each wanted instance name, from the COMPONENTS section."""
    spelling = {}
    section = False
    for line in lines:
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            section = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif section and words[:1] == ["-"] and unescape(words[1]) in wanted:
            spelling[unescape(words[1])] = words[1]
    return spelling


def apply_map(lines, rows, existing):
    """Return the DEF lines with each row's pin moved from its old net to its new one, or left open."""
    spelling = escaped_names(lines, {row["instance"] for row in rows})
    dropped = {}
    added = {}
    for row in rows:
        instance = spelling.get(row["instance"], row["instance"])
        if row["old_net"]:
            dropped.setdefault(row["old_net"], []).append((instance, row["pin"]))
        if row["new_net"]:
            added.setdefault(row["new_net"], []).append((instance, row["pin"]))

    def edit(name, statement):
        for instance, pin in dropped.get(name, []):
            statement = drop_pin(statement, instance, pin)
        for instance, pin in added.get(name, []):
            statement = add_pin(statement, instance, pin)
        return statement

    created = [f"    - {name}" + "".join(f" ( {instance} {pin} )" for instance, pin in pins) + " + USE SIGNAL ;\n"
               for name, pins in sorted(added.items()) if name not in existing]
    return rewrite(lines, lambda name, statement: statement, edit, created)


def write_map(path, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.DictWriter(stream, MAP_COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def write(path, lines):
    with open(path, "w", encoding="latin-1") as stream:
        stream.writelines(lines)


def write_eco_copies(options):
    try:
        masters = read_lef(options.lef)
        plan = read_plan(options.plan)
        rows = read_map(options.map)
        print(f"spares eco: reading {options.def_file}")
        wanted = {row["new_net"] for row in rows} | {row["old_net"] for row in rows}
        existing = set(read_def(options.def_file, keep_net=lambda name, pins, use: unescape(name) in wanted).nets)
        layout = read_def(options.def_file)
    except Unreadable as error:
        print(f"spares eco: {error}")
        return 2
    with open(options.def_file, encoding="latin-1") as stream:
        lines = stream.readlines()
    os.makedirs(options.out_dir, exist_ok=True)

    def save(case, case_rows, case_lines, expected, note):
        write(os.path.join(options.out_dir, f"{case}.def"), case_lines)
        write_map(os.path.join(options.out_dir, f"{case}.csv"), case_rows)
        write(os.path.join(options.out_dir, f"{case}.expect"), [f"FAIL {line}\n" for line in expected])
        print(f"spares eco: {case}.def {note}")

    # apply the map as it stands
    save("applied", rows, apply_map(lines, rows, existing), [],
         f"moves the {len(rows)} pins of the map and must pass")

    # pick two inputs of spares that use more than one input
    def is_input(row):
        return row["pin"] in masters[layout.components[row["instance"]][0]]["inputs"]

    spare_inputs = [row for row in rows if row["instance"] in plan and is_input(row)]
    shared = [row for row in spare_inputs if sum(other["instance"] == row["instance"] for other in spare_inputs) > 1]
    if len(shared) < 2:
        print("spares eco: the map uses fewer than two inputs of spares with two mapped inputs")
        return 1
    kept, lost = shared[-1], shared[-2]

    # leave one mapped input on its tie net
    save("half_tied", rows, apply_map(lines, [row for row in rows if row is not kept], existing),
         ["map rows", "used inputs untied"], f"leaves {kept['instance']} {kept['pin']} on its tie net")

    # take one mapped input off its tie net and leave it open
    opened = [dict(row, new_net="") if row is lost else row for row in rows]
    save("floating", rows, apply_map(lines, opened, existing), ["map rows", "floating inputs"],
         f"takes {lost['instance']} {lost['pin']} off {lost['old_net']} and leaves it open")

    # connect an unused spare of a used group to a net of the change
    used = {row["instance"] for row in rows}
    group = plan[kept["instance"]]["group"]
    outputs = [row for row in rows if row["instance"] in plan and not is_input(row)]
    idle = sorted(name for name, row in plan.items() if row["group"] == group and name not in used
                  and name != tie_cell(group) and masters[row["master"]]["inputs"] and not row["master"].startswith("SDF"))
    touched, touched_pin = idle[0], sorted(masters[plan[idle[0]]["master"]]["inputs"])[0]
    target = outputs[-1]["new_net"]
    case_lines = rewrite(apply_map(lines, rows, existing), lambda name, statement: statement,
                         lambda name, statement: drop_pin(statement, touched, touched_pin) if name == tie_net(group)
                         else add_pin(statement, touched, touched_pin) if name == target else statement)
    save("unused_touched", rows, case_lines, ["unmapped pins"], f"has unused {touched} {touched_pin} on {target}")

    # map the group's spare flop too
    flop = next(name for name, row in plan.items() if row["group"] == group and row["master"].startswith("SDF"))
    flop_rows = rows + [{"instance": flop, "pin": "D", "old_net": tie_net(group), "new_net": target,
                         "reason": "a spare flop put to use"}]
    save("flop_used", flop_rows, apply_map(lines, flop_rows, existing), ["spare flops idle"],
         f"maps {flop} D to {target}")

    # put a second spare output of the group on a new net
    spare_outputs = sorted(name for name in idle if masters[plan[name]["master"]]["outputs"])
    second = spare_outputs[-1]
    second_pin = sorted(masters[plan[second]["master"]]["outputs"])[0]
    driven_rows = rows + [{"instance": second, "pin": second_pin, "old_net": "", "new_net": target,
                           "reason": "a second driver"}]
    save("two_drivers", driven_rows, apply_map(lines, driven_rows, existing), ["new nets driven once"],
         f"maps {second} {second_pin} onto {target} as well")

    # drop the map row that gives the last new net its load
    last = outputs[-1]["new_net"]
    loads = [row for row in rows if row["new_net"] == last and row not in outputs]
    unloaded_rows = [row for row in rows if row is not loads[-1]]
    save("output_unloaded", unloaded_rows, apply_map(lines, unloaded_rows, existing), ["used outputs loaded"],
         f"leaves {last} without its load {loads[-1]['instance']} {loads[-1]['pin']}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write broken copies of a layout with spares, for the spare check.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("plan")
    parser.add_argument("out_dir", metavar="OUTDIR")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--reach", type=float, default=25.0, help="coverage distance in um")
    parser.add_argument("--chains", help="scan_chains.tsv, for the copies with a spare in a chain or on a clock")
    parser.add_argument("--map", help="ECO spare map: write the ECO mode's copies of a layout before the change instead")
    options = parser.parse_args()
    if options.map:
        return write_eco_copies(options)
    if not options.chains:
        parser.error("--chains is needed without --map")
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
            return add_pin(statement, load, load_pin)
        return statement

    write(os.path.join(options.out_dir, "rewired.def"), rewrite(lines, lambda name, statement: statement, rewire))
    write(os.path.join(options.out_dir, "rewired.expect"), ["FAIL tie nets\n"])
    print(f"spares bad: rewired.def has {load} {load_pin} on {target} instead of {tie_net(central)}")

    # find the chained flop nearest the group's spare flop
    flop = next(name for name in complete[central] if plan[name]["master"].startswith("SDFHx1_"))
    _, _, flop_x, flop_y, _ = layout.components[flop]
    try:
        chained = read_chains(options.chains)
    except Unreadable as error:
        print(f"spares bad: {error}")
        return 2
    linked = sorted((abs(layout.components[name][2] - flop_x) + abs(layout.components[name][3] - flop_y), name)
                    for name in chained if name in layout.components)
    follower = linked[0][1]
    follower_nets = read_def(options.def_file, keep_net=lambda name, pins, use: any(
        pin in ("SI", "CLK") and unescape(instance) == follower for instance, pin in pins)).nets
    follower_net = {pin: name for name, net in follower_nets.items() for instance, pin in net["pins"] if instance == follower}
    if set(follower_net) != {"SI", "CLK"}:
        print(f"spares bad: {follower} lacks a net on SI or CLK")
        return 1
    follower_def = escaped_names(lines, {follower})[follower]

    # stitch the spare flop in ahead of that flop
    def stitch(name, statement):
        if name == tie_net(central):
            return drop_pin(statement, flop, "SI")
        if name == follower_net["SI"]:
            return add_pin(drop_pin(statement, follower_def, "SI"), flop, "SI")
        return statement

    link = [f"    - scan_link_bad ( {flop} QN ) ( {follower_def} SI ) + USE SIGNAL ;\n"]
    write(os.path.join(options.out_dir, "stitched.def"), rewrite(lines, lambda name, statement: statement, stitch, link))
    write(os.path.join(options.out_dir, "stitched.expect"), ["FAIL tie nets\n", "FAIL scan chains\n"])
    print(f"spares bad: stitched.def has {flop} between {follower_net['SI']} and {follower} SI")

    # clock the spare flop from that flop's clock net
    def clock(name, statement):
        if name == tie_net(central):
            return drop_pin(statement, flop, "CLK")
        if name == follower_net["CLK"]:
            return add_pin(statement, flop, "CLK")
        return statement

    write(os.path.join(options.out_dir, "clocked.def"), rewrite(lines, lambda name, statement: statement, clock))
    write(os.path.join(options.out_dir, "clocked.expect"), ["FAIL tie nets\n", "FAIL clock nets\n"])
    print(f"spares bad: clocked.def has {flop} CLK on {follower_net['CLK']}")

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

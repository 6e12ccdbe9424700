#!/usr/bin/env python3
# Setup path stages of one register pair in two layouts
#
# Regenerate the run record's stage table from a timing run on each layout's final stage, timed
# as the flow's final stage does (functional SDC, propagated clocks, slow corner, the layout's
# SPEF). For each pair that run writes TAG.rpt (report_checks -from CLK -to D, full_clock_expanded,
# fields fanout, cap, slew and input_pins) and TAG.tsv (one row a path point: pin, arrival_ps,
# instance, master, x_um, y_um, orient, net, wire_um, fanout, from the database). Then:
#   scripts/path_compare.py --pair TAG --layout 1.3 RUN_DIR PLACED_DEF FINAL_DEF \
#     --layout B RUN_DIR PLACED_DEF FINAL_DEF --spares build/layout/3_place/spares.tsv

import argparse
import csv
import math
import re
import sys

ROW = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+([\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
TOTAL = re.compile(r"^\s*(-?[\d.]+)\s+([\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time)")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack")
PLACED = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def read_report(path):
    """Return launch rows, capture rows and the clock terms of a full_clock_expanded report."""
    rows = {"launch": [], "capture": []}
    terms = {}
    part = "launch"
    with open(path) as stream:
        for line in stream:
            if "data arrival time" in line:
                part = "capture"
                continue
            match = ROW.match(line)
            if match:
                fanout, cap, slew, delay, time, edge, pin, master = match.groups()
                rows[part].append({"pin": pin, "master": master, "edge": edge, "fanout": fanout,
                                   "cap": cap, "slew": float(slew), "delay": float(delay), "time": float(time)})
                continue
            match = TOTAL.match(line)
            if match:
                terms[match.group(3)] = float(match.group(1))
                continue
            if "data required time" in line and "required" not in terms:
                terms["required"] = float(line.split()[0])
                continue
            match = SLACK.match(line)
            if match:
                terms["slack"] = float(match.group(1))
    return rows, terms


def read_stage_table(path):
    """Return {pin: row} of the stage table that time_pairs.tcl writes."""
    with open(path) as stream:
        return {row["pin"]: row for row in csv.DictReader(stream, delimiter="\t")}


def read_places(path, names):
    """Return {instance: (master, x_um, y_um)} of the named instances in a DEF."""
    places = {}
    dbu = 1000.0
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("END COMPONENTS"):
                break
            elif line.startswith("    - "):
                match = PLACED.match(line)
                name = match.group(1).replace("\\", "") if match else None
                if name in names:
                    places[name] = (match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu)
    return places


def read_spares(path):
    """Return the spare cells' (x, y) in um."""
    points = []
    with open(path) as stream:
        lines = [line for line in stream if not line.startswith("#")]
    for row in csv.DictReader(lines, delimiter="\t"):
        points.append((float(row["x_um"]), float(row["y_um"])))
    return points


def flavour(master):
    cell, _, vt = master.rpartition("_")
    name = cell.split("_")[0]
    size = re.search(r"x(\d+)", name)
    return name, FLAVOURS.get(vt, vt), size.group(1) if size else ""


def stages(rows, table):
    """Group the data rows of a path into stages, one per instance, from the launch flop on."""
    start = next(index for index, row in enumerate(rows) if row["pin"].endswith("/CLK") and "$_DFF" in row["pin"])
    result = []
    launch = rows[start]["time"]
    for row in rows[start + 1:]:
        instance = row["pin"].rsplit("/", 1)[0]
        if not result or result[-1]["instance"] != instance:
            result.append({"instance": instance, "master": row["master"], "pins": [], "wire_delay": 0.0,
                           "cell_delay": 0.0, "wire_um": 0.0, "arrival": row["time"], "slew": row["slew"],
                           "launch": launch})
        stage = result[-1]
        stage["pins"].append(row["pin"].rsplit("/", 1)[1])
        if row["fanout"] is None:
            stage["wire_delay"] += row["delay"]
        else:
            stage["cell_delay"] += row["delay"]
            stage["slew"] = row["slew"]
            point = table.get(row["pin"])
            if point and point["wire_um"]:
                stage["wire_um"] += float(point["wire_um"])
        stage["arrival"] = row["time"]
    return result


def describe(name, run_dir, placed_def, final_def, pair, spares):
    rows, terms = read_report(f"{run_dir}/{pair}.rpt")
    table = read_stage_table(f"{run_dir}/{pair}.tsv")
    path = stages(rows["launch"], table)
    names = {stage["instance"] for stage in path}
    placed = read_places(placed_def, names)
    final = read_places(final_def, names)
    for stage in path:
        stage["final"] = final.get(stage["instance"])
        stage["placed"] = placed.get(stage["instance"])
        if spares and stage["final"]:
            x, y = stage["final"][1:]
            stage["spare_um"] = min(math.hypot(x - sx, y - sy) for sx, sy in spares)
    launch_clock = path[0]["launch"]
    capture_clock = (terms["required"] - 1000.0 - terms.get("clock uncertainty", 0.0)
                     - terms.get("clock reconvergence pessimism", 0.0) - terms.get("library setup time", 0.0))
    summary = {
        "layout": name,
        "launch clock": launch_clock,
        "data path": rows["launch"][-1]["time"] - launch_clock,
        "capture clock": capture_clock,
        "uncertainty": terms.get("clock uncertainty", 0.0),
        "reconvergence": terms.get("clock reconvergence pessimism", 0.0),
        "setup": terms.get("library setup time", 0.0),
        "slack": terms.get("slack", float("nan")),
        "cell delay": sum(stage["cell_delay"] for stage in path),
        "wire delay": sum(stage["wire_delay"] for stage in path),
        "wire um": sum(stage["wire_um"] for stage in path),
        "stages": len(path) - 1,
    }
    return path, summary


def print_path(name, path):
    print(f"\n{name}\n")
    header = ("#", "instance", "cell", "Vt", "x", "y", "wire um", "wire ps", "cell ps", "arrival",
              "placed (x, y)", "moved", "spare um")
    print("\t".join(header))
    for index, stage in enumerate(path):
        cell, vt, size = flavour(stage["master"])
        final = stage["final"]
        placed = stage["placed"]
        if placed is None:
            place_text, moved = "not placed", "new after placement"
        else:
            place_text = f"{placed[1]:.3f}, {placed[2]:.3f}"
            shift = math.hypot(final[1] - placed[1], final[2] - placed[2]) if final else float("nan")
            moved = "no" if shift == 0 and placed[0] == final[0] else f"{shift:.2f} um" + ("" if placed[0] == final[0] else f", was {placed[0]}")
        print("\t".join(str(item) for item in (
            index, stage["instance"], cell, vt, f"{final[1]:.3f}" if final else "", f"{final[2]:.3f}" if final else "",
            f"{stage['wire_um']:.2f}", f"{stage['wire_delay']:.2f}", f"{stage['cell_delay']:.2f}", f"{stage['arrival']:.2f}",
            place_text, moved, f"{stage.get('spare_um', float('nan')):.1f}")))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", required=True)
    parser.add_argument("--layout", nargs=4, action="append", required=True,
                        metavar=("NAME", "RUN_DIR", "PLACED_DEF", "FINAL_DEF"))
    parser.add_argument("--spares", help="spares.tsv of the layout with spares")
    args = parser.parse_args()

    spares = read_spares(args.spares) if args.spares else []
    summaries = []
    for name, run_dir, placed_def, final_def in args.layout:
        print(f"path_compare: reading {name}", file=sys.stderr)
        path, summary = describe(name, run_dir, placed_def, final_def, args.pair, spares if name == args.layout[-1][0] else [])
        print_path(f"{args.pair} in {name}", path)
        vts = {}
        for stage in path[1:]:
            vt = flavour(stage["master"])[1]
            vts[vt] = vts.get(vt, 0) + 1
        summary["Vt mix"] = " ".join(f"{vt} {count}" for vt, count in sorted(vts.items()))
        xs = [stage["final"][1] for stage in path if stage["final"]]
        ys = [stage["final"][2] for stage in path if stage["final"]]
        summary["box"] = f"x {min(xs):.1f} to {max(xs):.1f}, y {min(ys):.1f} to {max(ys):.1f}"
        summaries.append(summary)

    print("\nsummary\n")
    for key in summaries[0]:
        values = [summary[key] for summary in summaries]
        if all(isinstance(value, float) for value in values):
            print("\t".join([key] + [f"{value:.2f}" for value in values] + [f"{values[-1] - values[0]:+.2f}"]))
        else:
            print("\t".join([key] + [str(value) for value in values]))


if __name__ == "__main__":
    main()

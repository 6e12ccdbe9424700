#!/usr/bin/env python3
# Block timing models against flat timing

import argparse
import bisect
import csv
import hashlib
import json
import os
import re
import sys

CHECK_ARCS = {"setup": "setup_rising", "hold": "hold_rising"}
SIGNOFF_CORNERS = {"SS": "slow", "FF": "fast"}
SIGNOFF_CHECKS = {"setup": "setup", "hold": "hold", "output_setup": "delay_max", "output_hold": "delay_min"}


def parse_liberty(path):
    """Return the Liberty file as nested groups: {'type', 'name', 'attributes', 'groups'}."""
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"type": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == ":":
            stack[-1]["attributes"][token] = tokens[position + 2].strip('"')
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == "(":
            end = tokens.index(")", position)
            arguments = [word.strip('"') for word in tokens[position + 2:end] if word != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = {"type": token, "name": arguments[0] if arguments else "", "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1]["attributes"][token] = arguments
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            continue
        position += 1
    return root["groups"][0]


def numbers(text):
    return [float(value) for value in text.split(",")]


def interpolate(axis, values, point):
    """Linear interpolation on one axis, held at the ends."""
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = min(max((point - low) / (high - low), 0.0), 1.0)
    return values[index] + share * (values[index + 1] - values[index])


def table_value(table, templates, conditions):
    """Value of a one- or two-axis table at the conditions named by the template's variables."""
    rows = [numbers(row) for row in table["attributes"]["values"]]
    template = templates.get(table["name"], {})
    variables = [template.get(f"variable_{axis}") for axis in (1, 2)]
    indexes = [table["attributes"].get(f"index_{axis}", template.get(f"index_{axis}")) for axis in (1, 2)]
    indexes = [numbers(index[0] if isinstance(index, list) else index) if index else None for index in indexes]
    if len(rows) == 1 and indexes[1] is None:
        return interpolate(indexes[0] or [0.0], rows[0], conditions.get(variables[0], 0.0))
    column_values = [interpolate(indexes[1], row, conditions.get(variables[1], 0.0)) for row in rows]
    return interpolate(indexes[0], column_values, conditions.get(variables[0], 0.0))


def model_figures(path, load):
    """{(port, check): (clock, value)} of a model, at an ideal clock and input edge and the given load."""
    library = parse_liberty(path)
    templates = {}
    for group in library["groups"]:
        if group["type"] == "lu_table_template":
            templates[group["name"]] = {name: value[0] if isinstance(value, list) else value
                                        for name, value in group["attributes"].items()}
    cell = next(group for group in library["groups"] if group["type"] == "cell")
    pins = []
    for group in cell["groups"]:
        if group["type"] == "pin":
            pins.append(group)
        elif group["type"] == "bus":
            pins.extend(member for member in group["groups"] if member["type"] == "pin")

    conditions = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                  "input_net_transition": 0.0, "total_output_net_capacitance": load}
    figures = {}
    for pin in pins:
        for timing in (group for group in pin["groups"] if group["type"] == "timing"):
            kind = timing["attributes"].get("timing_type", "combinational")
            clock = timing["attributes"].get("related_pin", "")
            tables = {group["type"]: group for group in timing["groups"]}
            if kind in CHECK_ARCS.values():
                check = "setup" if kind == "setup_rising" else "hold"
                values = [table_value(tables[name], templates, conditions)
                          for name in ("rise_constraint", "fall_constraint") if name in tables]
                value = max(values)
            elif kind == "rising_edge":
                # The writer puts the early delays in the group that carries an sdf_cond.
                early = "sdf_cond" in timing["attributes"]
                check = "delay_min" if early else "delay_max"
                values = [table_value(tables[name], templates, conditions)
                          for name in ("cell_rise", "cell_fall") if name in tables]
                value = min(values) if early else max(values)
            else:
                continue
            key = (pin["name"], check)
            if key in figures:
                keep = min if check == "delay_min" else max
                value = keep(value, figures[key][1])
            figures[key] = (clock, value)
    return library["name"], figures


def flat_figures(path):
    figures = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            figures[(row["port"], row["check"])] = (row["clock"], float(row["value_ps"]), float(row["slack_ps"]))
    return figures


def sdc_terms(path):
    """Clock uncertainty and the cell-delay derates that the constraints set for the whole design."""
    terms = {"setup": 0.0, "hold": 0.0, "early": 1.0, "late": 1.0, "load": 0.0}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if line.startswith("set_clock_uncertainty") and len(words) > 2:
                terms[words[1].lstrip("-")] = float(words[2])
            elif line.startswith("set_timing_derate") and "-cell_delay" in words and len(words) == 4:
                terms[words[1].lstrip("-")] = float(words[3])
            elif line.startswith("set_load") and len(words) > 1:
                terms["load"] = float(words[1])
    return terms


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare_corner(corner, model, flat, terms):
    """Rows of one corner: group, check, model worst, flat worst, largest gap and its port."""
    rows = []
    groups = {}
    for (port, check), (clock, value) in model.items():
        if (port, check) not in flat:
            continue
        if check == "setup":
            reference = flat[(port, check)][1] - terms["setup"]
        elif check == "hold":
            reference = flat[(port, check)][1] - terms["hold"]
        else:
            reference = flat[(port, check)][1]
            value *= terms["late"] if check == "delay_max" else terms["early"]
        groups.setdefault((base_name(port), check), []).append((port, value, reference))

    for (group, check), entries in sorted(groups.items()):
        pick = min if check == "delay_min" else max
        model_worst = pick(value for port, value, reference in entries)
        flat_worst = pick(reference for port, value, reference in entries)
        port, value, reference = max(entries, key=lambda entry: abs(entry[1] - entry[2]))
        rows.append([corner, group, len(entries), check, f"{model_worst:.1f}", f"{flat_worst:.1f}",
                     f"{value - reference:+.1f}", port])
    return rows


def same_layout(report, def_file):
    """True where the sign-off report lists this DEF, by content."""
    digest = hashlib.sha256()
    with open(def_file, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest() in report.get("inputs", {}).values()


def signoff_rows(report, flats):
    """Sign-off slack of each worst path that starts or ends at a port, with the flat slack of that port here."""
    rows = []
    for item in report["checks"]["slack"]["items"]:
        parts = item["name"].split("/")
        if len(parts) != 3 or parts[0] not in SIGNOFF_CHECKS or parts[2] not in SIGNOFF_CORNERS:
            continue
        check, mode, corner = parts
        if mode != "func":
            continue
        match = re.match(r"(-?[\d.]+) ns .*?, (\S+) to (\S+)$", item["text"])
        if not match:
            continue
        start, end = match.group(2), match.group(3)
        port = start if check in ("setup", "hold") else end
        flat = flats[SIGNOFF_CORNERS[corner]].get((port, SIGNOFF_CHECKS[check]))
        if flat is None:
            continue
        rows.append([SIGNOFF_CORNERS[corner], check, port, f"{1000 * float(match.group(1)):.1f}", f"{flat[2]:.1f}"])
    return rows


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    line = "  ".join("-" * width for width in widths)
    text = [line, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)), line]
    text += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)) for row in rows]
    text.append(line)
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Compare a block's Liberty models with its flat port timing.")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--model", action="append", required=True, help="CORNER=model.lib")
    parser.add_argument("--flat", action="append", required=True, help="CORNER=ports.tsv from flow/views.tcl")
    parser.add_argument("--sdc", required=True, help="the SDC that both were written with")
    parser.add_argument("--signoff", help="report.json of a sign-off run, used where it lists this DEF")
    parser.add_argument("--def", dest="def_file", help="the routed DEF of the models")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    terms = sdc_terms(args.sdc)
    models = dict(entry.split("=", 1) for entry in args.model)
    flats = {corner: flat_figures(path) for corner, path in (entry.split("=", 1) for entry in args.flat)}

    rows = []
    names = []
    for corner, path in models.items():
        name, model = model_figures(path, terms["load"])
        names.append(f"{name} ({os.path.basename(path)})")
        rows += compare_corner(corner, model, flats[corner], terms)

    text = [
        f"{args.revision}: Liberty models against flat timing of the routed block",
        "",
        f"The models are {' and '.join(names)}. The flat figures come from report_checks",
        "from and to each port on the routed database, in the session that wrote each model, with the same",
        f"libraries, SPEF and SDC ({os.path.basename(args.sdc)}). Times are in ps, at an ideal clock and input",
        f"edge and {terms['load']:g} fF on each output.",
        "For setup and hold, the model's arc stands against the flat requirement at the port less the clock",
        f"uncertainty ({terms['setup']:g} ps setup, {terms['hold']:g} ps hold), which the model leaves to the top level.",
        "For delay_max and delay_min (clock port to output), the model's arc carries no OCV derate, so it is",
        f"shown with the constraints' derate applied ({terms['late']:g} late, {terms['early']:g} early), as the top level applies it.",
        "Each row gives the worst of a port group, and gap is the model less flat at the port where they differ most.",
        "",
        table(["corner", "ports", "count", "check", "model", "flat", "gap", "port of largest gap"], rows),
    ]

    gaps = [abs(float(row[6])) for row in rows]
    report = None
    if args.signoff and args.def_file and os.path.exists(args.signoff):
        with open(args.signoff) as stream:
            report = json.load(stream)
        if not same_layout(report, args.def_file):
            print(f"compare: {args.signoff} is of another layout, so its figures are left out")
            report = None
    if report:
        text += [
            "",
            f"Worst sign-off paths at a port ({args.signoff}, func mode, verdict {report.get('verdict')}) against",
            "the flat slack of that port here. Sign-off extracts afresh, drives every input with BUFx4_ASAP7_75t_L",
            "and picks the reference register at each corner alone. Its timer also counts an output budget from",
            "the reference register's late clock arrival, where the flow's timer takes the early one with",
            "reconvergence credit, so output slack reads lower here.",
            "",
            table(["corner", "check", "port", "sign-off slack", "flat slack"], signoff_rows(report, flats)),
        ]
    text += ["", f"Largest gap: {max(gaps):.1f} ps over {len(rows)} rows."]
    with open(args.output, "w") as stream:
        stream.write("\n".join(text) + "\n")
    print(f"compare: {args.output}, {len(rows)} rows, largest gap {max(gaps):.1f} ps")


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Fan-in cones of changed registers

import argparse
import glob
import json
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\((.*?)\)\s*;", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
GENERATED = re.compile(r"^_\d+_$")


def pin_directions(lef_files):
    """Return {master: {pin: direction}} from LEF files."""
    directions = {}
    for path in lef_files:
        master = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                    directions[master] = {}
                elif words[:1] == ["PIN"] and master:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and master and pin:
                    directions[master][pin] = words[1]
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == master:
                    master = None
    return directions


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    """Return the ports and the instances of a flat netlist."""
    with open(path) as stream:
        text = stream.read()
    module = text[text.index("module "):]
    header, body = module.split(");", 1)
    inputs = set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if kind != "input":
                continue
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                inputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                inputs.add(name)
            else:
                inputs.add(name)
    instances = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement + ";")
        if not match or match.group(1) in ("input", "output", "wire", "assign", "module"):
            continue
        master, name, pins = match.groups()
        name = net_name(name)
        connections = {pin: net_name(net) for pin, net in CONNECTION.findall(pins + " ")}
        instances[name] = (master, connections)
    return inputs, instances


def main():
    parser = argparse.ArgumentParser(description="Write the fan-in cones of changed registers as a Tcl table.")
    parser.add_argument("netlist", help="netlist synthesized from the changed RTL")
    parser.add_argument("report", help="equivalence report of the old netlist against the new one")
    parser.add_argument("output", help="Tcl file to write")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    options = parser.parse_args()

    # changed registers from the equivalence report
    with open(options.report) as stream:
        report = json.load(stream)
    comparison = report["comparison"]
    undecided = report.get("diagnosis", {}).get("undecided", 1)
    if comparison.get("differences_truncated", True) or undecided or report.get("verdict") != "NOT-EQUIVALENT":
        sys.exit(f"cone: the report gives no complete list of differences ({report.get('verdict')})")
    registers = []
    for difference in comparison["differences"]:
        point = difference["candidate"]
        if not point.endswith(":data"):
            sys.exit(f"cone: difference at {point} is not a register's data input")
        registers.append(point[:-len(":data")])

    directions = pin_directions([path for pattern in options.lef for path in glob.glob(pattern)])
    inputs, instances = read_netlist(options.netlist)
    drivers = {}
    for name, (master, connections) in instances.items():
        if master not in directions:
            sys.exit(f"cone: no LEF for {master}")
        for pin, net in connections.items():
            if directions[master].get(pin) == "OUTPUT":
                drivers[net] = (name, pin)

    # walk back from each data pin to registers, macros, named cells and ports
    cells = {}
    leaves = {}
    stack = []
    heads = []
    for register in registers:
        if register not in instances:
            sys.exit(f"cone: {register} is not in {options.netlist}")
        master, connections = instances[register]
        heads.append((register, "D", connections["D"]))
        stack.append(connections["D"])
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("1'b0", "1'b1"):
            leaves[net] = ("const", net[-1], "")
            continue
        if net in inputs:
            leaves[net] = ("port", net, "")
            continue
        if net not in drivers:
            sys.exit(f"cone: net {net} has no driver")
        name, pin = drivers[net]
        master, connections = instances[name]
        pins = directions[master]
        sequential = any(key in pins for key in ("CLK", "GCLK")) or master.startswith("fake")
        if sequential or not GENERATED.match(name):
            leaves[net] = ("cell", name, pin)
            continue
        cells[name] = (master, connections)
        for input_pin, input_net in connections.items():
            if pins.get(input_pin) == "INPUT":
                stack.append(input_net)

    # Tcl table with new names
    internal = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if net not in leaves and net not in internal:
                internal[net] = f"eco1_net_{len(internal)}"
    with open(options.output, "w") as stream:
        stream.write(f"# Generated by scripts/eco_cone.py from {os.path.basename(options.netlist)}\n")
        stream.write("set cone_registers {\n")
        for register, pin, net in heads:
            target = internal.get(net, net)
            kind = "leaf" if net in leaves else "net"
            stream.write(f"  {{{{{register}}} {pin} {kind} {{{target}}}}}\n")
        stream.write("}\nset cone_leaves {\n")
        for net, (kind, name, pin) in sorted(leaves.items()):
            stream.write(f"  {{{{{net}}} {kind} {{{name}}} {pin or '-'}}}\n")
        stream.write("}\nset cone_cells {\n")
        for name, (master, connections) in sorted(cells.items()):
            pins = " ".join(f"{pin} {{{internal.get(net, net)}}}" for pin, net in sorted(connections.items()))
            stream.write(f"  {{eco1{name} {master} {{{pins}}}}}\n")
        stream.write("}\n")
    kinds = {}
    for kind, _, _ in leaves.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"cone: {len(registers)} registers, {len(cells)} cells, {len(internal)} new nets, "
          f"leaves {', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

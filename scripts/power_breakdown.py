#!/usr/bin/env python3
"""Power breakdown of one sign-off run, as reStructuredText tables.

Reads, from the folder of a sign-off run (the folder that the sign-off command's
--out names): report.json (the power check's figures), power/instances.tsv (the
power of every instance on the workload run), activity/activity.tcl (the toggle
rate and the time high of every pin on that run), power/macro*.lib (the macro
views that the power check read) and clock_nets.tsv, which scripts/clock_nets.tcl
writes from the same run's layout and parasitics (this script runs it when the
file is missing).

    python3 scripts/power_breakdown.py RUN_FOLDER [--label NAME] > tables.rst

Every figure is the sign-off power check's own, split by instance, except the
clock-net split, which shares out each clock driver's switching power in
proportion to the wire and load capacitance of its net (typical parasitics and
Liberty pin capacitance), and the macro clock-pin energy, which is the macro
views' clock-pin energy times the clock pin's toggle rate on the workload run.
"""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_activity(path):
    """pin name -> (transitions per second, fraction of time high)"""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as f:
        for line in f:
            m = pattern.match(line.strip())
            if m:
                name = m.group(1).replace("\\", "")
                activity[name] = (float(m.group(2)), float(m.group(3)))
            elif line.startswith("set "):
                fail(f"unparsed activity line: {line.strip()[:80]}")
    if not activity:
        fail(f"no activity in {path}")
    return activity


def read_instances(path):
    rows = []
    with open(path) as f:
        reader = csv.DictReader(f, delimiter="\t")
        for row in reader:
            rows.append((row["instance"], row["cell"], float(row["internal_w"]),
                         float(row["switching_w"]), float(row["leakage_w"]), float(row["total_w"])))
    if not rows:
        fail(f"no instances in {path}")
    return rows


def macro_clock_energy(folder):
    """macro cell -> {clock pin: (rise pJ, fall pJ)} from the macro views the power check read"""
    energy = {}
    for name in sorted(os.listdir(os.path.join(folder, "power"))):
        if not re.match(r"macro\d+\.lib$", name):
            continue
        text = open(os.path.join(folder, "power", name)).read()
        cell = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", text).group(1)
        pins = {}
        for m in re.finditer(r"pin\((\w+)\)\s*\{(.*?)\n    \}", text, re.S):
            body = m.group(2)
            if "clock : true" not in body:
                continue
            rise = re.search(r"rise_power\([^)]*\)\s*\{.*?values\s*\(\"([0-9.]+)", body, re.S)
            fall = re.search(r"fall_power\([^)]*\)\s*\{.*?values\s*\(\"([0-9.]+)", body, re.S)
            if not rise or not fall:
                fail(f"no clock-pin energy for {cell}/{m.group(1)}")
            pins[m.group(1)] = (float(rise.group(1)), float(fall.group(1)))
        if not pins:
            fail(f"no clock pin in {name}")
        energy[cell] = pins
    if not energy:
        fail("no macro views in power/")
    return energy


def read_clock_nets(folder):
    path = os.path.join(folder, "clock_nets.tsv")
    if not os.path.exists(path):
        env = dict(os.environ, CLOCK_NETS_OUT=path)
        env.setdefault("FLOW_HOME", "/opt/orfs/flow")
        done = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "4", "-exit",
                               os.path.join(HERE, "clock_nets.tcl")],
                              cwd=folder, env=env, capture_output=True, text=True)
        if done.returncode != 0 or "CLOCK NETS" not in done.stdout:
            fail(f"clock_nets.tcl failed: {(done.stdout + done.stderr)[-500:]}")
    with open(path) as f:
        rows = list(csv.DictReader(f, delimiter="\t"))
    if not rows:
        fail("no clock nets")
    return rows


def read_connections(path):
    """instance -> list of signal nets, and net -> list of instances, from the final DEF
    (clock, power and ground nets left out)"""
    nets = {}
    name = None
    text = []
    in_nets = False

    def close():
        if name is not None:
            joined = " ".join(text)
            head = joined.split(" + ")[0]
            if " + USE CLOCK" in joined or " + USE POWER" in joined or " + USE GROUND" in joined:
                return
            members = [m.group(1).replace("\\", "") for m in re.finditer(r"\(\s+(\S+)\s+\S+\s+\)", head) if m.group(1) != "PIN"]
            nets[name] = members

    with open(path) as f:
        for line in f:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                close()
                break
            if not in_nets:
                continue
            if line.startswith("    - "):
                close()
                name = line.split()[1]
                text = [line.strip()]
                reading = " + " not in line
            elif name is not None and reading:
                text.append(line.strip())
                if line.lstrip().startswith("+") or " + " in line:
                    reading = False
    if not nets:
        fail(f"no nets in {path}")
    members = defaultdict(list)
    for net, insts in nets.items():
        for inst in insts:
            members[inst].append(net)
    return members, nets


def attribute_units(instances, folder):
    """unit of every instance: its own name where it has one, else the unit of the nearest
    named instance through signal nets of at most 32 pins (breadth first, fanout and fanin
    alike), else 'unattributed'"""
    members, nets = read_connections(os.path.join(folder, "layout", "final.def"))
    unit = {}
    frontier = []
    for name, cell, *_ in instances:
        own = unit_of(name, cell)
        if own is not None:
            unit[name] = own
            frontier.append(name)
    while frontier:
        following = []
        for inst in frontier:
            for net in members.get(inst, ()):
                insts = nets[net]
                if len(insts) > 32:
                    continue
                for other in insts:
                    if other not in unit:
                        unit[other] = unit[inst]
                        following.append(other)
        frontier = following
    return {name: unit.get(name, "unattributed") for name, *_ in instances}


def unit_of(instance, cell):
    """the unit an instance belongs to, from its name; None for a name without one"""
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")) or instance.startswith(("FILLER", "TAP", "PHY")):
        return "fill and taps"
    if instance.startswith("u_"):
        head = instance.split(".")[0]
        if re.match(r"u_\w+_gate$", head):
            return "unit clock gates"
        if head.endswith("_reset_sync"):
            return "reset synchronizers"
        return head
    if instance.startswith(("clkbuf", "clkload", "delaybuf")):
        return "clock tree buffers"
    if instance.startswith("scan_en"):
        return "scan enable tree"
    if instance.startswith("macro_clock_buffer"):
        return "clock tree buffers"
    if instance.startswith("port_"):
        return "port buffers"
    return None


def mw(watts):
    return f"{watts * 1e3:.2f}"


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(w) for w in widths))
    lines.append("")
    for row in [header] + rows:
        first = True
        for cell in row:
            lines.append(("   * - " if first else "     - ") + str(cell))
            first = False
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    folder = args.folder

    report = json.load(open(os.path.join(folder, "report.json")))
    power = report["checks"].get("power")
    if not power or power.get("status") != "pass":
        fail("the run has no passed power check")
    figures = {k: v["value"] for k, v in power["figures"].items()}
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
    energy = macro_clock_energy(folder)
    clock_nets = read_clock_nets(folder)
    fixed_w = (figures["power_mw"] - figures["internal_power_mw"] - figures["switching_power_mw"]
               - figures["leakage_power_mw"]) / 1e3
    by_name = {row[0]: row for row in instances}
    total_w = sum(row[5] for row in instances)
    if abs(total_w * 1e3 + fixed_w * 1e3 - figures["power_mw"]) > 0.05:
        fail(f"instances add up to {total_w * 1e3:.2f} mW, the check gives {figures['power_mw']:.2f} mW with "
             f"{fixed_w * 1e3:.2f} mW fixed")

    out = []
    label = f" ({args.label})" if args.label else ""

    # groups
    macro_lib_w = figures["macro_power_mw"] / 1e3 - fixed_w
    out.append(f"Power by kind and group{label}\n")
    out.append(table(["figure", "mW", "share of the total"], [
        ["total (``power_mw``)", f"{figures['power_mw']:.2f}", "100%"],
        ["internal", f"{figures['internal_power_mw']:.2f}", f"{figures['internal_power_mw'] / figures['power_mw']:.1%}"],
        ["switching", f"{figures['switching_power_mw']:.2f}", f"{figures['switching_power_mw'] / figures['power_mw']:.1%}"],
        ["leakage", f"{figures['leakage_power_mw']:.2f}", f"{figures['leakage_power_mw'] / figures['power_mw']:.1%}"],
        ["fixed macro power of the sign-off configuration", mw(fixed_w), f"{fixed_w * 1e3 / figures['power_mw']:.1%}"],
        ["group clock (tree buffers and clock gates)", f"{figures['clock_power_mw']:.2f}", f"{figures['clock_power_mw'] / figures['power_mw']:.1%}"],
        ["group sequential (flops)", f"{figures['sequential_power_mw']:.2f}", f"{figures['sequential_power_mw'] / figures['power_mw']:.1%}"],
        ["group combinational", f"{figures['combinational_power_mw']:.2f}", f"{figures['combinational_power_mw'] / figures['power_mw']:.1%}"],
        ["group macro, from the macro views", mw(macro_lib_w), f"{macro_lib_w * 1e3 / figures['power_mw']:.1%}"],
        ["group macro, fixed", mw(fixed_w), f"{fixed_w * 1e3 / figures['power_mw']:.1%}"],
    ], [50, 15, 15]))

    # units
    units = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    attributed = attribute_units(instances, folder)
    for name, cell, internal, switching, leakage, total in instances:
        unit = attributed[name]
        if unit == "fill and taps":
            continue
        part = 1 if cell.startswith("fake") else 0
        units[unit][part] += total
        units[unit][2] += total
        units[unit][3] += 1
    rows = []
    for unit, (logic, macros, total, count) in sorted(units.items(), key=lambda kv: -kv[1][2]):
        rows.append([unit, count, mw(logic), mw(macros) if macros else "", mw(total)])
    rows.append(["fixed macro power", "", "", mw(fixed_w), mw(fixed_w)])
    out.append(f"\nPower by unit{label}, "
               "(an instance without a unit in its name, such as a synthesized gate or a repair or hold "
               "buffer, takes the unit of the nearest named instance through signal nets of up to 32 pins)\n")
    out.append(table(["unit", "instances", "logic mW", "macros mW (views)", "total mW"], rows, [34, 12, 12, 14, 12]))

    # clock tree
    share = defaultdict(float)
    drivers = set()
    for net in clock_nets:
        wire = float(net["wire_ff"])
        loads = {k: float(net[f"{k}_ff"]) for k in ("flop", "macro", "gate", "buffer", "other")}
        pin_sum = sum(loads.values())
        driver_name = net["driver"].replace("\\", "")
        driver = by_name.get(driver_name)
        if driver is None:
            if net["driver_cell"] != "port":
                fail(f"clock driver {net['driver']} has no power row")
            continue
        drivers.add(driver_name)
        switching = driver[3]
        capacity = wire + pin_sum
        if capacity <= 0:
            continue
        share["wire"] += switching * wire / capacity
        for kind, cap in loads.items():
            share[f"pins {kind}"] += switching * cap / capacity
    buffers_w = sum(by_name[d][2] + by_name[d][4] for d in drivers if not by_name[d][1].startswith("ICG"))
    gates_w = sum(by_name[d][2] + by_name[d][4] for d in drivers if by_name[d][1].startswith("ICG"))
    buffer_count = sum(1 for d in drivers if not by_name[d][1].startswith("ICG"))
    gate_count = sum(1 for d in drivers if by_name[d][1].startswith("ICG"))
    macro_clock_w = 0.0
    macro_pins = 0
    for name, cell, internal, switching, leakage, total in instances:
        if cell not in energy:
            continue
        for pin, (rise, fall) in energy[cell].items():
            rate, _high = activity.get(f"{name}.{pin}", (None, None))
            if rate is None:
                fail(f"no activity for {name}.{pin}")
            macro_clock_w += rate / 2 * (rise + fall) * 1e-12
            macro_pins += 1
    flops = [row for row in instances if re.match(r"(DFF|SDF|ASYNC_DFF)", row[1])]
    flop_internal = sum(row[2] for row in flops)
    out.append(f"\nClock tree and clock pins{label}\n")
    out.append(table(["part", "count", "mW", "how it is found"], [
        ["tree buffers and inverters, internal and leakage", buffer_count, mw(buffers_w), "instances that drive a clock net"],
        ["clock gates, internal and leakage", gate_count, mw(gates_w), "ICG instances that drive a clock net"],
        ["clock wire", len(clock_nets), mw(share["wire"]), "drivers' switching power, wire share of each net's capacitance"],
        ["flop clock pins, load", "", mw(share["pins flop"]), "drivers' switching power, share of the flops' pin capacitance"],
        ["macro clock pins, load", "", mw(share["pins macro"]), "drivers' switching power, share of the macros' pin capacitance"],
        ["gate and buffer inputs in the tree, load", "", mw(share["pins gate"] + share["pins buffer"] + share["pins other"]), "drivers' switching power, the rest"],
        ["macro clock pins, energy in the macro", macro_pins, mw(macro_clock_w), "clock-pin energy of the macro views times the pin's toggle rate"],
        ["flops, internal (clock and data together)", len(flops), mw(flop_internal), "internal power of every flop"],
    ], [40, 8, 10, 42]))

    # unit clock gates
    rows = []
    for pin, (rate, high) in sorted(activity.items()):
        m = re.match(r"(u_\w+_gate)\.u_icg\.GCLK$", pin)
        if not m:
            continue
        clock = activity.get(f"{m.group(1)}.u_icg.CLK")
        if not clock:
            fail(f"no clock activity for {m.group(1)}")
        enable = activity.get(f"{m.group(1)}.u_icg.ENA", (0, 0))
        rows.append([m.group(1), f"{rate / clock[0]:.1%}", f"{enable[1]:.1%}"])
    if not rows:
        fail("no unit clock gate in the activity")
    out.append(f"\nUnit clock gates on the workload run{label}\n")
    out.append(table(["gate", "clock pulses passed", "enable high"], rows, [40, 20, 20]))

    # macro accesses
    rows = []
    for name, cell, internal, switching, leakage, total in instances:
        if cell not in energy:
            continue
        pins = []
        for pin in sorted(energy[cell]):
            rate = activity[f"{name}.{pin}"][0]
            pins.append(f"{pin} {rate / 2e9:.1%}")
        enables = []
        for pin in ("ce_in", "we_in", "ren_in", "wen_in"):
            if f"{name}.{pin}" in activity:
                enables.append(f"{pin} {activity[f'{name}.{pin}'][1]:.1%}")
        rows.append([name, cell, ", ".join(pins), ", ".join(enables), mw(internal)])
    out.append(f"\nMacros on the workload run{label}: clock edges at each clock pin against the 1 GHz clock, "
               "and the time each enable is high\n")
    out.append(table(["macro", "cell", "clock pulses", "enables high", "internal mW"], rows, [34, 18, 18, 20, 10]))
    print("\n".join(out))


if __name__ == "__main__":
    main()

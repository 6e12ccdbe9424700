#!/usr/bin/env python3
# Failing endpoints by class

import argparse
import collections
import csv
import re
import sys

FILTERS = ("u_row_filter", "u_column_filter")
CLASSES = (
    "crossings",
    "ports",
    "macro access",
    "clock gate enables",
    "quasi-static coefficient registers to the filters",
    "column filter carry chain",
    "row filter",
    "other",
)


def unit(pin):
    name = re.sub(r"\$.*", "", pin.split("/")[0])
    return name.split(".")[0] if "." in name else name


def register(pin):
    name = re.sub(r"\$.*", "", pin)
    name = re.sub(r"/[A-Z0-9]+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def path_class(row):
    start, end = row["start"], row["end"]
    if row["start_clock"] != row["end_clock"]:
        return "crossings"
    if "/" not in start or "/" not in end:
        return "ports"
    if ".u_macro/" in start or ".u_macro/" in end:
        return "macro access"
    if re.search(r"/(ENA|SE)$", end) and ("clock_gate" in end or "u_gate" in end or "ICG" in end or "_cg" in end):
        return "clock gate enables"
    if start.startswith("u_sequencer.params") and unit(end) in FILTERS:
        return "quasi-static coefficient registers to the filters"

    # The bank select picks the coefficients of a multiply, so it joins their class.
    if re.match(r"u_(row|column)_filter\.(token_bank|tail)", start) and re.search(r"_(pair|centre|weighted)_", end):
        return "quasi-static coefficient registers to the filters"
    if unit(start) == "u_column_filter" and unit(end) == "u_column_filter":
        return "column filter carry chain"
    if unit(start) == "u_row_filter" and unit(end) == "u_row_filter":
        return "row filter"
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Sort failing endpoints by path class.")
    parser.add_argument("endpoints", help="table written by scripts/failing_endpoints.tcl")
    parser.add_argument("--paths", type=int, default=3, help="worst register pairs listed for each class")
    options = parser.parse_args()

    with open(options.endpoints) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        row["slack"] = float(row["slack_ps"])
        row["class"] = path_class(row)

    by_class = collections.defaultdict(list)
    for row in rows:
        by_class[row["class"]].append(row)

    total_tns = sum(row["slack"] for row in rows if row["slack"] < 0)
    print(f"endpoints at or below the limit: {len(rows)}, TNS {total_tns:.1f} ps")
    print()
    print(f"{'class':52s} {'endpoints':>9s} {'worst ps':>9s} {'TNS ps':>9s}")
    for name in CLASSES:
        members = by_class.get(name, [])
        worst = min((row["slack"] for row in members), default=0.0)
        tns = sum(row["slack"] for row in members if row["slack"] < 0)
        print(f"{name:52s} {len(members):9d} {worst:9.1f} {tns:9.1f}")

    print()
    print("by unit (start -> end)")
    pairs = collections.Counter((unit(row["start"]), unit(row["end"])) for row in rows)
    for (start, end), count in pairs.most_common():
        worst = min(row["slack"] for row in rows if (unit(row["start"]), unit(row["end"])) == (start, end))
        print(f"  {start:22s} -> {end:22s} {count:5d} worst {worst:7.1f} ps")

    print()
    print("worst register pairs by class")
    for name in CLASSES:
        members = sorted(by_class.get(name, []), key=lambda row: row["slack"])
        for row in members[:options.paths]:
            print(f"  {name[:30]:30s} {row['slack']:7.1f} ps  {register(row['start'])} -> {register(row['end'])}"
                  f"  (data {float(row['data_ps']):.0f} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

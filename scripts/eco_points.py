#!/usr/bin/env python3
# ECO difference check

import argparse
import json
import os
import sys


def differences(report):
    """Return the complete set of differing compare points, or None."""
    comparison = report.get("comparison", {})
    undecided = report.get("diagnosis", {}).get("undecided", 1)
    if report.get("verdict") != "NOT-EQUIVALENT" or comparison.get("differences_truncated", True) or undecided:
        return None
    return {difference["candidate"] for difference in comparison.get("differences", [])}


def main():
    parser = argparse.ArgumentParser(description="Hold a netlist's differences from its start to the expected points.")
    parser.add_argument("expected", help="equivalence report whose differences are expected")
    parser.add_argument("job", nargs="?", help="folder of the equivalence job to judge")
    parser.add_argument("--complete", action="store_true", help="only test that the expected report lists every difference")
    options = parser.parse_args()

    if options.complete:
        with open(options.expected) as stream:
            found = differences(json.load(stream))
        print(f"differences: {'no complete list' if found is None else len(found)} in {options.expected}")
        return 0 if found else 1

    with open(options.expected) as stream:
        expected = differences(json.load(stream))
    if not expected:
        print(f"FAIL unchanged: {options.expected} gives no complete list of differences")
        return 1
    if options.job is None:
        parser.error("the job folder is needed")
    exit_path = os.path.join(options.job, "exit_code")
    report_path = os.path.join(options.job, "report.json")
    if not os.path.exists(exit_path) or not os.path.exists(report_path):
        print(f"FAIL unchanged: {options.job} has no exit code or report")
        return 1
    with open(exit_path) as stream:
        code = stream.read().strip()
    with open(report_path) as stream:
        report = json.load(stream)
    found = differences(report)
    compared = report.get("comparison", {}).get("compare_points_compared", 0)
    print(f"unchanged: exit code {code}, {compared} compare points, "
          f"{len(found) if found is not None else 'no complete list of'} differences, {len(expected)} expected")
    if code != "1" or found is None:
        print("FAIL unchanged: the checker proved no difference or left points undecided")
        return 1
    extra = sorted(found - expected)
    missing = sorted(expected - found)
    for point in extra:
        print(f"  unexpected difference {point}")
    for point in missing:
        print(f"  expected difference not found {point}")
    if extra or missing:
        print("FAIL unchanged")
        return 1
    for point in sorted(found):
        print(f"  differs as expected {point}")
    print("PASS unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Speed grades: the core_clk period and the design descriptions."""

import argparse
import json
import sys
import tomllib

def limits_period(limits_path):
    with open(limits_path, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    periods = [clock["period_ns"] for clock in limits.get("timing", {}).get("clock", [])
               if clock.get("name") == "core_clk" and "func" in clock.get("modes", ["func"])]
    if len(periods) != 1:
        sys.exit(f"grade: {limits_path} gives {len(periods)} functional core_clk periods, not one")
    return periods[0]


def design_period(design_path):
    with open(design_path) as design_file:
        design = json.load(design_file)
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(periods) != 1:
        sys.exit(f"grade: {design_path} gives {len(periods)} core_clk periods, not one")
    return periods[0]


def graded_design(base_path, period_ns):
    with open(base_path) as base_file:
        design = json.load(base_file)
    base_period = design_period(base_path)
    for clock in design["clocks"]:
        if clock["port"] == "core_clk":
            clock["period_ns"] = period_ns
            clock["target_ns"] = period_ns

    # The workload is bound by the core's cycles a symbol, so its rate scales with the clock
    design["goal"]["claimed"] = round(design["goal"]["claimed"] * base_period / period_ns, 2)
    return json.dumps(design, indent=1) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    period = commands.add_parser("period", help="print the core_clk period of a design description, in ns")
    period.add_argument("design")
    write = commands.add_parser("design", help="write a grade's design description from the base one")
    write.add_argument("base")
    write.add_argument("limits", help="the grade's locked limits, which give its period")
    write.add_argument("output")
    write.add_argument("--check", action="store_true", help="fail if the output differs instead of writing it")
    args = parser.parse_args()

    if args.command == "period":
        print(design_period(args.design))
        return 0

    # Take the period from the grade's limits, and every other key from the base
    text = graded_design(args.base, limits_period(args.limits))
    if args.check:
        with open(args.output) as output_file:
            if output_file.read() != text:
                print(f"grade: {args.output} differs from what {args.base} and {args.limits} give;"
                      f" run make grades")
                return 1
        print(f"grade: {args.output} matches {args.base} and {args.limits}")
        return 0
    with open(args.output, "w") as output_file:
        output_file.write(text)
    print(f"grade: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

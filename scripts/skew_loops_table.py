#!/usr/bin/env python3
"""Table of the scheduled loops' worst slack, setup at SS and hold at FF."""

import argparse
import csv
import pathlib
import sys


def read(path):
    with path.open() as handle:
        return {(row["group"], row["paths"]): row for row in csv.DictReader(handle, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slow", type=pathlib.Path, help="skew_loops_slow.tsv")
    parser.add_argument("fast", type=pathlib.Path, help="skew_loops_fast.tsv")
    args = parser.parse_args()
    slow, fast = read(args.slow), read(args.fast)

    # Join the corners
    header = ["Group", "Paths", "Launch, capture", "Setup, SS", "Hold, FF"]
    rows, missed = [], 0
    for key, row in slow.items():
        setup = float(row["setup_ps"])
        hold = float(fast[key]["hold_ps"])
        missed += (setup < 0) + (hold < 0)
        rows.append([*key, f"{row['launch_ps']}, {row['capture_ps']} ps", f"{setup:+.1f} ps", f"{hold:+.1f} ps"])

    # Print a simple table
    widths = [max(len(line[column]) for line in [header, *rows]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in rows:
        print(" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)

    if missed:
        print(f"skew loops: {missed} figures below 0")
        sys.exit(1)
    print("skew loops: every figure met")


if __name__ == "__main__":
    main()

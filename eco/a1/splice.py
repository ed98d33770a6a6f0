#!/usr/bin/env python3
"""Splice the wires routed for the A1 patch into the patched DEF."""

import argparse
import re
import sys


def net_entries(path):
    """Each net's lines in the NETS section, by name."""
    entries = {}
    section = False
    current = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("NETS"):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            match = re.match(r"    - (\S+)", line)
            if match:
                current = match.group(1)
                entries[current] = []
            entries[current].append(line)
    return entries


def wiring(lines):
    """The wire elements of an entry, one a line, without the statement's end."""
    elements = []
    for line in lines:
        match = re.search(r"(?:\+ ROUTED|NEW) (M\d+ .*)", line)
        if match:
            elements.append(match.group(1).rstrip().rstrip(";").rstrip())
    return elements


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="patched DEF with the moved ends cut")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--jobs", required=True, help="table of the routed nets")
    parser.add_argument("--output", required=True)
    parser.add_argument("--replace", action="store_true", help="replace the nets' wires rather than add to them")
    args = parser.parse_args()

    jobs = set()
    with open(args.jobs) as job_file:
        job_file.readline()
        for line in job_file:
            jobs.add(line.split("\t")[0])
    routed = net_entries(args.routed)
    added = {}
    for name in jobs:
        if name not in routed:
            raise SystemExit(f"splice: {name} is missing from {args.routed}")
        added[name] = wiring(routed[name])
        if args.replace and not added[name]:
            # A net held in the routing session keeps its wires
            del added[name]
            continue
        if not added[name]:
            raise SystemExit(f"splice: the routing session left {name} without wires")

    section = False
    current = None
    pending = []
    spliced = 0
    with open(args.patched) as source, open(args.output, "w") as target:
        def close_entry():
            nonlocal spliced
            if current not in added:
                target.writelines(pending)
                return
            lines = [line.rstrip("\n") for line in pending]
            if args.replace:
                lines = [line for line in lines if not re.search(r"(\+ ROUTED|^\s*NEW) M\d", line)] or lines[:1]
            lines[-1] = lines[-1].rstrip().rstrip(";").rstrip()
            lines = [line for line in lines if line.strip()]
            routed_already = any("+ ROUTED" in line for line in lines)
            for element in added[current]:
                lines.append(("      NEW " if routed_already else "      + ROUTED ") + element)
                routed_already = True
            lines[-1] += " ;"
            target.write("\n".join(lines) + "\n")
            spliced += 1

        for line in source:
            if line.startswith("NETS"):
                section = True
                target.write(line)
                continue
            if section and line.startswith("END NETS"):
                if pending:
                    close_entry()
                section = False
                target.write(line)
                continue
            if not section:
                target.write(line)
                continue
            if re.match(r"    - (\S+)", line):
                if pending:
                    close_entry()
                current = re.match(r"    - (\S+)", line).group(1)
                pending = []
            pending.append(line)
    if spliced != len(added):
        raise SystemExit(f"splice: {spliced} of {len(added)} nets spliced")
    print(f"splice: wires of {spliced} nets added, {sum(len(elements) for elements in added.values())} elements, to {args.output}")


if __name__ == "__main__":
    sys.exit(main())

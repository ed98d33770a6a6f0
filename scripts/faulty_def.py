#!/usr/bin/env python3
"""Write a copy of a placed DEF with the faults of a case file, for testing the floorplan check."""

import pathlib
import re
import sys


def recount(text, change):
    """Return the DEF with its component count changed."""
    return re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) + change} ;", text, flags=re.M)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: faulty_def.py PLACED_DEF CASE_FILE FAULTY_DEF")
    source, case, target = (pathlib.Path(arg) for arg in sys.argv[1:])
    text = source.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    for line in case.read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        kind = words[0]

        # Skip the checks that the case must fail, which scripts/check_floorplan_faults.sh reads
        if kind == "expect":
            continue

        # Turn a macro
        if kind == "orient":
            name, orient = words[1], words[2]
            pattern = re.compile(rf"^(\s*- {re.escape(name)} \S+ .*?\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )\S+", re.M)
            text, count = pattern.subn(rf"\g<1>{orient}", text)

        # Move the first standard cell whose name fits into the keep-out
        elif kind == "into_keepout":
            name = re.escape(words[1]).replace(r"\*", r"\S*")
            box = [int(value) for value in re.search(
                r"- PLACEMENT\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
            x = (box[0] + box[2]) // 2
            y = (box[1] + box[3]) // 2
            pattern = re.compile(rf"^(\s*- {name} \S+ [^;]*?\+ PLACED \( )-?\d+ -?\d+", re.M)
            text, count = pattern.subn(rf"\g<1>{x} {y}", text, count=1)

        # Move a pin to another side
        elif kind == "pin":
            name, side = words[1], words[2]
            pattern = re.compile(rf"^(\s*- {re.escape(name)} \+ NET .*?\+ PLACED \( )(-?\d+) (-?\d+)", re.M | re.S)
            place = {"west": (die[0], (die[1] + die[3]) // 2), "east": (die[2], (die[1] + die[3]) // 2),
                     "south": ((die[0] + die[2]) // 2, die[1]), "north": ((die[0] + die[2]) // 2, die[3])}[side]
            text, count = pattern.subn(rf"\g<1>{place[0]} {place[1]}", text, count=1)

        # Remove a cell and its connections
        elif kind == "remove":
            name = re.escape(words[1])
            text, count = re.subn(rf"^[ \t]*- {name} [^\s(+][^;]*;\n", "", text, flags=re.M)
            text = re.sub(rf" ?\( {name} \S+ \)", "", text)
            text = recount(text, -count)

        # Add an unconnected copy of a cell under a new name
        elif kind == "copy":
            name, new_name = re.escape(words[1]), words[2]
            pattern = re.compile(rf"^([ \t]*)- {name} ([^\s(+][^;]*;\n)", re.M)
            copy = lambda match: f"{match.group(0)}{match.group(1)}- {new_name} {match.group(2)}"
            text, count = pattern.subn(copy, text, count=1)
            text = recount(text, count)

        # Move a cell by a distance in microns
        elif kind == "move":
            name, dx, dy = re.escape(words[1]), round(float(words[2]) * units), round(float(words[3]) * units)
            pattern = re.compile(rf"^([ \t]*- {name} [^\s(+][^;]*?\+ (?:FIXED|PLACED|FIRM) \( )(-?\d+) (-?\d+)", re.M)
            shift = lambda match: f"{match.group(1)}{int(match.group(2)) + dx} {int(match.group(3)) + dy}"
            text, count = pattern.subn(shift, text)

        # Give a cell another master
        elif kind == "resize":
            name, master = re.escape(words[1]), words[2]
            pattern = re.compile(rf"^([ \t]*- {name} )[^\s(+]\S*", re.M)
            text, count = pattern.subn(lambda match: f"{match.group(1)}{master}", text)

        # Release a fixed cell to the placer
        elif kind == "unfix":
            name = re.escape(words[1])
            text, count = re.subn(rf"^([ \t]*- {name} [^\s(+][^;]*?\+ )FIXED", r"\g<1>PLACED", text, flags=re.M)

        # Move a pin from its net to another one, or add it to one
        elif kind in ("rewire", "connect"):
            name, pin, net = words[1:4]
            if kind == "rewire":
                text, count = re.subn(rf" ?\( {re.escape(name)} {re.escape(pin)} \)", "", text)
                if count == 0:
                    sys.exit(f"faulty_def: {line.strip()} finds no such pin in {source}")
            pattern = re.compile(rf"^(\s*- {re.escape(net)} )(?=\()", re.M)
            text, count = pattern.subn(lambda match: f"{match.group(1)}( {name} {pin} ) ", text)

        else:
            sys.exit(f"faulty_def: unknown fault {kind}")

        if count == 0:
            sys.exit(f"faulty_def: {line.strip()} matches nothing in {source}")
        print(f"faulty_def: {line.strip()}")

    target.write_text(text)
    print(f"faulty_def: wrote {target} ({units} units a micron)")


if __name__ == "__main__":
    main()

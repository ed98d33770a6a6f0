#!/usr/bin/env python3
"""Write a copy of a placed DEF with the faults of a case file, for testing the floorplan check."""

import pathlib
import re
import sys

# Output pins of the spare cells, and the DEF names of the database's orientations
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L"}
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MYR90": "FE", "MXR90": "FW"}


def recount(text, change):
    """Return the DEF with its component count changed."""
    return re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) + change} ;", text, flags=re.M)


def pin_net(text, name, pin):
    """Return the DEF name of the net that holds a pin, or None"""
    match = re.search(rf"^\s*- (\S+) [^;]*?\( {re.escape(name)} {re.escape(pin)} \)", text, re.M)
    return match.group(1) if match else None


def cell_pins(text, name):
    """Return the pins of a cell that stand on nets, with their nets"""
    start = re.search(r"^NETS \d+ ;", text, re.M).end()
    section = text[start:text.index("\nEND NETS", start)]
    pins = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))*)", section, re.M):
        for pin in re.findall(rf"\( {re.escape(name)} (\S+) \)", match.group(2)):
            pins[pin] = match.group(1)
    return pins


def move_pin(text, name, pin, net):
    """Take a pin off its net, and put it on another one unless net is None"""
    text, count = re.subn(rf" ?\( {re.escape(name)} {re.escape(pin)} \)", "", text)
    if net is not None:
        pattern = re.compile(rf"^(\s*- {re.escape(net)} )(?=\()", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}( {name} {pin} ) ", text)
    return text, count


def read_used(path):
    """Return the comment and header lines and the rows of a table of used spares"""
    lines = path.read_text().splitlines()
    return lines[:2], [line.split("\t") for line in lines[2:] if line.strip()]


def select(word, text, used_rows):
    """Resolve used:TYPE to the first used spare of a type, free:TYPE to the first spare of a type that is not
    used, and any other word to itself"""
    kind, _, prefix = word.partition(":")
    if kind not in ("used", "free") or not prefix:
        return word
    if used_rows is None:
        sys.exit(f"faulty_def: {word} needs the table of used spares")
    used = [row[0] for row in used_rows if row[1].startswith(prefix)]
    if kind == "used":
        if not used:
            sys.exit(f"faulty_def: no used spare is {prefix}")
        return used[0]
    # Take a free spare of a cluster that the patch uses first
    taken = {row[0] for row in used_rows}
    clusters = {row[2] for row in used_rows}
    free = sorted((name for name, master in re.findall(r"^\s*- (spare_\S+) (\S+) ", text, re.M)
                   if master.startswith(prefix) and name not in taken),
                  key=lambda name: (re.match(r"spare_c\d+", name).group(0) not in clusters, name))
    if not free:
        sys.exit(f"faulty_def: no free spare is {prefix}")
    return free[0]


def main():
    if len(sys.argv) not in (4, 6):
        sys.exit("usage: faulty_def.py PLACED_DEF CASE_FILE FAULTY_DEF [USED_TABLE FAULTY_USED_TABLE]")
    source, case, target = (pathlib.Path(arg) for arg in sys.argv[1:4])
    text = source.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    used_head, used_rows = read_used(pathlib.Path(sys.argv[4])) if len(sys.argv) == 6 else (None, None)

    for line in case.read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        kind = words[0]
        chosen = [select(word, text, used_rows) for word in words[1:]]
        named = [f"{word} is {name}" for word, name in zip(words[1:], chosen) if word != name]
        words = [kind] + chosen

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

        # Put a pin on the net of another cell's pin
        elif kind == "rewire_like":
            name, pin, other, other_pin = words[1:5]
            net = pin_net(text, other, other_pin)
            if net is None:
                sys.exit(f"faulty_def: {other} {other_pin} is on no net in {source}")
            text, count = move_pin(text, name, pin, net)

        # Take a pin off its net
        elif kind == "disconnect":
            name, pin = words[1:3]
            text, count = move_pin(text, name, pin, None)

        # Leave a spare as the floorplan did: inputs on its cluster's low tie, outputs open
        elif kind == "tie":
            name = words[1]
            tie = re.match(r"spare_c\d+", name).group(0) + "_low"
            pins = cell_pins(text, name)
            count = len(pins)
            for pin in pins:
                text, _ = move_pin(text, name, pin, None if pin in OUTPUT_PINS else tie)

        # Put a patch gate on another spare: the two exchange their pins' nets, and the used table names the
        # other spare, with its place, for the same gate
        elif kind == "move_gate":
            name, other = words[1:3]
            if used_rows is None:
                sys.exit("faulty_def: move_gate needs the table of used spares")
            pins, other_pins = cell_pins(text, name), cell_pins(text, other)
            if not pins or set(pins) - set(other_pins) - OUTPUT_PINS:
                sys.exit(f"faulty_def: {other} lacks pins of {name}")
            for pin in sorted(set(pins) | set(other_pins)):
                text, _ = move_pin(text, name, pin, other_pins.get(pin))
                text, _ = move_pin(text, other, pin, pins.get(pin))
            place = re.search(rf"^\s*- {re.escape(other)} \S+ [^;]*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                              text, re.M)
            orient = {value: key for key, value in DEF_ORIENT.items()}[place.group(3)]
            count = 0
            for row in used_rows:
                if row[0] == name:
                    row[0], row[2] = other, re.match(r"spare_c\d+", other).group(0)
                    row[3:6] = [f"{int(place.group(1)) / units:.3f}", f"{int(place.group(2)) / units:.3f}", orient]
                    count += 1

        else:
            sys.exit(f"faulty_def: unknown fault {kind}")

        if count == 0:
            sys.exit(f"faulty_def: {line.strip()} matches nothing in {source}")
        print(f"faulty_def: {line.strip()}" + (f" ({', '.join(named)})" if named else ""))

    target.write_text(text)
    print(f"faulty_def: wrote {target} ({units} units a micron)")
    if used_rows is not None:
        pathlib.Path(sys.argv[5]).write_text("\n".join(used_head + ["\t".join(row) for row in used_rows]) + "\n")
        print(f"faulty_def: wrote {sys.argv[5]}")


if __name__ == "__main__":
    main()

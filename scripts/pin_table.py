#!/usr/bin/env python3
"""Pin and keep-out tables of a routed mammoth_dfe DEF."""

import argparse
import pathlib
import re
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent
INTERFACE = ROOT / "doc" / "interface.rst"
SIDES = ["west", "north", "east", "south"]

# Timing reference of the ports that the interface table leaves without a clock
RESET_PORTS = {"core_rst_n", "fe_rst_n", "cfg_rst_n"}
CLOCK_PORTS = {"core_clk", "fe_clk", "cfg_clk"}
SCAN_ENABLE_CLOCK = "core_clk"
STATIC_PORTS = {"test_mode"}


def read_port_clocks():
    """Return the clock of each port bit, from the port table of the interface document."""
    lines = INTERFACE.read_text().splitlines()
    start = next(index for index in range(lines.index("Ports"), len(lines)) if lines[index].startswith("=="))
    border = lines[start]
    spans = [match.span() for match in re.finditer(r"=+", border)]
    clocks = {}
    for line in lines[start + 3:]:
        if line == border:
            break
        port, _, clock = (line[begin:end if index < 2 else None].strip()
                          for index, (begin, end) in enumerate(spans[:3]))
        clock = clock.split()[0] if clock else ""
        match = re.fullmatch(r"``(\w+)(?:\[(\d+):(\d+)\])?``", port)
        if not match:
            continue
        name, high, low = match.groups()
        bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        for bit in bits:
            clocks[bit] = clock
    return clocks


def read_chain_clocks():
    """Return the clock of each scan chain index, from the flow's scan settings."""
    script = "source flow/settings/scan.tcl\nforeach {clock chains} $scan_chains { foreach chain $chains { puts \"$chain $clock\" } }\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT, check=True)
    return {int(chain): clock for chain, clock in (line.split() for line in result.stdout.splitlines())}


def clock_of(name, port_clocks, chain_clocks):
    if name in CLOCK_PORTS:
        return "(clock)"
    if name in RESET_PORTS:
        return "asynchronous"
    if name in STATIC_PORTS:
        return "static"
    if name == "scan_en":
        return SCAN_ENABLE_CLOCK
    chain = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name)
    if chain:
        return chain_clocks[int(chain.group(1))]
    return port_clocks[name]


def read_def(path):
    """Return the die, the pins and the blockages of a DEF, in microns."""
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    # Read every pin with its shapes moved to the die
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.M | re.S):
        name, _, rest = match.groups()
        direction = re.search(r"\+ DIRECTION (\S+)", rest).group(1)
        x, y = (int(value) for value in re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest).groups())
        shapes = []
        for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest):
            x0, y0, x1, y1 = (int(value) for value in box)
            shapes.append((layer, [(x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units]))
        pins.append({"name": name.replace("\\", ""), "direction": direction.lower(),
                     "special": "+ SPECIAL" in rest, "shapes": shapes})

    # Read the blockages
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (?:LAYER (\S+)|PLACEMENT)(.*?) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             section.group(1) if section else "", re.M):
        layer, rest, *box = match.groups()
        if "+ SOFT" in rest or "+ PARTIAL" in rest:
            continue
        blockages.append((layer or "placement", [int(value) / units for value in box]))
    return die, pins, blockages


def side_of(box, die):
    """Return the die edge that a pin shape touches."""
    gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(gaps, key=gaps.get)


def table(header, rows):
    """Return a reStructuredText simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    border = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([border, line(header), border, *(line(row) for row in rows), border]) + "\n"


def signal_table(die, pins, port_clocks, chain_clocks):
    rows = []
    for pin in pins:
        if pin["special"]:
            continue
        layer, box = pin["shapes"][0]
        side = side_of(box, die)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        along = y if side in ("west", "east") else x
        rows.append((SIDES.index(side), along, (f"``{pin['name']}``", pin["direction"], side, layer,
                                                f"{x:.3f}", f"{y:.3f}",
                                                clock_of(pin["name"], port_clocks, chain_clocks))))
    rows.sort(key=lambda row: row[:2])
    header = ("Pin", "Dir", "Side", "Layer", "x (um)", "y (um)", "Clock")
    return table(header, [row[2] for row in rows]), len(rows)


def shape_table(die, pins):
    sizes = {}
    for pin in pins:
        if pin["special"]:
            continue
        layer, box = pin["shapes"][0]
        key = (layer, round(box[2] - box[0], 3), round(box[3] - box[1], 3))
        sizes.setdefault(key, {"count": 0, "sides": set()})
        sizes[key]["count"] += 1
        sizes[key]["sides"].add(side_of(box, die))
    rows = [(layer, ", ".join(side for side in SIDES if side in value["sides"]), value["count"],
             f"{width:.3f} x {height:.3f}") for (layer, width, height), value in sorted(sizes.items())]
    return table(("Layer", "Sides", "Pins", "Shape, x by y (um)"), rows)


def supply_table(pins):
    rows = []
    for pin in pins:
        if not pin["special"]:
            continue

        # Group the straps of each layer by their vertical span
        groups = {}
        for layer, box in pin["shapes"]:
            groups.setdefault((layer, box[1], box[3]), []).append(box)
        for (layer, low, high), boxes in sorted(groups.items(), key=lambda item: (item[0][0], item[0][2] - item[0][1]),
                                                reverse=True):
            centres = sorted((box[0] + box[2]) / 2 for box in boxes)
            every = sorted((box[0] + box[2]) / 2 for shape_layer, box in pin["shapes"] if shape_layer == layer)
            pitches = sorted({round(upper - lower, 3) for lower, upper in zip(every, every[1:])})
            rows.append((pin["name"], layer, len(boxes), f"{boxes[0][2] - boxes[0][0]:.3f}",
                         ", ".join(f"{centre:.3f}" for centre in centres), " or ".join(f"{pitch:.3f}" for pitch in pitches),
                         f"{low:.3f} to {high:.3f}"))
    header = ("Net", "Layer", "Straps", "Width (um)", "Centres, x (um)", "Pitch (um)", "y (um)")
    return table(header, rows)


def keepout_table(blockages):
    boxes = {}
    for layer, box in blockages:
        boxes.setdefault(tuple(box), []).append(layer)
    rows = []
    for box, layers in boxes.items():
        kind = "placement" if layers == ["placement"] else f"routing, {layers[0]} to {layers[-1]}"
        rows.append((kind, f"{box[0]:.3f} to {box[2]:.3f}", f"{box[1]:.3f} to {box[3]:.3f}",
                     f"{box[2] - box[0]:.3f} x {box[3] - box[1]:.3f}"))
    rows.sort(key=lambda row: row[0])
    return table(("Blockage", "x (um)", "y (um)", "Size (um)"), rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default="build/flow/final.def", help="routed DEF")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "doc" / "generated",
                        help="folder of the generated tables")
    args = parser.parse_args()

    print(f"pin_table: reading {args.def_file}")
    die, pins, blockages = read_def(args.def_file)
    port_clocks = read_port_clocks()
    chain_clocks = read_chain_clocks()
    note = f".. Generated by scripts/pin_table.py from {args.def_file}. Edit nothing here, run the script again.\n\n"

    # Write each table beside the others
    signals, count = signal_table(die, pins, port_clocks, chain_clocks)
    outputs = {
        "pins.rst": signals,
        "pin_shapes.rst": shape_table(die, pins),
        "supply_pins.rst": supply_table(pins),
        "keepout.rst": keepout_table(blockages),
    }
    args.out.mkdir(parents=True, exist_ok=True)
    for name, text in outputs.items():
        (args.out / name).write_text(note + text)
        print(f"pin_table: wrote {args.out / name}")
    print(f"pin_table: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {count} signal pins, "
          f"{len(blockages)} blockages")


if __name__ == "__main__":
    main()

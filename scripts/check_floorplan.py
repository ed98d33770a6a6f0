#!/usr/bin/env python3
"""Floorplan and scan targets of a placed mammoth_dfe DEF."""

import argparse
import json
import pathlib
import re
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
SETTINGS = ["platform", "synth", "floorplan", "scan"]
LIMITS = ROOT / "signoff" / "mammoth_dfe.limits.toml"
LAYERS = [f"M{level}" for level in range(1, 10)]

# Tolerances of the checks
UTILIZATION_POINTS = 3.0
KEEPOUT_PIN_REACH = 15.0
SCAN_SHARE = 0.95
FLUSH = 0.001

# Output pins of the ASAP7 cells that can drive a chain link
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def read_settings():
    """Return the flow settings as lists of words, by evaluating them in tclsh."""
    script = "package require json::write\n"
    script += "".join(f"source flow/settings/{name}.tcl\n" for name in SETTINGS)
    script += """
set values {}
foreach name [lsort [info globals]] {
    if {$name in {env argv argv0 argc tcl_interactive tcl_version tcl_patchLevel tcl_library auto_path
                  tcl_pkgPath tcl_platform errorInfo errorCode auto_index}} continue
    if {[array exists $name]} continue
    lappend values $name [json::write array {*}[lmap word [set $name] { json::write string $word }]]
}
puts [json::write object {*}$values]
"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=ROOT, check=True)
    return json.loads(result.stdout)


def read_lef(lef_dir):
    """Return the size of each master in the platform's LEF files, in microns, and its signal pins' directions."""
    sizes = {}
    directions = {}
    for path in sorted(pathlib.Path(lef_dir).glob("*.lef")):
        master = None
        pin = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                pin = None
                directions.setdefault(master, {})
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes.setdefault(master, (float(words[1]), float(words[3])))

            # Start a pin with the direction its name suggests, because the LEF gives TIEHIx1's H none
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
                directions[master][pin] = "OUTPUT" if pin in OUTPUT_PINS else "INPUT"
            elif pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[master][pin] = words[1]
            elif pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                del directions[master][pin]
                pin = None
            elif pin and words == ["END", pin]:
                pin = None
    return sizes, directions


def def_section(text, name):
    """Return the body of a DEF section, or None where the DEF has none."""
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        return None
    return text[start.end():text.index(f"\nEND {name}", start.end())]


def read_def(path):
    """Return the parts of a DEF that the checks need."""
    text = pathlib.Path(path).read_text()
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "layers": set(), "nets": {}}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
    design["die"] = [float(value) / units for value in box]

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, rows, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / units, y / units, (x + count * step_x) / units))

    placement = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    for match in re.finditer(r"^\s*- (\S+) (\S+)([^;]*);", def_section(text, "COMPONENTS"), re.M):
        name, master, rest = match.groups()
        place = placement.search(rest)
        if place:
            status, x, y, orient = place.groups()
            design["components"][name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient, status)
        else:
            design["components"][name.replace("\\", "")] = (master, None, None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.M | re.S):
        name, net, rest = match.groups()
        if "+ SPECIAL" in rest:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        if place:
            design["pins"][name.replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units)

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for match in re.finditer(r"^\s*- (LAYER (\S+)|PLACEMENT)(.*?);", blockages.group(1), re.M | re.S):
            kind = match.group(2) or "PLACEMENT"
            soft = "+ SOFT" in match.group(3) or "+ PARTIAL" in match.group(3)
            for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(3)):
                design["blockages"].append((kind, soft, [int(value) / units for value in rect.groups()]))

    design["supply_wires"] = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        wire = re.compile(r"(?:ROUTED|NEW) (M\d+) (\d+) [^()]*\( (-?\d+) (-?\d+)[^)]*\) \( (\*|-?\d+) (\*|-?\d+)")
        for match in wire.finditer(section.group(1)):
            layer, width, x0, y0, x1, y1 = match.groups()
            x0, y0, half = int(x0), int(y0), int(width) / 2
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            box = [min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half]
            design["supply_wires"].append((layer, [value / units for value in box]))

    for name in ("SPECIALNETS", "NETS"):
        section = def_section(text, name)
        if section:
            design["layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (M\d+)", section))

    # Take a net's connections alone, which stop where its options and wiring begin
    connection = re.compile(r"\( (\S+) (\S+) \)")
    for match in re.finditer(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))*)", def_section(text, "NETS") or "", re.M):
        pins = connection.findall(match.group(2))
        design["nets"][match.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return design


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def scan_source(design, flop):
    """Return the flop or port whose output reaches the SI pin of a flop, through buffers and inverters."""
    if "drivers" not in design:
        design["drivers"] = {}
        design["net_of"] = {}
        for net, pins in design["nets"].items():
            for inst, pin in pins:
                design["net_of"][(inst, pin)] = net
                if pin in OUTPUT_PINS or inst == "PIN":
                    design["drivers"][net] = (inst, pin)
    net = design["net_of"].get((flop, "SI"))
    for _ in range(64):
        inst, pin = design["drivers"].get(net, (None, None))
        if inst is None or inst == "PIN":
            return pin
        master = design["components"].get(inst, ("",))[0]
        if not master.startswith(("BUF", "INV")):
            return inst
        net = design["net_of"].get((inst, "A"))
    return None


def cluster_of(name):
    """Return the cluster of a spare cell, spare_c00 for spare_c00_inv_0."""
    match = re.match(r"spare_c\d+(?=_)", name)
    return match.group(0) if match else None


# DEF names of the database's orientations, which the tables use
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MYR90": "FE", "MXR90": "FW"}
USED_HEADER = ["instance", "master", "cluster", "x_um", "y_um", "orient", "function", "connections"]


def read_used(path):
    """Return the rows of a table of used spares by instance, each with its connections as {pin: net}."""
    lines = pathlib.Path(path).read_text().splitlines()
    if len(lines) < 2 or not lines[0].startswith("#") or lines[1].split("\t") != USED_HEADER:
        raise ValueError(f"{path} does not start with a comment line and the header {' '.join(USED_HEADER)}")
    used = {}
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(USED_HEADER) or any(not field for field in fields):
            raise ValueError(f"{path} line {number} has not the {len(USED_HEADER)} fields of the header")
        row = dict(zip(USED_HEADER, fields))
        pairs = [word.partition("=") for word in row["connections"].split()]
        if any(not pin or not net for pin, _, net in pairs):
            raise ValueError(f"{path} line {number}: connections are not PIN=NET words")
        row["connections"] = {pin: net for pin, _, net in pairs}
        if len(row["connections"]) != len(pairs) or row["instance"] in used:
            raise ValueError(f"{path} line {number} repeats a pin or an instance")
        used[row["instance"]] = row
    if not used:
        raise ValueError(f"{path} names no used spare")
    return used


def used_faults(used, planned, placed):
    """Return where the table of used spares disagrees with the floorplan and the placed masters."""
    faults = []
    for name, row in sorted(used.items()):
        if name not in planned:
            faults.append(f"{name} of the used table is no spare of the floorplan")
            continue
        master, x, y, orient, status = planned[name]
        if row["master"] != master or placed.get(name, (master,))[0] != master:
            faults.append(f"{name} is {placed.get(name, (master,))[0]}, but the used table puts "
                          f"{row['master']} ({row['function']}) on it")
        if row["cluster"] != cluster_of(name):
            faults.append(f"{name} lies in {cluster_of(name)}, not {row['cluster']} as the used table says")
        if (round(float(row["x_um"]), 3), round(float(row["y_um"]), 3), DEF_ORIENT.get(row["orient"])) != \
                (round(x, 3), round(y, 3), orient):
            faults.append(f"{name} stands at {row['x_um']} {row['y_um']} {row['orient']} in the used table, "
                          f"not at {x:.3f} {y:.3f} {orient}")
    return faults


def spare_faults(design, planned, placed, directions, used=None):
    """Return what keeps the placed spare cells from being as the floorplan placed and tied them, the used
    ones wired as their table says."""
    faults = []
    used = used or {}
    if not planned and not placed:
        return ["no spare cells"]

    # Compare each cell with the floorplan
    for name, (master, x, y, orient, status) in sorted(planned.items()):
        if name not in placed:
            faults.append(f"{name} is missing")
            continue
        now_master, now_x, now_y, now_orient, now_status = placed[name]
        if now_master != master:
            faults.append(f"{name} resized from {master} to {now_master}")
        if (now_x, now_y, now_orient) != (x, y, orient):
            where = "unplaced" if now_x is None else f"{now_x:.3f} {now_y:.3f} {now_orient}"
            faults.append(f"{name} moved from {x:.3f} {y:.3f} {orient} to {where}")
        if now_status != "FIXED":
            faults.append(f"{name} is {now_status or 'unplaced'}, not FIXED")
    faults += [f"{name} is not in the floorplan" for name in sorted(placed.keys() - planned.keys())]

    # Find the nets of each pin and the tie nets of each cluster
    nets_of = {}
    tie_cells = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            nets_of.setdefault((inst, pin), []).append(net)
            master = placed.get(inst, ("",))[0]
            if master.startswith(("TIELO", "TIEHI")) and directions.get(master, {}).get(pin) == "OUTPUT":
                tie_cells.setdefault(net, []).append(inst)
    ties = {net: cluster_of(cells[0]) for net, cells in tie_cells.items()}
    tie_names = {net.replace("\\", ""): cluster for net, cluster in ties.items()}
    faults += used_faults(used, planned, placed)
    faults += [f"{net} is driven by {' and '.join(cells)}" for net, cells in sorted(tie_cells.items()) if len(cells) > 1]

    # Hold every input to a tie of its own cluster and every other output open, and each used spare to
    # its table. Net names are compared without the DEF's escapes.
    for name, (master, *place) in sorted(placed.items()):
        if master not in directions:
            faults.append(f"{name} has a master {master} that the LEF lacks")
            continue
        if name in used:
            wanted = used[name]["connections"]
            for pin in sorted(wanted.keys() - directions[master].keys()):
                faults.append(f"{name} has no pin {pin} for the used table")
            for pin, direction in sorted(directions[master].items()):
                nets = [net.replace("\\", "") for net in nets_of.get((name, pin), [])]
                if pin not in wanted:
                    faults.append(f"{name} {pin} is missing from the used table")
                elif nets != [wanted[pin]]:
                    faults.append(f"{name} {pin} is on {' and '.join(nets) or 'no net'}, not {wanted[pin]} as the used table says")
                elif direction == "INPUT" and wanted[pin] in tie_names and tie_names[wanted[pin]] != cluster_of(name):
                    faults.append(f"{name} {pin} is on {wanted[pin]}, not a tie of {cluster_of(name)}")
                elif direction != "INPUT" and wanted[pin] in tie_names:
                    faults.append(f"{name} {pin} drives the tie net {wanted[pin]}")
            continue
        tie = master.startswith(("TIELO", "TIEHI"))
        for pin, direction in sorted(directions[master].items()):
            nets = nets_of.get((name, pin), [])
            if direction == "INPUT" and not nets:
                faults.append(f"{name} {pin} is on no net")
            elif direction == "INPUT":
                faults += [f"{name} {pin} is on {net}, not a tie of {cluster_of(name)}"
                           for net in nets if ties.get(net) != cluster_of(name)]
            elif not tie:
                faults += [f"{name} {pin} drives {net}" for net in nets]

    # Keep other cells off the tie nets
    for net, cluster in sorted(ties.items()):
        faults += [f"{net} of {cluster} reaches {inst} {pin}" for inst, pin in design["nets"][net]
                   if cluster_of(inst) != cluster]
    return faults


def row_height(design):
    """Height of a row, from the spacing of the row origins."""
    heights = sorted({row[1] for row in design["rows"]})
    steps = [round(upper - lower, 4) for lower, upper in zip(heights, heights[1:]) if upper > lower]
    return min(steps) if steps else 0.27


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
        if not passed:
            self.failed += 1

    def figure(self, name, text):
        print(f"      {name}: {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed_def", help="placed DEF of mammoth_dfe")
    parser.add_argument("--floorplan",
                        help="floorplan DEF that placed the spare cells, by default floorplan.def beside the placed DEF")
    parser.add_argument("--used", help="table of the spares that a stepping uses, which are held to its connections")
    parser.add_argument("--reference",
                        help="DEF of the stepping before, whose cells the layout must keep, with the utilization it had")
    args = parser.parse_args()

    print(f"check_floorplan: reading the settings and {args.placed_def}")
    settings = read_settings()
    value = lambda name: settings[name][0]
    sizes, directions = read_lef(value("lef_dir"))
    design = read_def(args.placed_def)
    report = Report()
    used = {}
    if args.used:
        print(f"check_floorplan: reading the used spares in {args.used}")
        try:
            used = read_used(args.used)
        except (OSError, ValueError) as error:
            report.check("used table", False, str(error))
    reference = None
    if args.reference:
        print(f"check_floorplan: reading the cells of {args.reference}")
        reference = read_def(args.reference)

    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_width, die_height = die_x1 - die_x0, die_y1 - die_y0
    core = [min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + row_height(design)]
    macro_names = set(settings["macro_names"])

    # Outline
    planned = (float(value("die_width")), float(value("die_height")))
    report.check("outline", abs(die_width - planned[0]) <= FLUSH and abs(die_height - planned[1]) <= FLUSH,
                 f"die {die_width:.3f} x {die_height:.3f} um against {planned[0]:.3f} x {planned[1]:.3f} um")

    # Keep-out
    keepouts = [box for kind, soft, box in design["blockages"] if kind == "PLACEMENT" and not soft]
    if len(keepouts) != 1:
        report.check("keep-out", False, f"{len(keepouts)} hard placement blockages, one expected")
        keepout = None
    else:
        keepout = keepouts[0]
        width, height = keepout[2] - keepout[0], keepout[3] - keepout[1]
        planned = (float(value("keepout_width")), float(value("keepout_height")))
        share = 100 * width * height / (die_width * die_height)
        centre = (keepout[0] + keepout[2]) / 2 - (die_x0 + die_x1) / 2
        report.check("keep-out", abs(width - planned[0]) <= FLUSH and abs(height - planned[1]) <= FLUSH
                     and keepout[1] == die_y0 and abs(centre) < 1.0,
                     f"{width:.3f} x {height:.3f} um against {planned[0]:.3f} x {planned[1]:.3f} um, "
                     f"{share:.1f}% of the die, {centre:+.2f} um off the centre of the south edge")
        layers = {kind for kind, soft, box in design["blockages"] if kind != "PLACEMENT" and box[0] <= keepout[0]
                  and box[1] <= keepout[1] and box[2] >= keepout[2] and box[3] >= keepout[3]}
        missing = [layer for layer in settings["keepout_layers"] if layer not in layers]
        report.check("keep-out routing", not missing,
                     f"routing blockages on {', '.join(sorted(layers)) or 'no layer'}" + (f", missing {', '.join(missing)}" if missing else ""))
        inside = [name for name, (master, x, y, orient, status) in design["components"].items()
                  if x is not None and master in sizes
                  and overlaps((x, y, x + sizes[master][0], y + sizes[master][1]), keepout)]
        report.check("keep-out empty", not inside,
                     "no cell in it" if not inside else f"{len(inside)} cells in it, such as {inside[0]}")
        crossing = [layer for layer, box in design["supply_wires"] if overlaps(box, keepout)]
        report.check("keep-out grid", not crossing,
                     f"none of {len(design['supply_wires'])} supply wires enters it" if not crossing
                     else f"{len(crossing)} supply wires enter it, on {', '.join(sorted(set(crossing)))}")

    # Sort the instances into the function's cells, macros, spares and physical cells
    area = lambda master: sizes[master][0] * sizes[master][1] if master in sizes else 0.0
    function_cells = {}
    spare_cells = {}
    macro_area = 0.0
    tap_area = 0.0
    for name, (master, *place) in design["components"].items():
        if master in macro_names:
            macro_area += area(master)
        elif master == value("tap_cell"):
            tap_area += area(master)
        elif name.startswith("spare_"):
            spare_cells[name] = master
        elif master != value("tap_cell") and not master.startswith(("FILLER", "DECAP")):
            function_cells[name] = master
    function_area = sum(area(master) for master in function_cells.values())
    spare_area = sum(area(master) for master in spare_cells.values())
    slvt = sum(1 for master in function_cells.values() if master.endswith("_SL"))
    hold = sum(area(master) for name, master in function_cells.items() if name.startswith("hold"))
    report.figure("function cells", f"{len(function_cells)} cells of {function_area:.1f} um2, "
                  f"{100 * slvt / max(1, len(function_cells)):.1f}% of them SLVT, "
                  f"hold buffers {100 * hold / max(1.0, function_area):.1f}% of their area")
    if used:
        used_area = sum(area(master) for name, master in spare_cells.items() if name in used)
        report.figure("spare cells", f"{len(spare_cells)} cells of {spare_area:.1f} um2, {len(used)} of them "
                      f"used ({used_area:.1f} um2), apart from the function's cells")
    else:
        report.figure("spare cells", f"{len(spare_cells)} cells of {spare_area:.1f} um2")

    # Utilization of the core less the keep-out, by the function's cells, taps and macros, with the spares apart
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if keepout:
        inner = [max(keepout[0], core[0]), max(keepout[1], core[1]), min(keepout[2], core[2]), min(keepout[3], core[3])]
        core_area -= max(0.0, inner[2] - inner[0]) * max(0.0, inner[3] - inner[1])
    utilization = 100 * (function_area + tap_area + macro_area) / core_area
    spare_share = 100 * spare_area / core_area
    target = 100 * float(value("planned_utilization"))
    if reference is None:
        report.check("utilization", abs(utilization - target) <= UTILIZATION_POINTS,
                     f"{utilization:.1f}% of the core less the keep-out for the function's cells, taps and macros, "
                     f"target {target:.0f}%, with {spare_share:.1f}% of spare cells {utilization + spare_share:.1f}% in all")

    # Against the stepping before: the same cells, so the same utilization, and spares used in place
    else:
        before = {name: place for name, place in reference["components"].items()}
        changed = [name for name in sorted(before.keys() & design["components"].keys())
                   if before[name] != design["components"][name]]
        added = sorted(design["components"].keys() - before.keys())
        removed = sorted(before.keys() - design["components"].keys())
        examples = [f"{name} changed" for name in changed[:3]] + [f"{name} added" for name in added[:3]] + \
            [f"{name} removed" for name in removed[:3]]
        report.check("cells kept", not (changed or added or removed),
                     f"{len(design['components'])} cells with the masters and places of {pathlib.Path(args.reference).name}"
                     if not examples else f"{len(changed)} changed, {len(added)} added and {len(removed)} removed against "
                     f"{pathlib.Path(args.reference).name}, such as {', '.join(examples[:4])}")
        old_area = sum(area(master) for name, (master, *place) in before.items()
                       if not name.startswith("spare_") and master not in macro_names and master != value("tap_cell")
                       and not master.startswith(("FILLER", "DECAP")))
        old_utilization = 100 * (old_area + tap_area + macro_area) / core_area
        report.check("utilization", abs(utilization - old_utilization) < 0.05,
                     f"{utilization:.1f}% of the core less the keep-out for the function's cells, taps and macros, "
                     f"{old_utilization:.1f}% before, with {spare_share:.1f}% of spare cells {utilization + spare_share:.1f}% in all")

    # Macros: orientation, south row flush with the core, inner columns against the keep-out
    allowed = {"R0": "N", "MY": "FN", "R180": "S", "MX": "FS"}
    orientations = {allowed[name] for name in settings["macro_orientations"]}
    macros = {name: place for name, place in design["components"].items() if place[0] in macro_names}
    turned = [f"{name} {place[3]}" for name, place in macros.items() if place[3] not in orientations]
    report.check("macro orientation", len(macros) == 9 and not turned,
                 f"{len(macros)} macros, " + (f"turned: {', '.join(turned)}" if turned else f"all {' or '.join(sorted(orientations))}"))
    columns = [row.split() for row in settings["macro_columns"]]
    lifted = [south for north, south, facing in columns if south not in macros or abs(macros[south][2] - core[1]) > FLUSH]
    report.check("macro columns", not lifted,
                 "south macros flush with the core edge" if not lifted else f"not flush: {', '.join(lifted)}")
    if keepout and len(columns) == 4:
        gap = float(value("keepout_gap"))
        west = macros.get(columns[1][1])
        east = macros.get(columns[2][1])
        flank = (west and abs(west[1] + sizes[west[0]][0] + gap - keepout[0]) < 0.1
                 and east and abs(east[1] - gap - keepout[2]) < 0.1)
        report.check("keep-out flanks", bool(flank), f"{columns[1][1]} and {columns[2][1]} {gap} um from the keep-out")

    # Pin sides
    def side(x, y):
        gaps = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        return min(gaps, key=gaps.get)

    expected = {}
    for group_side, patterns in zip(settings["pin_groups"][0::2], settings["pin_groups"][1::2]):
        for pattern in patterns.split():
            expected[pattern] = group_side
    for pattern in settings["keepout_pins"] + settings["scan_pins"]:
        expected[pattern] = "south"
    wrong = []
    for pin, (x, y) in design["pins"].items():
        base = re.sub(r"\[\d+\]$", "", pin)
        want = next((group for pattern, group in expected.items()
                     if re.fullmatch(pattern.replace("*", ".*"), base) or re.fullmatch(pattern.replace("*", ".*"), pin)), None)
        if want is None:
            wrong.append(f"{pin} has no side")
        elif side(x, y) != want:
            wrong.append(f"{pin} on {side(x, y)}, not {want}")
        elif keepout and pin in settings["keepout_pins"] and min(abs(x - keepout[0]), abs(x - keepout[2])) > KEEPOUT_PIN_REACH:
            wrong.append(f"{pin} is not beside the keep-out")
    report.check("pin sides", not wrong and len(design["pins"]) > 0,
                 f"{len(design['pins'])} pins on their sides" if not wrong else "; ".join(wrong[:6]))

    # Scan flops and chains
    flops = {name: master for name, master in function_cells.items() if re.match(r"(DFF|SDF)", master)}
    scan = [name for name, master in flops.items() if master.startswith("SDF")]
    share = len(scan) / max(1, len(flops))
    report.check("scan flops", share >= SCAN_SHARE, f"{len(scan)} of {len(flops)} flops are scan flops ({100 * share:.1f}%)")
    looped = sum(1 for name in scan if scan_source(design, name) == name)
    stitched = looped == 0 and len(scan) > 0
    chains_expected = value("chains_expected") == "1"
    if stitched:
        report.check("scan chains", True, f"stitched, {value('scan_chain_count')} chains expected")
    else:
        report.check("scan chains", not chains_expected,
                     f"not yet stitched: {looped} scan flops hold their own QN on SI"
                     + ("" if not chains_expected else ", and chains are expected"))

    # Spare cells, held to the floorplan that placed them
    floorplan_def = pathlib.Path(args.floorplan or pathlib.Path(args.placed_def).parent / "floorplan.def")
    if not floorplan_def.is_file():
        report.check("spare cells", False, f"no floorplan DEF {floorplan_def} to hold them to")
    else:
        planned = {name: place for name, place in read_def(floorplan_def)["components"].items()
                   if name.startswith("spare_")}
        placed = {name: place for name, place in design["components"].items() if name.startswith("spare_")}
        faults = spare_faults(design, planned, placed, directions, used)
        clusters = {cluster_of(name) for name in placed}
        summary = f"{len(clusters)} clusters, {len(placed)} cells, {spare_area:.1f} um2"
        more = f", and {len(faults) - 6} more faults" if len(faults) > 6 else ""
        state = "inputs tied and outputs open"
        if used:
            state = f"{len(used)} wired as the used table says, the other {len(placed) - len(used)} with " + state
        report.check("spare cells", not faults,
                     f"{summary}, fixed as in {floorplan_def.name}, {state}" if not faults
                     else f"{summary}, " + "; ".join(faults[:6]) + more)

    # Routing layers
    limits = tomllib.loads(LIMITS.read_text())
    top = limits.get("routing", {}).get("top_layer")
    highest = max(design["layers"], key=LAYERS.index) if design["layers"] else None
    ok = (value("max_routing_layer") == top == "M7" and LAYERS.index(value("min_routing_layer")) >= 0
          and (highest is None or LAYERS.index(highest) <= LAYERS.index(top)))
    report.check("routing layers", ok,
                 f"flow {value('min_routing_layer')} to {value('max_routing_layer')}, limit {top}, highest wire {highest}")

    if report.failed:
        print(f"check_floorplan: {report.failed} checks failed")
        sys.exit(1)
    print("check_floorplan: all checks passed")


if __name__ == "__main__":
    main()

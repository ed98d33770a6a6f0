#!/usr/bin/env python3
"""Spare cells of a placed or routed DEF: count and area by type, clusters, and the reach of each type.

The reach of a type is the largest distance from the centre of any standard-cell site to the centre of
the nearest spare cell of that type. A standard-cell site is a site of a ROW that no macro's halo box
and no hard placement blockage covers; sites under soft blockages count.
"""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import textwrap

import numpy as np

from check_floorplan import read_used

SPARE = re.compile(r"^spare_c(\d+)_(\w+)$")
FLAVOUR = re.compile(r"_ASAP7_75t_\w+$")
PLACED = re.compile(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
HALO = re.compile(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DEFAULT_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]


class ReportError(Exception):
    pass


def say(text):
    print(f"spare_report: {text}", flush=True)


def base(master):
    return FLAVOUR.sub("", master)


def section(text, name):
    """Return the statements of a DEF section, each as one string without its closing semicolon"""
    start = re.search(rf"^\s*{name}\s+\d+\s*;", text, re.M)
    if not start:
        return []
    end = text.find(f"END {name}", start.end())
    if end < 0:
        raise ReportError(f"the {name} section has no end")
    return [part.strip() for part in text[start.end():end].split(";") if part.strip()]


def read_def(path):
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise ReportError(f"cannot read {path}: {error}") from None
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not units or not die:
        raise ReportError(f"{path} is no DEF: it has no UNITS DISTANCE MICRONS or no DIEAREA")
    die_points = [(int(x), int(y)) for x, y in POINT.findall(die.group(1))]

    rows = []
    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)"
                             r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?\s*;", text, re.M):
        name, site, x, y, _, across, up, step_x, step_y = match.groups()
        rows.append((name, site, int(x), int(y), int(across or 1), int(up or 1), int(step_x or 0), int(step_y or 0)))

    components = []
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise ReportError(f"cannot read the component statement '{statement[:80]}'")
        place = PLACED.search(statement)
        halo = HALO.search(statement)
        components.append({"name": words[1].replace("\\", ""), "master": words[2],
                           "place": (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None,
                           "halo": tuple(int(value) for value in halo.groups()) if halo else (0, 0, 0, 0)})

    blockages = []
    for statement in section(text, "BLOCKAGES"):
        if not re.match(r"-\s*PLACEMENT\b", statement):
            continue
        soft = re.search(r"\+\s*SOFT\b", statement) is not None
        boxes = [tuple(int(value) for value in rect) for rect in RECT.findall(statement)]
        # A polygon counts as its bounding box
        for polygon in re.findall(r"POLYGON\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+)", statement):
            points = [(int(x), int(y)) for x, y in POINT.findall(polygon)]
            xs, ys = [x for x, _ in points], [y for _, y in points]
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
        blockages.extend((soft, box) for box in boxes)
    return {"units": int(units.group(1)), "die": die_points, "rows": rows, "components": components,
            "blockages": blockages}


def read_lefs(paths):
    """Return the size in microns and the class of each macro, and the size of each site"""
    masters, sites = {}, {}
    for path in paths:
        try:
            text = path.read_text()
        except OSError as error:
            raise ReportError(f"cannot read {path}: {error}") from None
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\2\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                continue
            cls = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            entry = {"width": float(size.group(1)), "height": float(size.group(2)),
                     "class": cls.group(1).split()[0] if cls else ""}
            (masters if kind == "MACRO" else sites).setdefault(name, entry)
    return masters, sites


def cluster_layout(settings):
    """Read the cells of one cluster, as {cell: master}, from the floorplan settings"""
    script = f"source {{{settings}}}\nforeach row $spare_layout {{ foreach {{cell master}} $row {{ puts \"$cell $master\" }} }}\n"
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise ReportError(f"cannot read spare_layout from {settings}: {getattr(error, 'stderr', '') or error}") from None
    layout = dict(line.split() for line in result.stdout.splitlines() if line.strip())
    if not layout:
        raise ReportError(f"{settings} lays out no spare cells")
    return layout


def footprint(component, masters, dbu):
    """Return the box of a placed component in DEF units"""
    x, y, orient = component["place"]
    master = masters[component["master"]]
    width, height = round(master["width"] * dbu), round(master["height"] * dbu)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def site_centres(design, sites, dbu):
    """Return the centres and half sizes of all row sites, in DEF units, as four arrays"""
    xs, ys, half_ws, half_hs = [], [], [], []
    for name, site, x, y, across, up, step_x, step_y in design["rows"]:
        if site not in sites:
            raise ReportError(f"row {name} has site {site}, which no LEF defines")
        half_w, half_h = sites[site]["width"] * dbu / 2, sites[site]["height"] * dbu / 2
        column = x + half_w + step_x * np.arange(across)
        row = y + half_h + step_y * np.arange(up)
        grid_x, grid_y = np.meshgrid(column, row)
        xs.append(grid_x.ravel())
        ys.append(grid_y.ravel())
        half_ws.append(np.full(grid_x.size, half_w))
        half_hs.append(np.full(grid_x.size, half_h))
    return tuple(np.concatenate(parts) for parts in (xs, ys, half_ws, half_hs))


def nearest(site_x, site_y, points, chunk=32768):
    """Return the distance from each site to its nearest point"""
    px, py = points[:, 0][None, :], points[:, 1][None, :]
    best = np.empty(site_x.size)
    for start in range(0, site_x.size, chunk):
        dx = site_x[start:start + chunk, None] - px
        dy = site_y[start:start + chunk, None] - py
        best[start:start + chunk] = np.sqrt((dx * dx + dy * dy).min(axis=1))
    return best


def rst_table(header, rows):
    widths = [max(len(line[column]) for line in [header, *rows]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in rows]
    return lines + [rule]


def write_stepping(args, spares, types, clusters, layout, used, used_area, rows, total_area, worst, worst_free, sites,
                   function_area):
    """Write the excerpt of a stepping: the types with their used and free cells, the used spares by
    cluster, and the reach of the free ones"""
    label = args.layout or str(args.def_file)
    by_cluster = {}
    for name, row in sorted(used.items()):
        by_cluster.setdefault(row["cluster"], []).append(row)
    cluster_rows = []
    for cluster, cluster_used in sorted(by_cluster.items()):
        kinds = {}
        for row in cluster_used:
            kinds[base(row["master"])] = kinds.get(base(row["master"]), 0) + 1
        cluster_rows.append([cluster, ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())),
                             str(len(cluster_used)), str(len(layout) - len(cluster_used))])
    used_rows = [[f"``{name}``", base(row["master"]), row["cluster"], f"``{row['function']}``"]
                 for name, row in sorted(used.items(), key=lambda item: (item[1]["cluster"], item[0]))]
    lines = [
        f".. Generated by scripts/spare_report.py from {args.def_file} and {args.used}. Do not edit.",
        "",
        "Spare cells at a stepping",
        "=========================",
        "",
        *textwrap.wrap(
            f"The spare cells of {label}: {len(spares)} cells of {len(types)} types in {len(clusters)} clusters of "
            f"{len(layout)}, of which the stepping uses {len(used)} ({used_area:.3f} um2) and leaves "
            f"{len(spares) - len(used)} free. Reach is the largest distance from the centre of a standard-cell site "
            f"to the centre of the nearest spare cell of the type, over {sites} sites: the sites of the rows "
            "outside the macros' halo boxes and the hard placement blockages, with the soft blockages counted as "
            f"open. The reach of all spares keeps the bound of {args.max_reach:g} um, because no cell has moved. "
            "The reach of the free spares alone has no bound: it tells how far the next change may have to go "
            f"for a cell of the type, {worst_free:.2f} um at most.", width=100, break_on_hyphens=False),
        "",
        *rst_table(["Type", "Count", "Used", "Free", "Area (um2)", "Reach (um)", "Free reach (um)"],
                   rows + [["Total", str(len(spares)), str(len(used)), str(len(spares) - len(used)),
                            f"{total_area:.3f}", f"{worst:.2f}", f"{worst_free:.2f}"]]),
        "",
        "The used spares by cluster, with the cells that each cluster has left:",
        "",
        *rst_table(["Cluster", "Used types", "Used", "Free"], cluster_rows),
        "",
        *rst_table(["Cell", "Type", "Cluster", "Function"], used_rows),
        "",
        *textwrap.wrap(f"The function's cells, which are the standard cells that are not spare, taps, fill or "
                       f"decaps, cover {function_area:.1f} um2; areas are the LEF sizes of the masters.",
                       width=100, break_on_hyphens=False),
        "",
    ]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines))
    say(f"{args.output} written")


def report(args):
    say(f"reading {args.def_file}")
    if not args.def_file.is_file():
        raise ReportError(f"no DEF at {args.def_file}")
    design = read_def(args.def_file)
    dbu = design["units"]
    placed = [component for component in design["components"] if component["place"]]
    say(f"{len(design['components'])} components, {len(placed)} placed, {len(design['rows'])} rows, "
        f"{len(design['blockages'])} placement blockages")
    if not design["rows"]:
        raise ReportError(f"{args.def_file} has no rows")

    # Sizes of the cells and macros in the DEF
    lef_paths = [args.lef_dir / name for name in args.lef]
    masters, sites = read_lefs(lef_paths)
    unknown = sorted({component["master"] for component in design["components"]} - set(masters))
    extra = [args.lef_dir / f"{name}.lef" for name in unknown if (args.lef_dir / f"{name}.lef").is_file()]
    if extra:
        more, more_sites = read_lefs(extra)
        masters.update(more)
        sites.update(more_sites)
        lef_paths += extra
    unknown = sorted({component["master"] for component in design["components"]} - set(masters))
    if unknown:
        raise ReportError(f"{len(unknown)} masters have no LEF size, such as {', '.join(unknown[:3])}")
    say(f"sizes of {len(masters)} masters from {', '.join(path.name for path in lef_paths)}")

    # Sort the cells: macros, physical cells, spares and the function's cells
    faults = []
    spares, function_area, macros = [], 0.0, []
    physical = {"tap": 0.0, "fill": 0.0, "decap": 0.0}
    for component in design["components"]:
        master = masters[component["master"]]
        area = master["width"] * master["height"]
        name = base(component["master"])
        if master["class"] == "BLOCK" or component["master"].startswith("fakeregfile_"):
            macros.append(component)
        elif name.startswith("TAPCELL"):
            physical["tap"] += area
        elif name.startswith("FILLER"):
            physical["fill"] += area
        elif name.startswith("DECAP"):
            physical["decap"] += area
        elif component["name"].startswith("spare_"):
            spares.append(component)
        else:
            function_area += area
    if not spares:
        raise ReportError(f"{args.def_file} holds no spare cell")
    unplaced = [component["name"] for component in spares if not component["place"]]
    if unplaced:
        faults.append(f"{len(unplaced)} spare cells are not placed, such as {', '.join(unplaced[:3])}")

    # Check each cluster against the cluster layout of the floorplan settings
    layout = cluster_layout(args.settings)
    clusters = {}
    for component in spares:
        match = SPARE.match(component["name"])
        if not match or match.group(2) not in layout:
            faults.append(f"{component['name']} ({component['master']}) is no cell of a spare cluster")
            continue
        clusters.setdefault(int(match.group(1)), {})[match.group(2)] = component
    numbers = sorted(clusters)
    for number in range(numbers[-1] + 1 if numbers else 0):
        cells = clusters.get(number)
        if cells is None:
            faults.append(f"cluster c{number:02d} is missing, between c00 and c{numbers[-1]:02d}")
            continue
        lacking = [cell for cell in layout if cell not in cells]
        if lacking:
            faults.append(f"cluster c{number:02d} lacks {len(lacking)} of its {len(layout)} cells: {', '.join(lacking)}")
        for cell, component in cells.items():
            if base(component["master"]) != layout[cell]:
                faults.append(f"spare_c{number:02d}_{cell} is {component['master']}, not {layout[cell]}")
    say(f"{len(spares)} spare cells in {len(clusters)} clusters of {len(layout)} cells each as laid out in "
        f"{args.settings}")

    # Hold the used table to the DEF's spares
    used = {}
    if args.used:
        try:
            used = read_used(args.used)
        except (OSError, ValueError) as error:
            raise ReportError(str(error)) from None
        by_name = {component["name"]: component for component in spares}
        for name, row in sorted(used.items()):
            if name not in by_name:
                faults.append(f"{name} of the used table is no spare cell of {args.def_file}")
            elif by_name[name]["master"] != row["master"]:
                faults.append(f"{name} is {by_name[name]['master']}, but the used table puts {row['master']} on it")
        say(f"{len(used)} spare cells used as {args.used} says, {len(spares) - len(used)} free")

    # Standard-cell sites: row sites that no macro halo box and no hard placement blockage covers
    site_x, site_y, half_w, half_h = site_centres(design, sites, dbu)
    covered = np.zeros(site_x.size, dtype=bool)
    boxes = []
    for macro in macros:
        if not macro["place"]:
            continue
        x0, y0, x1, y1 = footprint(macro, masters, dbu)
        west, south, east, north = macro["halo"]
        boxes.append(("halo", (x0 - west, y0 - south, x1 + east, y1 + north)))
    boxes += [("blockage", box) for soft, box in design["blockages"] if not soft]
    for _, (x0, y0, x1, y1) in boxes:
        covered |= (site_x + half_w > x0) & (site_x - half_w < x1) & (site_y + half_h > y0) & (site_y - half_h < y1)
    soft_boxes = [box for soft, box in design["blockages"] if soft]
    site_x, site_y = site_x[~covered], site_y[~covered]
    under_soft = np.zeros(site_x.size, dtype=bool)
    for x0, y0, x1, y1 in soft_boxes:
        under_soft |= (site_x + half_w[~covered] > x0) & (site_x - half_w[~covered] < x1) & \
            (site_y + half_h[~covered] > y0) & (site_y - half_h[~covered] < y1)
    say(f"{site_x.size + int(covered.sum())} row sites, {int(covered.sum())} under {len(macros)} macro halo boxes and "
        f"{len(boxes) - len(macros)} hard placement blockages, {site_x.size} standard-cell sites, "
        f"{int(under_soft.sum())} of them under {len(soft_boxes)} soft blockages")
    if not site_x.size:
        raise ReportError("no standard-cell site is left")

    # Count, area and reach of each type, to the nearest placed cell of the type
    types = {}
    for component in spares:
        types.setdefault(component["master"], []).append(component)
    rows, total_area = [], 0.0
    worst, worst_open, worst_free = 0.0, 0.0, 0.0
    for master in sorted(types, key=lambda name: (base(name).lower(), name)):
        cells = types[master]
        size = masters[master]
        area = len(cells) * size["width"] * size["height"]
        total_area += area
        centres = []
        for component in cells:
            if component["place"]:
                x0, y0, x1, y1 = footprint(component, masters, dbu)
                centres.append(((x0 + x1) / 2, (y0 + y1) / 2))
        distance = nearest(site_x, site_y, np.array(centres, dtype=float))
        far = int(distance.argmax())
        reach = distance[far] / dbu
        worst = max(worst, reach)
        if (~under_soft).any():
            worst_open = max(worst_open, distance[~under_soft].max() / dbu)
        verdict = "over the bound" if reach > args.max_reach else "within the bound"
        say(f"{master:<22} {len(cells):4d} cells, {area:8.3f} um2, reach {reach:6.2f} um at site "
            f"({site_x[far] / dbu:.3f} {site_y[far] / dbu:.3f}) um, {verdict}")
        if reach > args.max_reach:
            faults.append(f"{master} reaches {reach:.2f} um from the site at ({site_x[far] / dbu:.3f} "
                          f"{site_y[far] / dbu:.3f}) um, over the bound of {args.max_reach:g} um")
        if not args.used:
            rows.append([f"``{master}``", str(len(cells)), f"{area:.3f}", f"{reach:.2f}"])
            continue

        # Reach of the free cells of the type alone, a figure without a bound
        free = [centre for component, centre in zip(cells, centres) if component["name"] not in used]
        taken = len(cells) - len(free)
        if free:
            free_distance = nearest(site_x, site_y, np.array(free, dtype=float))
            far = int(free_distance.argmax())
            free_reach = free_distance[far] / dbu
            worst_free = max(worst_free, free_reach)
            say(f"{master:<22} {taken:4d} used, {len(free):4d} free, free reach {free_reach:6.2f} um at site "
                f"({site_x[far] / dbu:.3f} {site_y[far] / dbu:.3f}) um")
        else:
            say(f"{master:<22} {taken:4d} used, none free")
        rows.append([f"``{master}``", str(len(cells)), str(taken), str(len(free)), f"{area:.3f}", f"{reach:.2f}",
                     f"{free_reach:.2f}" if free else "none left"])

    all_cells = function_area + total_area
    say(f"function's cells {function_area:.1f} um2; spare cells {total_area:.3f} um2, "
        f"{100 * total_area / function_area:.2f}% of the function's cells, {100 * total_area / all_cells:.2f}% of "
        f"function and spare cells together ({all_cells:.1f} um2); taps {physical['tap']:.1f}, fill "
        f"{physical['fill']:.1f}, decaps {physical['decap']:.1f} um2 not counted")
    say(f"largest reach {worst:.2f} um, bound {args.max_reach:g} um; {worst_open:.2f} um over the sites outside "
        "the soft blockages alone")
    if args.used:
        say(f"largest reach of the free spares {worst_free:.2f} um, with no bound")

    for fault in faults:
        say(f"FAULT {fault}")
    if faults:
        raise ReportError(f"{len(faults)} faults")

    if args.output and args.used:
        used_area = sum(masters[row["master"]]["width"] * masters[row["master"]]["height"] for row in used.values()
                        if row["master"] in masters)
        write_stepping(args, spares, types, clusters, layout, used, used_area, rows, total_area, worst, worst_free,
                       site_x.size, function_area)
    elif args.output:
        label = args.layout or str(args.def_file)
        lines = [
            f".. Generated by scripts/spare_report.py from {args.def_file}. Do not edit.",
            "",
            "Spare cells",
            "===========",
            "",
            *textwrap.wrap(
                f"The spare cells of {label}: {len(spares)} cells of {len(types)} types in {len(clusters)} clusters "
                f"of {len(layout)}. Reach is the largest distance from the centre of a standard-cell site to the "
                f"centre of the nearest spare cell of the type, over {site_x.size} sites: the sites of the rows "
                "outside the macros' halo boxes and the hard placement blockages, with the soft blockages counted "
                f"as open. The bound is {args.max_reach:g} um.", width=100, break_on_hyphens=False),
            "",
            *rst_table(["Type", "Count", "Area (um2)", "Reach (um)"],
                       rows + [["Total", str(len(spares)), f"{total_area:.3f}", f"{worst:.2f}"]]),
            "",
            *rst_table(["Area", "um2", "Spare share"], [
                ["Spare cells", f"{total_area:.3f}", ""],
                ["Function's cells", f"{function_area:.1f}", f"{100 * total_area / function_area:.2f}%"],
                ["Function's and spare cells", f"{all_cells:.1f}", f"{100 * total_area / all_cells:.2f}%"],
            ]),
            "",
            *textwrap.wrap("The function's cells are the standard cells that are not spare, taps, fill or decaps; "
                           "areas are the LEF sizes of the masters.", width=100, break_on_hyphens=False),
            "",
        ]
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text("\n".join(lines))
        say(f"{args.output} written")
    say(f"passed: {len(clusters)} clusters complete, every reach within {args.max_reach:g} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", metavar="DEF", type=pathlib.Path, help="placed or routed DEF, such as final.def")
    parser.add_argument("--lef-dir", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef")
    parser.add_argument("--lef", action="append", help="cell LEF in the LEF folder, repeatable; by default the "
                        "LVT and SLVT cell LEFs. Macros take <master>.lef from the folder.")
    parser.add_argument("--settings", type=pathlib.Path, default=pathlib.Path("flow/settings/floorplan.tcl"),
                        help="floorplan settings with the cluster layout (spare_layout)")
    parser.add_argument("--max-reach", type=float, default=15.0, help="bound on the reach of each type, um")
    parser.add_argument("--layout", help="what the DEF is, for the excerpt's text; by default its path")
    parser.add_argument("-o", "--output", type=pathlib.Path, help="reStructuredText excerpt to write")
    parser.add_argument("--used", type=pathlib.Path,
                        help="table of the spares that a stepping uses, for their list and the reach of the free ones")
    args = parser.parse_args()
    args.lef = args.lef or DEFAULT_LEFS
    try:
        report(args)
    except ReportError as error:
        say(f"FAILED: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Nets that the A1 patch changes: the wire ends to cut, and the taps that new branches join."""

import argparse
import re
import sys

LOW_LAYERS = ("M2", "M3", "M4")

# Taps stand on the 36 nm grid of the M2 and M3 tracks, 0.12 um clear of vias and wire ends
TAP_GRID = (9, 36)
TAP_CLEARANCE = 120


def read_lef_pins(paths):
    """Signal pin rectangles on M1 of each cell, in microns."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": (0.0, 0.0), "pins": {}}
            elif words[0] == "SIZE" and macro:
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
                macros[macro]["pins"][pin] = []
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and macro and pin and layer in ("M1", "M2"):
                macros[macro]["pins"][pin].append((layer,) + tuple(float(word) for word in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def transform(rect, size, x, y, orient):
    """Place a cell-relative rectangle, in DEF units of 1 nm."""
    width, height = size
    layer, x1, y1, x2, y2 = rect
    if orient in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    return (layer, x + round(x1 * 1000), y + round(y1 * 1000), x + round(x2 * 1000), y + round(y2 * 1000))


def read_def(path):
    """Components, and for every net its pin list, header text and wiring lines."""
    components = {}
    nets = {}
    order = []
    section = None
    current = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
                continue
            elif line.startswith("END "):
                section = None
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
            elif section == "nets":
                match = re.match(r"    - (\S+)", line)
                if match:
                    current = match.group(1)
                    nets[current] = {"pins": [], "lines": []}
                    order.append(current)
                nets[current]["lines"].append(line)
                head = line.split("+ ROUTED")[0] if "+ ROUTED" in line else line
                if "+ ROUTED" in line or line.lstrip().startswith("NEW"):
                    continue
                nets[current]["pins"].extend(re.findall(r"\( (\S+) (\S+) \)", head))
    for net in nets.values():
        net["pins"] = [(inst, pin) for inst, pin in net["pins"] if not re.match(r"-?\d+$", inst)]
    return components, nets, order


def elements(net):
    """The wiring of a net, one element a line: (line index, layer, kind, points)."""
    found = []
    for index, line in enumerate(net["lines"]):
        match = re.search(r"(?:\+ ROUTED|NEW) (M\d+) (.*)", line)
        if not match:
            continue
        layer, rest = match.groups()
        rest = re.sub(r"\+ USE \w+|;|TAPER|NONDEFAULTRULE \S+", "", rest)
        points = []
        last = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        via = re.search(r"\)\s+(\w*VIA\w*|via\w+)", rest)
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
        if rect:
            dx1, dy1, dx2, dy2 = map(int, rect.groups())
            x, y = points[0]
            found.append((index, layer, "rect", [(x + dx1, y + dy1), (x + dx2, y + dy2)]))
        elif via and len(points) == 1:
            found.append((index, layer, "via:" + via.group(1), points))
        else:
            found.append((index, layer, "wire", points))
    return found


def via_layers(layer, kind):
    match = re.match(r"via:(?:VIA|via)(\d)_?(\d)", kind)
    if match:
        return {"M" + match.group(1), "M" + match.group(2)}
    return {layer, "M%d" % (int(layer[1:]) + 1)}


def extent(element):
    """Layers and box of an element, a via standing on both of its layers."""
    layer, kind, points = element[1], element[2], element[3]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    layers = via_layers(layer, kind) if kind.startswith("via") else {layer}
    return layers, (min(xs), min(ys), max(xs), max(ys))


def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def touches(box, element):
    layers, bounds = extent(element)
    return box[0] in layers and overlap(box[1:], bounds)


def contacts(element, others):
    layers, bounds = extent(element)
    found = []
    for other in others:
        if other[0] == element[0]:
            continue
        other_layers, other_bounds = extent(other)
        if layers & other_layers and overlap(bounds, other_bounds):
            found.append(other[0])
    return found


def joined_ends(element, boxes):
    """Where kept pieces join a wire: its first end, its last end, or between them."""
    ends = set()
    first, last = element[3][0], element[3][-1]
    for box in boxes:
        if overlap(box, (first[0] - 10, first[1] - 10, first[0] + 10, first[1] + 10)):
            ends.add("first")
        elif overlap(box, (last[0] - 10, last[1] - 10, last[0] + 10, last[1] + 10)):
            ends.add("last")
        else:
            ends.add("between")
    return ends if "between" not in ends else {"first", "last"}


def tap_points(element, target, vias):
    """Points of a wire where a branch can land: on the crossing layer's tracks, clear of the
    wire's ends and of the net's vias, nearest the target first."""
    (ax, ay), (bx, by) = element[3][0], element[3][-1]
    horizontal = ay == by
    low, high = (min(ax, bx), max(ax, bx)) if horizontal else (min(ay, by), max(ay, by))
    along = target[0] if horizontal else target[1]
    grid_offset, grid_step = TAP_GRID
    start = grid_offset + round((min(max(along, low), high) - grid_offset) / grid_step) * grid_step
    points = []
    for step in range(0, 60):
        for value in {start + step * grid_step, start - step * grid_step}:
            if value < low + TAP_CLEARANCE or value > high - TAP_CLEARANCE:
                continue
            point = (value, ay) if horizontal else (ax, value)
            if any(abs(point[0] - via[0]) + abs(point[1] - via[1]) < TAP_CLEARANCE for via in vias):
                continue
            points.append(point)
        if len(points) >= 2:
            break
    return points


def connected(wiring, cut, pin_boxes):
    """Whether the wires left after a cut still join every kept pin."""
    kept = [element for element in wiring if element[0] not in cut]
    if len(pin_boxes) < 2:
        return True
    nodes = {("pin", index): boxes for index, boxes in enumerate(pin_boxes)}
    edges = {key: set() for key in list(nodes) + [("wire", element[0]) for element in kept]}
    for element in kept:
        key = ("wire", element[0])
        for other in contacts(element, kept):
            edges[key].add(("wire", other))
        for index, boxes in enumerate(pin_boxes):
            if any(touches(box, element) for box in boxes):
                edges[key].add(("pin", index))
                edges[("pin", index)].add(key)
    # Pins of one instance pin count as one
    seen = {("pin", 0)}
    stack = [("pin", 0)]
    while stack:
        node = stack.pop()
        for other in edges[node]:
            if other not in seen:
                seen.add(other)
                stack.append(other)
    return all(("pin", index) in seen for index in range(len(pin_boxes)))


def plan_cut(wiring, removed_boxes, kept_pin_boxes):
    """The wire elements to cut so that no removed pin touches the net, or None where a cut would
    open the net. A wire or via that also joins two kept pieces runs past the pin and stays."""
    kept_boxes = [box for boxes in kept_pin_boxes for box in boxes]
    cut = set()
    for box in removed_boxes:
        cut.update(element[0] for element in wiring if touches(box, element))
    changed_cut = True
    while changed_cut:
        changed_cut = False
        for element in wiring:
            if element[0] not in cut:
                continue
            joined = [other for other in wiring if other[0] in contacts(element, wiring) and other[0] not in cut]
            if element[2].startswith("via"):
                layers = via_layers(element[1], element[2])
                touched = set()
                for other in joined:
                    touched |= layers & extent(other)[0]
                touched |= set(box[0] for box in kept_boxes if touches(box, element))
                if len(touched) > 1:
                    cut.discard(element[0])
                    changed_cut = True
                continue
            if element[2] != "wire":
                continue
            boxes = [extent(other)[1] for other in joined]
            boxes += [box[1:] for box in kept_boxes if touches(box, element)]
            if len(joined_ends(element, boxes)) > 1:
                cut.discard(element[0])
                changed_cut = True
    still = [box for box in removed_boxes for element in wiring if element[0] not in cut and touches(box, element)]
    if removed_boxes and (not cut or still):
        return None
    if not connected(wiring, cut, kept_pin_boxes):
        return None
    return cut


def prune_dead(wiring, cut, pin_boxes):
    """Wire elements below M5 left hanging behind a cut: walking out from the cut, an element
    that joins at most one other kept element and touches no pin goes too, and so does a via
    that joins kept wires on one of its layers alone."""
    low = set(LOW_LAYERS) | {"M1"}
    dead = set()
    frontier = set(cut)
    while frontier:
        kept = [element for element in wiring if element[0] not in cut and element[0] not in dead]
        reached = set()
        for element in kept:
            layers = via_layers(element[1], element[2]) if element[2].startswith("via") else {element[1]}
            if not layers <= low:
                continue
            joined = contacts(element, [other for other in wiring if other[0] in frontier] + [element])
            if not joined:
                continue
            if any(touches(box, element) or overlap(box[1:], extent(element)[1]) for box in pin_boxes):
                continue
            joined_kept = [other for other in kept if other[0] in contacts(element, kept)]
            if len(joined_kept) <= 1:
                reached.add(element[0])
            elif element[2].startswith("via"):
                # A via that joins wires on one of its layers alone leaves a bare pad on the other
                touched = set()
                for other in joined_kept:
                    touched |= layers & extent(other)[0]
                if len(touched) < 2:
                    reached.add(element[0])
        dead |= reached
        frontier = reached
    return dead


def nearest_on(points, target):
    """Nearest point to target on a wire's segments."""
    best = None
    for (ax, ay), (bx, by) in zip(points, points[1:] or points):
        x = min(max(target[0], min(ax, bx)), max(ax, bx))
        y = min(max(target[1], min(ay, by)), max(ay, by))
        reach = abs(x - target[0]) + abs(y - target[1])
        if best is None or reach < best[0]:
            best = (reach, (x, y))
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a0", required=True, help="A0 final DEF")
    parser.add_argument("--patched", required=True, help="DEF after the connection edits")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF files")
    parser.add_argument("--cut", required=True, help="patched DEF to write, with the moved ends cut")
    parser.add_argument("--jobs", required=True, help="table of the nets to route and their taps")
    parser.add_argument("--prune", action="store_true", help="also cut the wires below M5 that a cut leaves hanging")
    args = parser.parse_args()

    macros = read_lef_pins(args.lef)
    _, old_nets, _ = read_def(args.a0)
    components, nets, order = read_def(args.patched)

    def pin_boxes(inst, pin):
        master, x, y, orient = components[inst]
        macro = macros[master]
        return [transform(rect, macro["size"], x, y, orient) for rect in macro["pins"][pin]]

    def pin_centre(inst, pin):
        boxes = pin_boxes(inst, pin)
        return (sum(box[1] + box[3] for box in boxes) // (2 * len(boxes)),
                sum(box[2] + box[4] for box in boxes) // (2 * len(boxes)))

    # Pins that each net gained and lost; a net with no wires is new
    jobs = []
    cut_lines = {}
    held_upper = 0
    for name in order:
        new_pins = set(nets[name]["pins"])
        old_pins = set(old_nets.get(name, {"pins": []})["pins"])
        if new_pins == old_pins:
            continue
        added = sorted(new_pins - old_pins)
        removed = sorted(old_pins - new_pins)
        wiring = elements(nets[name])
        if not wiring:
            jobs.append((name, "new", "", "", "-", " ".join(f"{i}/{p}" for i, p in added)))
            continue

        # A cluster's tie net runs over the pins of its cells on M1 and M2, where it would shut a
        # freed pin in, so it is routed again whole. It never reaches M5.
        if re.match(r"spare_c\d+_(low|high)$", name):
            if any(int(element[1][1:]) >= 5 for element in wiring):
                raise SystemExit(f"route_prep: tie net {name} has wires on M5 or above")
            cut_lines[name] = set(element[0] for element in wiring)
            jobs.append((name, "renew", "", "", "-", " ".join(f"{i}/{p}" for i, p in sorted(new_pins))))
            continue

        # Cut the M1 wires and first vias that land on a pin that left the net
        removed_boxes = [box for inst, pin in removed for box in pin_boxes(inst, pin)]
        kept_pin_boxes = [pin_boxes(inst, pin) for inst, pin in sorted(old_pins & new_pins)]
        cut = plan_cut(wiring, removed_boxes, kept_pin_boxes)
        if removed and cut is None:
            raise SystemExit(f"route_prep: the wires of {name} cannot be cut from the pins that left it without opening it")
        if args.prune and cut:
            all_pins = [box for inst, pin in sorted(new_pins) for box in pin_boxes(inst, pin)]
            cut = cut | prune_dead(wiring, cut, all_pins)
            if not connected(wiring, cut, kept_pin_boxes):
                raise SystemExit(f"route_prep: pruning the wires of {name} opens it")
        cut_lines[name] = cut
        kept = [element for element in wiring if element[0] not in cut]
        if any(int(element[1][1:]) >= 5 for element in kept):
            held_upper += 1
        if not added:
            continue


        # Join each added pin at the nearest point of the kept wiring on M2 to M4. A cut end is
        # taken first, since the wire there led to the pin that the new one replaces.
        taps = {}
        vias = [element[3][0] for element in kept if element[2].startswith("via")]
        for inst, pin in added:
            target = pin_centre(inst, pin)
            best = None
            for element in kept:
                if element[1] not in LOW_LAYERS or element[2] != "wire":
                    continue
                for point in tap_points(element, target, vias):
                    reach = abs(point[0] - target[0]) + abs(point[1] - target[1])
                    if best is None or reach < best[0]:
                        best = (reach, element[1], point)
            if best is None:
                break
            _, layer, point = best
            taps.setdefault((layer, point), []).append(f"{inst}/{pin}")

        # A pruned net left without a tap on M2 to M4 is routed again whole, unless it keeps upper wires
        if len(taps) < 1 or sum(len(pins) for pins in taps.values()) < len(added):
            if not args.prune or any(int(element[1][1:]) >= 5 for element in kept):
                raise SystemExit(f"route_prep: {name} keeps no wire on M2 to M4 for a tap")
            cut_lines[name] = set(element[0] for element in wiring)
            jobs.append((name, "renew", "", "", "-", " ".join(f"{i}/{p}" for i, p in sorted(new_pins))))
            continue

        # Pins that meet the wiring at one point share a tap
        for (layer, point), pins in sorted(taps.items()):
            jobs.append((name, "branch", layer, f"{point[0]} {point[1]}", " ".join(f"{i}/{p}" for i, p in sorted(old_pins & new_pins)),
                         " ".join(pins)))

    # Write the patched DEF with the cut lines left out
    with open(args.patched) as source, open(args.cut, "w") as target:
        section = None
        current = None
        index = 0
        for line in source:
            if line.startswith("NETS"):
                section = "nets"
                target.write(line)
                continue
            if line.startswith("END NETS"):
                section = None
            if section == "nets":
                match = re.match(r"    - (\S+)", line)
                if match:
                    current = match.group(1)
                    index = 0
                    routed = False
                else:
                    index += 1
                if current in cut_lines and index in cut_lines[current]:
                    # Keep the end of the statement when the cut line closes it
                    if line.rstrip().endswith(";"):
                        target.write("      ;\n")
                    continue
                if "+ ROUTED" in line:
                    routed = True
                elif line.lstrip().startswith("NEW ") and not routed:
                    line = line.replace("NEW ", "+ ROUTED ", 1)
                    routed = True
            target.write(line)

    with open(args.jobs, "w") as job_file:
        job_file.write("net\tkind\tlayer\ttap\tkept_pins\tpins\n")
        for job in jobs:
            job_file.write("\t".join(job) + "\n")
    branches = sum(1 for job in jobs if job[1] == "branch")
    print(f"route_prep: {len(jobs)} jobs, {sum(1 for job in jobs if job[1] == 'new')} new nets,"
          f" {sum(1 for job in jobs if job[1] == 'renew')} tie nets routed again and {branches} branches,"
          f" {sum(len(lines) for lines in cut_lines.values())} wire elements cut on {len(cut_lines)} nets,"
          f" {held_upper} changed nets keep wires on M5 and above")


if __name__ == "__main__":
    sys.exit(main())

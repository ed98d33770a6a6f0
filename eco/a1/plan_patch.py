#!/usr/bin/env python3
"""Spare cells and connections for the A1 netlist patch on a grade's A0 routed layout."""

import argparse
import json
import math
import re
import sys

import route_prep

# Spare types by the master that the patch synthesis maps to
SPARE_MASTER = {
    "INVx1_ASAP7_75t_L": "inv",
    "NAND2x1_ASAP7_75t_L": "nand2",
    "NOR2x1_ASAP7_75t_L": "nor2",
    "AOI22x1_ASAP7_75t_L": "aoi22",
    "OAI22x1_ASAP7_75t_L": "oai22",
    "XNOR2x1_ASAP7_75t_L": "xnor2",
    "AO22x1_ASAP7_75t_L": "ao22",
    "BUFx4_ASAP7_75t_L": "buf",
    "SDFHx1_ASAP7_75t_L": "dff",
}
OUTPUTS = {"Y", "QN"}
PLACEMENT_ROUNDS = 20

# A leaf with wire on M5 and above within 3 um of the tap counts as 10 um further away
LEAF_UPPER_MARGIN = 3.0
LEAF_UPPER_PENALTY = 10.0

# A chain neighbour on the new flop's own leaf is taken within this distance
SAME_LEAF_REACH = 20.0

# A patch net longer than this, end to end, gets a spare buffer
LONG_NET = 40.0

# Hold delay that one spare buffer adds at FF, with its wire
HOLD_STEP_PS = 8.0


def unescape(name):
    return name.replace("\\", "")


def read_def(path, wired_pattern):
    """Components, the pins of every net, and the wire layers of the nets that match a pattern."""
    components = {}
    nets = {}
    iterm_net = {}
    wires = {}
    dbu = 1000
    section = None
    current = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    components[unescape(name)] = (master, int(x) / dbu, int(y) / dbu, orient, status)
            elif section == "nets":
                match = re.match(r"\s*- (\S+)(.*)", line)
                if match:
                    current = unescape(match.group(1))
                    nets[current] = []
                    rest = match.group(2)
                else:
                    rest = line
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest):
                    if inst != "PIN" and not re.match(r"-?\d+$", inst):
                        nets[current].append((unescape(inst), pin))
                        iterm_net[(unescape(inst), pin)] = current
                if current and re.match(wired_pattern, current):
                    for layer, x, y in re.findall(r"(?:ROUTED|NEW) (M\d) \( (\d+) (\d+) \)", line):
                        wires.setdefault(current, []).append((layer, int(x) / dbu, int(y) / dbu))
    return components, nets, iterm_net, wires


def read_patch_netlist(path):
    text = open(path).read()
    gates = []
    for master, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections)}
        gates.append({"name": name.lstrip("\\"), "master": master, "pins": pins})
    if re.search(r"^\s*assign\b", text, re.M):
        raise SystemExit("plan_patch: the patch netlist joins ports by assign, which the plan does not map")
    return gates


def spare_point(row):
    return (float(row["x_um"]), float(row["y_um"]))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def identifier(name):
    return re.sub(r"\W+", "_", name).strip("_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the grade's A0 final DEF")
    parser.add_argument("--spares", required=True, help="the floorplan's table of spare cells")
    parser.add_argument("--plan", required=True, help="JSON from derive_patch.py")
    parser.add_argument("--netlist", required=True, help="patch logic mapped onto the spare types")
    parser.add_argument("--edits", required=True, help="connection edits to write")
    parser.add_argument("--used", required=True, help="table of used spares to write")
    parser.add_argument("--grade", required=True, help="grade named in the table's title")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF files")
    parser.add_argument("--hold", help="pins that missed hold at FF in an earlier pass, with their slack")
    args = parser.parse_args()

    components, nets, iterm_net, wires = read_def(args.def_path, r"clknet_leaf_\d+_core_clk")
    print(f"plan_patch: {len(components)} components and {len(nets)} nets read")
    plan = json.load(open(args.plan))
    gates = read_patch_netlist(args.netlist)

    # Free spares by type
    spares = {}
    with open(args.spares) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            kind = SPARE_MASTER.get(row["master"])
            if kind:
                spares.setdefault(kind, []).append(row)
    for kind, rows in sorted(spares.items()):
        for row in rows:
            if components[row["cell"]][0] != row["master"]:
                raise SystemExit(f"plan_patch: {row['cell']} is not {row['master']} in the layout")
    print("plan_patch: free spares " + ", ".join(f"{len(rows)} {kind}" for kind, rows in sorted(spares.items())))

    def register_instance(register):
        found = [name for name in components if name.split("$")[0] == register]
        if len(found) != 1:
            raise SystemExit(f"plan_patch: register {register} is found {len(found)} times in the layout")
        return found[0]

    def location(inst):
        return components[inst][1:3]

    # Nodes of the patch: its gates and the added registers, each to take a spare
    nodes = {}
    for gate in gates:
        kind = SPARE_MASTER.get(gate["master"])
        if kind is None:
            raise SystemExit(f"plan_patch: {gate['name']} is {gate['master']}, not a spare type")
        nodes[gate["name"]] = {"kind": kind, "master": gate["master"], "pins": dict(gate["pins"])}
    added_qn = {}
    for port, output in plan["outputs"].items():
        register = output["register"]
        if output["kind"] == "added":
            name = "a1_" + identifier(register.split(".", 1)[1])
            nodes[name] = {"kind": "dff", "master": "SDFHx1_ASAP7_75t_L", "register": register,
                           "pins": {"D": port, "QN": name + "_qn"}}
            added_qn["reg:" + register + "/QN"] = name + "_qn"

    # Nets of the patch, named by their port or wire, with the fixed pins at their ends
    fixed = {}
    net_names = {}
    for port, key in plan["leaves"].items():
        if key in added_qn:
            net_names[port] = added_qn[key]
            continue
        match = re.match(r"reg:(.+)/(\w+)$", key)
        if not match:
            raise SystemExit(f"plan_patch: leaf {key} is not a register output")
        inst = register_instance(match.group(1))
        net = iterm_net.get((inst, match.group(2)))
        if net is None:
            raise SystemExit(f"plan_patch: {inst}/{match.group(2)} drives no net")
        net_names[port] = net
        fixed.setdefault(port, []).append(location(inst))
    changed = {}
    for port, output in plan["outputs"].items():
        if output["kind"] != "changed":
            continue
        inst = register_instance(output["register"])
        old_net = iterm_net[(inst, "D")]
        net_names[output["a0_data"]] = old_net
        net_names[port] = "a1_" + identifier(output["register"].split(".", 1)[1]) + "_d"
        fixed.setdefault(port, []).append(location(inst))
        fixed.setdefault(output["a0_data"], []).append(location(inst))
        changed[inst] = net_names[port]
    for node in nodes.values():
        for pin, net in node["pins"].items():
            if net not in net_names:
                net_names[net] = net if net.startswith("a1_") else "a1_patch_" + identifier(net)

    # Place each node at the mean of its neighbours, starting at the fixed pins' centre, so that
    # each takes the nearest free spare of its type
    members = {}
    for name, node in nodes.items():
        for net in node["pins"].values():
            members.setdefault(net, []).append(name)
    all_fixed = [point for points in fixed.values() for point in points]
    centre = (sum(p[0] for p in all_fixed) / len(all_fixed), sum(p[1] for p in all_fixed) / len(all_fixed))
    position = {name: centre for name in nodes}
    for _ in range(PLACEMENT_ROUNDS):
        for name, node in nodes.items():
            points = []
            for net in node["pins"].values():
                points.extend(fixed.get(net, []))
                points.extend(position[other] for other in members[net] if other != name)
            if points:
                position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Take spares by type, the flops first, each the nearest free spare of its type
    free = {kind: list(rows) for kind, rows in spares.items()}
    order = sorted(nodes, key=lambda name: (nodes[name]["kind"] != "dff", name))
    taken = {}
    for name in order:
        kind = nodes[name]["kind"]
        if not free.get(kind):
            raise SystemExit(f"plan_patch: no free spare of type {kind} is left for {name}")
        row = min(free[kind], key=lambda row: (distance(spare_point(row), position[name]), row["cell"]))
        free[kind].remove(row)
        taken[name] = row
        position[name] = spare_point(row)

    # Gate levels before and after each node, counted from the leaves and the added flops' outputs
    # to the data pins
    def driver_of(net):
        for name in members.get(net, []):
            if any(pin in OUTPUTS and pin_net == net for pin, pin_net in nodes[name]["pins"].items()):
                return name
        return None

    def sinks_of(net):
        return [name for name in members.get(net, []) if any(pin not in OUTPUTS and pin_net == net
                                                                for pin, pin_net in nodes[name]["pins"].items())]

    before_levels = {}

    def levels_before(name):
        if name not in before_levels:
            before_levels[name] = 0
            if nodes[name]["kind"] != "dff":
                drivers = [driver_of(net) for pin, net in nodes[name]["pins"].items() if pin not in OUTPUTS]
                before_levels[name] = 1 + max([levels_before(driver) for driver in drivers if driver] or [0])
        return before_levels[name]

    after_levels = {}

    def levels_after(name):
        if name not in after_levels:
            after_levels[name] = 0
            outputs = [net for pin, net in nodes[name]["pins"].items() if pin in OUTPUTS]
            sinks = [sink for net in outputs for sink in sinks_of(net) if nodes[sink]["kind"] != "dff"]
            after_levels[name] = 1 + max([levels_after(sink) for sink in sinks] or [0])
        return after_levels[name]

    # A net on the deepest paths weighs up to five times as much as one on a short path, and a net
    # weighs by its sinks, since a spare gate of size 1 drives a long net to several loads slowly
    depth = max(levels_before(name) + levels_after(name) for name in nodes)
    weight = {}
    for net in members:
        driver = driver_of(net)
        through = (levels_before(driver) if driver else 0) + max([levels_after(sink) for sink in sinks_of(net)] or [0])
        weight[net] = 1.0 + 4.0 * (through / depth) ** 4

    def net_length(net):
        points = [position[name] for name in members[net]] + fixed.get(net, [])
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return (max(xs) - min(xs) + max(ys) - min(ys)) * max(1, len(points) - 1) * weight[net]

    # Shorten the patch nets by moving a node to another free spare of its type, or by swapping
    # two nodes of one type, while the weighted half perimeter of the nets falls

    def node_cost(names):
        touched = set(net for name in names for net in nodes[name]["pins"].values())
        return sum(net_length(net) for net in touched)

    before = sum(net_length(net) for net in members)
    for _ in range(PLACEMENT_ROUNDS):
        improved = False
        for name in sorted(nodes):
            kind = nodes[name]["kind"]
            for row in sorted(free[kind], key=lambda row: row["cell"]):
                cost = node_cost([name])
                old_point = position[name]
                position[name] = spare_point(row)
                if node_cost([name]) < cost - 1e-6:
                    free[kind].append(taken[name])
                    free[kind].remove(row)
                    taken[name] = row
                    improved = True
                else:
                    position[name] = old_point
            for other in sorted(nodes):
                if other == name or nodes[other]["kind"] != kind:
                    continue
                cost = node_cost([name, other])
                position[name], position[other] = position[other], position[name]
                if node_cost([name, other]) < cost - 1e-6:
                    taken[name], taken[other] = taken[other], taken[name]
                    improved = True
                else:
                    position[name], position[other] = position[other], position[name]
        if not improved:
            break
    after = sum(net_length(net) for net in members)
    print(f"plan_patch: patch nets {before:.0f} um by half perimeter after the first choice, {after:.0f} um after moves")

    # Drive each long patch net through the nearest free BUFx4, since a spare gate of size 1 would
    # miss the slew limit on it
    buffered = 0
    for net in sorted(members):
        drivers = [name for name in members[net] if any(pin in OUTPUTS and pin_net == net
                                                         for pin, pin_net in nodes[name]["pins"].items())]
        if len(drivers) != 1 or nodes[drivers[0]]["kind"] == "buf" or net in plan["leaves"]:
            continue
        driver = drivers[0]
        points = [position[name] for name in members[net]] + fixed.get(net, [])
        span = max(distance(a, b) for a in points for b in points)
        if span <= LONG_NET or not free.get("buf"):
            continue
        row = min(free["buf"], key=lambda row: (distance(spare_point(row), position[driver]), row["cell"]))
        free["buf"].remove(row)
        buffer_name = f"buffer_{buffered}"
        load_net = net + "_buffered"
        for name in members[net]:
            if name != driver:
                nodes[name]["pins"] = {pin: (load_net if pin_net == net and pin not in OUTPUTS else pin_net)
                                       for pin, pin_net in nodes[name]["pins"].items()}
        nodes[buffer_name] = {"kind": "buf", "master": "BUFx4_ASAP7_75t_L", "pins": {"A": net, "Y": load_net}}
        if net in plan["outputs"]:
            # The register's data pin moves to the buffered net
            net_names[load_net] = net_names[net]
            net_names[net] = "a1_patch_" + identifier(net) + "_unbuffered"
        else:
            net_names[load_net] = net_names[net] + "_buffered"
        fixed[load_net] = fixed.pop(net, [])
        members[load_net] = [name for name in members[net] if name != driver] + [buffer_name]
        members[net] = [driver, buffer_name]
        position[buffer_name] = spare_point(row)
        taken[buffer_name] = row
        buffered += 1
    print(f"plan_patch: {buffered} long patch nets driven through spare buffers")

    # Clock of each added flop: the nearest leaf net of the ungated core_clk tree, preferring one
    # whose wires near the flop run on M4 and below
    def leaf_reach(net, point):
        low = high = None
        for layer, x, y in wires.get(net, []):
            reach = distance((x, y), point)
            if int(layer[1:]) <= 4:
                low = reach if low is None else min(low, reach)
            else:
                high = reach if high is None else min(high, reach)
        if low is None:
            return float("inf")
        # A leaf whose upper wires pass near the tap would draw the branch onto held layers
        return low + (LEAF_UPPER_PENALTY if high is not None and high < low + LEAF_UPPER_MARGIN else 0.0)

    # A leaf net that drives a clock gate's input is still ungated itself; nets behind gates are
    # named by the gate and never match the pattern
    leaves = [net for net in wires if not any(pin == "GCLK" for _, pin in nets[net])]

    # Chain position: ahead of the nearest flop of an ungated core_clk leaf whose scan input a
    # register of that leaf drives directly
    core_flops = {}
    for net in leaves:
        for inst, pin in nets[net]:
            if pin == "CLK" and components[inst][0].startswith("SDFH"):
                core_flops[inst] = net
    macros = route_prep.read_lef_pins(args.lef)
    wired_components, wired_nets, _ = route_prep.read_def(args.def_path)

    def pin_boxes(inst, pin):
        inst = inst.replace("[", "\\[").replace("]", "\\]")
        master, x, y, orient = wired_components[inst]
        return [route_prep.transform(rect, macros[master]["size"], x, y, orient) for rect in macros[master]["pins"][pin]]

    def scan_input_cuts(successor, scan_net):
        net = wired_nets[scan_net.replace("[", "\\[").replace("]", "\\]")]
        removed = pin_boxes(successor, "SI")
        kept = [pin_boxes(inst.replace("\\", ""), pin) for inst, pin in net["pins"] if (inst.replace("\\", ""), pin) != (successor, "SI")]
        return route_prep.plan_cut(route_prep.elements(net), removed, kept) is not None

    edits = []
    used_rows = []
    for name, node in nodes.items():
        row = taken[name]
        cell = row["cell"]
        point = position[name]
        pins = {}
        for pin, net in node["pins"].items():
            pins[pin] = net_names[net]
        if node["kind"] == "dff":
            clock = min(leaves, key=lambda net: (leaf_reach(net, point), net))
            pins["CLK"] = clock
            candidates = []
            for inst, leaf in core_flops.items():
                scan_net = iterm_net.get((inst, "SI"))
                if scan_net is None or inst.startswith("spare_") or inst in changed:
                    continue
                if not any(pin in OUTPUTS for _, pin in nets[scan_net]):
                    continue
                if "_sync" in inst or "_reset" in inst:
                    continue
                candidates.append((distance(location(inst), point), inst, scan_net))
            # Take the nearest flop on the same leaf where one is near, so that the scan path sees
            # no skew between the leaves
            candidates.sort(key=lambda candidate: (core_flops[candidate[1]] != clock or candidate[0] > SAME_LEAF_REACH,
                                                   candidate[0], candidate[1]))
            # Pass over a neighbour whose scan input the net's wire runs across, since that wire
            # cannot be cut from it
            for _, successor, scan_net in candidates:
                if scan_input_cuts(successor, scan_net):
                    break
            else:
                raise SystemExit(f"plan_patch: no chain neighbour can take {name}")
            pins["SI"] = scan_net
            pins["SE"] = iterm_net[(successor, "SE")]
            edits.append(("connect", successor, "SI", pins["QN"]))
            node["successor"] = successor
            # Mark the successor's scan input as taken, so that another flop goes ahead of another one
            iterm_net[(successor, "SI")] = None
            core_flops.pop(successor)
        for pin, net in sorted(pins.items()):
            edits.append(("connect", cell, pin, net))
        used_rows.append((cell, row["master"], row["cluster"], row["x_um"], row["y_um"], row["orient"],
                          node.get("register", name), " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))))
    for inst, net in changed.items():
        edits.append(("connect", inst, "D", net))

    # Delay each pin that missed hold at FF in an earlier pass through spare buffers next to it,
    # one for each 8 ps missed
    held_pins = 0
    if args.hold:
        with open(args.hold) as hold_file:
            for line in hold_file:
                inst, pin, slack = line.split()
                index = next((i for i, edit in enumerate(edits) if edit[1:3] == (inst, pin)), None)
                if index is None:
                    raise SystemExit(f"plan_patch: {inst}/{pin} missed hold but is no pin of the patch")
                net = edits[index][3]
                point = location(inst)
                for stage in range(max(1, math.ceil(-float(slack) / HOLD_STEP_PS))):
                    if not free.get("buf"):
                        raise SystemExit("plan_patch: no free spare buffer is left for hold")
                    row = min(free["buf"], key=lambda row: (distance(spare_point(row), point), row["cell"]))
                    free["buf"].remove(row)
                    delayed = f"a1_hold_{held_pins}"
                    edits.append(("connect", row["cell"], "A", net))
                    edits.append(("connect", row["cell"], "Y", delayed))
                    used_rows.append((row["cell"], row["master"], row["cluster"], row["x_um"], row["y_um"], row["orient"],
                                      f"hold {inst}/{pin}", f"A={net} Y={delayed}"))
                    net = delayed
                    held_pins += 1
                edits[index] = ("connect", inst, pin, net)
                if inst in [row[0] for row in used_rows]:
                    used_rows = [row[:7] + (re.sub(rf"\b{pin}=\S+", f"{pin}={net}", row[7]),) if row[0] == inst else row
                                 for row in used_rows]
    print(f"plan_patch: {held_pins} spare buffers delay pins for hold")

    with open(args.edits, "w") as edit_file:
        edit_file.write(f"# Connection edits of stepping A1, {args.grade}, generated by eco/a1/plan_patch.py; do not edit\n")
        for edit in edits:
            edit_file.write("\t".join(edit) + "\n")
    with open(args.used, "w") as used_file:
        used_file.write(f"# Spares used by stepping A1 of the {args.grade} grade, generated by eco/a1/plan_patch.py; do not edit\n")
        used_file.write("instance\tmaster\tcluster\tx_um\ty_um\torient\tfunction\tconnections\n")
        for row in sorted(used_rows, key=lambda row: row[0]):
            used_file.write("\t".join(row) + "\n")

    # Report the spares by type and the longest reach of a node to its neighbours
    counts = {}
    for name in nodes:
        counts[nodes[name]["kind"]] = counts.get(nodes[name]["kind"], 0) + 1
    clusters = sorted(set(taken[name]["cluster"] for name in nodes))
    print("plan_patch: spares used " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    print(f"plan_patch: {len(clusters)} clusters used: {' '.join(clusters)}")
    for name, node in nodes.items():
        if node["kind"] == "dff":
            print(f"plan_patch: {node['register']} on {taken[name]['cell']}, clock {dict(e[2:] for e in edits if e[1] == taken[name]['cell'] and e[2] == 'CLK')}, ahead of {node['successor']}")
    longest = 0.0
    for net, names in members.items():
        points = [position[name] for name in names] + fixed.get(net, [])
        span = max(distance(a, b) for a in points for b in points)
        longest = max(longest, span)
    print(f"plan_patch: {len(edits)} edits, longest patch net span {longest:.1f} um")


if __name__ == "__main__":
    sys.exit(main())

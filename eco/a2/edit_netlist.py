#!/usr/bin/env python3
"""Net-level edit of stepping A2 on a grade's A1 routed layout."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "a1"))
import route_prep  # noqa: E402

FLUSH_FLOP = re.compile(r"u_input_stage\.flush\$")
ISSUE_FLOP = re.compile(r"u_equalizer\.u_scheduler\.issue_valid\$")
READ_HOLD = "u_register_port.read_hold[{}]$"
SPARE_BUFFER = "BUFx4_ASAP7_75t_L"
SPARE_NAND = "NAND2x1_ASAP7_75t_L"
SPARE_NOR = "NOR2x1_ASAP7_75t_L"
SPARE_OAI = "OAI22x1_ASAP7_75t_L"

# Cells that pass a signal through, with the inversion each makes
PASS_CELLS = (("INV", True), ("BUF", False), ("HB", False))

# A patch net longer than this, end to end, gets a spare buffer
LONG_NET = 40.0


def unescape(name):
    return name.replace("\\", "")


def read_directions(paths):
    """Output pins of each cell master."""
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return outputs


def pass_inversion(master):
    for prefix, inverts in PASS_CELLS:
        if master.startswith(prefix):
            return inverts
    return None


def read_table(path):
    with open(path) as table:
        lines = table.read().splitlines()
    header = lines[1].split("\t") if lines[0].startswith("#") else lines[0].split("\t")
    body = lines[2:] if lines[0].startswith("#") else lines[1:]
    return lines[0] if lines[0].startswith("#") else None, header, [dict(zip(header, line.split("\t"))) for line in body if line]


class Netlist:
    """Connectivity of a routed DEF, with pin directions from the cell LEFs."""

    def __init__(self, def_path, lef_paths):
        components, nets, _ = route_prep.read_def(def_path)
        self.outputs = read_directions(lef_paths)
        self.cells = {}
        for name, (master, x, y, orient) in components.items():
            self.cells[unescape(name)] = {"master": master, "x": x / 1000.0, "y": y / 1000.0, "pins": {}}
        self.driver = {}
        self.loads = {}
        for net_name, net in nets.items():
            name = unescape(net_name)
            self.loads[name] = []
            for inst, pin in net["pins"]:
                if inst == "PIN":
                    continue
                inst = unescape(inst)
                cell = self.cells[inst]
                cell["pins"][pin] = name
                if pin in self.outputs.get(cell["master"], ()):
                    self.driver[name] = (inst, pin)
                else:
                    self.loads[name].append((inst, pin))

    def find(self, pattern):
        found = [name for name in self.cells if pattern.match(name)]
        if len(found) != 1:
            raise SystemExit(f"edit_netlist: {len(found)} cells match {pattern.pattern}")
        return found[0]

    def output_net(self, inst):
        cell = self.cells[inst]
        for pin, net in cell["pins"].items():
            if pin in self.outputs.get(cell["master"], ()):
                return net
        return None

    def point(self, inst):
        return (self.cells[inst]["x"], self.cells[inst]["y"])

    def forward(self, net, inverted=False):
        """Loads of a net through buffers and inverters, each with its polarity."""
        found = []
        for inst, pin in self.loads.get(net, []):
            inversion = pass_inversion(self.cells[inst]["master"])
            if inversion is None:
                found.append((inst, pin, net, inverted))
            else:
                found.extend(self.forward(self.output_net(inst), inverted != inversion))
        return found

    def forward_nets(self, net, inverted=False):
        """Nets behind buffers and inverters that a net drives, each with its polarity."""
        found = []
        for inst, pin in self.loads.get(net, []):
            inversion = pass_inversion(self.cells[inst]["master"])
            if inversion is not None:
                output = self.output_net(inst)
                found.append((output, inverted != inversion))
                found.extend(self.forward_nets(output, inverted != inversion))
        return found

    def backward(self, net, inverted=False):
        """Nets behind a net through buffers and inverters, each with its polarity."""
        found = [(net, inverted)]
        driver = self.driver.get(net)
        if driver:
            inversion = pass_inversion(self.cells[driver[0]]["master"])
            if inversion is not None:
                found.extend(self.backward(self.cells[driver[0]]["pins"]["A"], inverted != inversion))
        return found

    def reaches(self, net, target, seen):
        """Whether a net reaches the D pin of the target flop through combinational cells."""
        for inst, pin in self.loads.get(net, []):
            if inst == target and pin == "D":
                return True
            if self.cells[inst]["master"].startswith(("SDFH", "DFF", "ICG")) or inst in seen:
                continue
            seen.add(inst)
            output = self.output_net(inst)
            if output and self.reaches(output, target, seen):
                return True
        return False


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the grade's A1 final DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for pin directions")
    parser.add_argument("--spares", required=True, help="the floorplan's spare table")
    parser.add_argument("--a1-used", required=True, help="the spares that A1 uses")
    parser.add_argument("--hold", help="pins to delay with spare buffers, one inst, pin and slack a line")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--used", required=True, help="the spares that A1 and A2 use, written")
    args = parser.parse_args()

    netlist = Netlist(args.def_path, args.lef)
    print(f"edit_netlist: {len(netlist.cells)} cells read from {args.def_path}")
    edits = []

    def connect(inst, pin, net):
        if netlist.cells[inst]["pins"].get(pin) == net:
            print(f"edit_netlist: {inst}/{pin} stays on {net}")
            return
        edits.append((inst, pin, net))
        print(f"edit_netlist: {inst}/{pin} to {net}")

    # Nets of flush and flushing: the flop's output is the inverted flush, and its D net is flushing
    flush_flop = netlist.find(FLUSH_FLOP)
    flush_pins = netlist.cells[flush_flop]["pins"]
    inverted_flush = flush_pins["QN"]
    flushing_nets = netlist.backward(flush_pins["D"])
    print(f"edit_netlist: flush flop {flush_flop}, inverted flush {inverted_flush}")
    path = " ".join(net + ("-" if inverted else "+") for net, inverted in flushing_nets)
    print(f"edit_netlist: flushing along the D path: {path}")

    # The one input that takes the flush term into the issue logic
    issue_flop = netlist.find(ISSUE_FLOP)
    flush_loads = netlist.forward(inverted_flush, inverted=True)
    issue_inputs = [(inst, pin, net, inverted) for inst, pin, net, inverted in flush_loads
                    if not netlist.cells[inst]["master"].startswith("SDFH")
                    and netlist.reaches(netlist.output_net(inst), issue_flop, set())]
    for inst, pin, net, inverted in flush_loads:
        print(f"edit_netlist: flush reaches {inst}/{pin} ({netlist.cells[inst]['master']}) on {net}, "
              f"{'inverted' if inverted else 'true'}")
    if len(issue_inputs) != 1:
        raise SystemExit(f"edit_netlist: {len(issue_inputs)} flush inputs reach {issue_flop}, one expected")
    gate, gate_pin, flush_net, gate_inverted = issue_inputs[0]
    print(f"edit_netlist: the issue term enters {gate}/{gate_pin} ({netlist.cells[gate]['master']})")

    # A true flush input takes NAND(~flush, ~flushing) and an inverted one NOR(flush, flushing). Every
    # net of the needed polarity on the flush and flushing paths may feed the spare.
    flush_nets = [(inverted_flush, True)] + [(net, inverted) for net, inverted in netlist.forward_nets(inverted_flush, True)]
    # A hold buffer's output is left out, since the buffer delays the term on purpose
    def usable(net):
        return not netlist.driver[net][0].startswith("hold")

    flush_terms = [net for net, inverted in flush_nets if inverted != gate_inverted and usable(net)]
    flushing_terms = [net for net, inverted in flushing_nets if inverted != gate_inverted and usable(net)]
    if not flush_terms or not flushing_terms:
        raise SystemExit("edit_netlist: no flush or flushing net of the needed polarity")

    # Free spares, less those of A1
    comment, used_header, a1_rows = read_table(args.a1_used)
    used_names = {row["instance"] for row in a1_rows}
    _, _, spare_rows = read_table(args.spares)
    free = [row for row in spare_rows if row["cell"] not in used_names]

    def take_spare(kinds, anchors):
        options = [row for row in free if row["master"] in kinds]
        if not options:
            raise SystemExit(f"edit_netlist: no free {' or '.join(kinds)}")
        best = min(options, key=lambda row: (sum(distance((float(row["x_um"]), float(row["y_um"])), anchor)
                                                 for anchor in anchors), kinds.index(row["master"]), row["cell"]))
        free.remove(best)
        return best

    # The free gate nearest the input: a NAND2 (NOR2 for an inverted input), or an OAI22 whose
    # unused pair stays on the cluster's tie net, low for NAND and high for NOR. Each term comes from
    # the net of its polarity whose driver lies nearest.
    gate_point = netlist.point(gate)
    two_input = SPARE_NOR if gate_inverted else SPARE_NAND
    spare = take_spare([two_input, SPARE_OAI], [gate_point])
    spare_point = (float(spare["x_um"]), float(spare["y_um"]))

    def nearest(nets):
        return min(nets, key=lambda net: (distance(netlist.point(netlist.driver[net][0]), spare_point), net))

    flush_net = nearest(flush_terms)
    flushing_net = nearest(flushing_terms)
    term_net = "a2_issue_flush"
    if spare["master"] == two_input:
        pins = {"A": flush_net, "B": flushing_net, "Y": term_net}
    else:
        tie = spare["cluster"] + ("_high" if gate_inverted else "_low")
        if tie not in netlist.loads:
            raise SystemExit(f"edit_netlist: cluster {spare['cluster']} has no tie net {tie}")
        if gate_inverted:
            pins = {"A1": flush_net, "A2": flushing_net, "B1": tie, "B2": tie, "Y": term_net}
        else:
            pins = {"A1": flush_net, "A2": tie, "B1": flushing_net, "B2": tie, "Y": term_net}
    for pin, net in pins.items():
        connect(spare["cell"], pin, net)
    connect(gate, gate_pin, term_net)
    a2_rows = [{"instance": spare["cell"], "master": spare["master"], "cluster": spare["cluster"], "x_um": spare["x_um"],
                "y_um": spare["y_um"], "orient": spare["orient"], "function": "issue_flush_or_flushing",
                "connections": " ".join(f"{pin}={net}" for pin, net in pins.items())}]
    print(f"edit_netlist: {spare['cell']} at {spare_point[0]:.1f} {spare_point[1]:.1f}, "
          f"{distance(spare_point, gate_point):.1f} um from {gate}, flushing taken from {flushing_net} "
          f"{distance(spare_point, netlist.point(netlist.driver[flushing_net][0])):.1f} um away")
    if distance(spare_point, gate_point) > LONG_NET:
        raise SystemExit(f"edit_netlist: the nearest free spare is {distance(spare_point, gate_point):.1f} um from {gate}")

    # Revision: the XNOR that A1 put on read_hold[8] moves to read_hold[9]
    bit8 = next(name for name in netlist.cells if name.startswith(READ_HOLD.format(8)))
    bit9 = next(name for name in netlist.cells if name.startswith(READ_HOLD.format(9)))
    bit8_d = netlist.cells[bit8]["pins"]["D"]
    bit9_d = netlist.cells[bit9]["pins"]["D"]
    xnor = netlist.driver[bit8_d][0]
    xnor_row = next((row for row in a1_rows if row["instance"] == xnor), None)
    if xnor_row is None or not xnor_row["master"].startswith("XNOR2"):
        raise SystemExit(f"edit_netlist: {bit8}/D is driven by {xnor}, not by an A1 spare XNOR2")
    xnor_pins = netlist.cells[xnor]["pins"]
    old_pin = next(pin for pin in ("A", "B") if not xnor_pins[pin].startswith("a1_"))
    bit8_a0 = xnor_pins[old_pin]
    if netlist.cells[xnor]["pins"]["Y"] != bit8_d or netlist.loads[bit8_d] != [(bit8, "D")]:
        raise SystemExit(f"edit_netlist: {bit8_d} has other loads than {bit8}/D")
    connect(bit8, "D", bit8_a0)
    connect(xnor, old_pin, bit9_d)
    connect(bit9, "D", bit8_d)
    print(f"edit_netlist: {xnor} moves from {bit8}/D to {bit9}/D, {bit8}/D back on {bit8_a0}")

    # Long nets and hold misses take spare buffers
    hold_pins = []
    if args.hold and os.path.exists(args.hold):
        for line in open(args.hold):
            if line.strip():
                inst, pin = line.split("\t")[:2]
                hold_pins.append((inst, pin))
    for number, (inst, pin) in enumerate(sorted(set(hold_pins))):
        rewired = {(cell, cell_pin): net for cell, cell_pin, net in edits}
        source = rewired.get((inst, pin), netlist.cells[inst]["pins"][pin])
        buffer = take_spare([SPARE_BUFFER], [netlist.point(inst)])
        delayed = f"a2_hold_{number}"
        connect(buffer["cell"], "A", source)
        connect(buffer["cell"], "Y", delayed)
        connect(inst, pin, delayed)
        a2_rows.append({"instance": buffer["cell"], "master": SPARE_BUFFER, "cluster": buffer["cluster"],
                        "x_um": buffer["x_um"], "y_um": buffer["y_um"], "orient": buffer["orient"],
                        "function": f"hold {inst}/{pin}", "connections": f"A={source} Y={delayed}"})
    # Connection edits, later edits of a pin replacing earlier ones
    final = {}
    for inst, pin, net in edits:
        final[(inst, pin)] = net
    with open(args.edits, "w") as edit_file:
        edit_file.write(f"# Connection edits of stepping A2, {args.grade}, generated by eco/a2/edit_netlist.py; do not edit\n")
        for (inst, pin), net in final.items():
            edit_file.write(f"connect\t{inst}\t{pin}\t{net}\n")

    # Spares of A1 and A2, with the connections that the edits leave
    def rewired_row(row):
        pins = dict(word.split("=", 1) for word in row["connections"].split())
        for pin in pins:
            pins[pin] = final.get((row["instance"], pin), pins[pin])
        return dict(row, connections=" ".join(f"{pin}={net}" for pin, net in pins.items()))

    a2_names = {row["instance"] for row in a2_rows}
    rows = [rewired_row(row) if row["instance"] == xnor else row for row in a1_rows] + [rewired_row(row) for row in a2_rows]
    touched_a1 = {inst for inst, _ in final if inst in used_names and inst != xnor}
    if touched_a1:
        raise SystemExit(f"edit_netlist: A1 spares rewired besides {xnor}: {' '.join(sorted(touched_a1))}")
    with open(args.used, "w") as used_file:
        used_file.write(f"# Spares used by steppings A1 and A2 of the {args.grade} grade, generated by "
                        "eco/a2/edit_netlist.py; do not edit\n")
        used_file.write("\t".join(used_header) + "\n")
        for row in rows:
            used_file.write("\t".join(row[column] for column in used_header) + "\n")
    print(f"edit_netlist: {len(final)} pins rewired, {len(a2_names)} spares added to A1's {len(a1_rows)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

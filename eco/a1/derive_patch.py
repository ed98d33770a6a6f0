#!/usr/bin/env python3
"""Netlist patch of stepping A1, derived from the synthesized A0 and A1 netlists."""

import argparse
import gzip
import json
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TIES = {"TIELOx1_ASAP7_75t_L": 0, "TIEHIx1_ASAP7_75t_L": 1, "TIELOx1_ASAP7_75t_SL": 0, "TIEHIx1_ASAP7_75t_SL": 1}
SAMPLES = 4096


def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            cell = pin = None
            direction = None
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match:
                    direction = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin and direction == "output":
                    functions[cell][pin] = match.group(1)
    return functions


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", text)


def verilog_expression(function, pins):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: pins[match.group(1)], text)


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        name = name.lstrip("\\")
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections))
        instances[name] = (master, pins)
    ports = set()
    for match in re.finditer(r"^\s*input\s+(\[\d+:\d+\]\s*)?([^;]+);", body, re.M):
        width, names = match.groups()
        for port in names.split(","):
            port = port.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                ports.update(f"{port}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(port)
    return instances, ports


class Netlist:
    def __init__(self, path, functions):
        self.instances, self.inputs = read_netlist(path)
        self.functions = functions
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or (SEQUENTIAL.match(master) and pin in ("QN", "Q", "GCLK")):
                    self.drivers[net] = (name, pin)

    def register(self, name):
        matches = [inst for inst in self.instances if inst.split("$")[0] == name]
        return matches[0] if len(matches) == 1 else None

    def registers(self, prefix):
        return sorted(inst.split("$")[0] for inst, (master, _) in self.instances.items()
                      if inst.startswith(prefix) and master.startswith("DFF"))

    def leaf(self, net):
        """A leaf's key, which is the same in both netlists, or None for a gate output."""
        if net in ("1'b0", "1'b1"):
            return net
        if net in self.inputs:
            return "port:" + net
        if net not in self.drivers:
            raise SystemExit(f"derive_patch: net {net} has no driver")
        inst, pin = self.drivers[net]
        master = self.instances[inst][0]
        if master in TIES:
            return f"1'b{TIES[master]}"
        if SEQUENTIAL.match(master):
            return f"reg:{inst.split('$')[0]}/{pin}"
        return None

    def cone(self, net, gates, leaves):
        """Collect the gates and leaves of a net's fan-in cone."""
        stack = [net]
        while stack:
            net = stack.pop()
            key = self.leaf(net)
            if key is not None:
                leaves.setdefault(key, net)
                continue
            inst = self.drivers[net][0]
            if inst in gates:
                continue
            gates.add(inst)
            master, pins = self.instances[inst]
            outputs = self.functions[master]
            stack.extend(net for pin, net in pins.items() if pin not in outputs)

    def evaluate(self, net, values, memo):
        if net in memo:
            return memo[net]
        key = self.leaf(net)
        if key is not None:
            value = values[key]
        else:
            inst, pin = self.drivers[net]
            master, pins = self.instances[inst]
            inputs = {name: self.evaluate(other, values, memo) for name, other in pins.items()
                      if name not in self.functions[master]}
            value = eval(python_expression(self.functions[master][pin]), {}, {"pins": inputs}) & MASK
        memo[net] = value
        return value


MASK = (1 << SAMPLES) - 1


def d_net(netlist, register):
    inst = netlist.register(register)
    return netlist.instances[inst][1]["D"]


def clock_source(netlist, register):
    """The clock of a register: the port, or the enable cone of its clock gate."""
    net = netlist.instances[netlist.register(register)][1]["CLK"]
    if net in netlist.inputs:
        return ("port", net)
    inst, _ = netlist.drivers[net]
    master, pins = netlist.instances[inst]
    if not master.startswith("ICG"):
        raise SystemExit(f"derive_patch: {register} is clocked by {master}, not a port or a clock gate")
    return ("gate", pins["ENA"], pins["CLK"])


def same_function(old, new, old_net, new_net, keys, enable_net=None):
    """Compare two cones on random values of their leaves, where the clock gate's enable is 1."""
    rng = random.Random(1)
    values = {key: rng.getrandbits(SAMPLES) for key in keys}
    values["1'b0"] = 0
    values["1'b1"] = MASK
    care = MASK if enable_net is None else old.evaluate(enable_net, values, {})
    return (old.evaluate(old_net, values, {}) ^ new.evaluate(new_net, values, {})) & care == 0


def cone_verilog(netlist, net, names, lines, leaf_port, prefix="w"):
    """Write a cone as assignments, and return the name of its output."""
    if net in names:
        return names[net]
    key = netlist.leaf(net)
    if key is not None:
        if key.startswith("1'b"):
            return key
        names[net] = leaf_port(key)
        return names[net]
    inst, pin = netlist.drivers[net]
    master, pins = netlist.instances[inst]
    inputs = {name: cone_verilog(netlist, other, names, lines, leaf_port, prefix) for name, other in pins.items()
              if name not in netlist.functions[master]}
    wire = f"{prefix}{len(lines)}"
    names[net] = wire
    lines.append(f"  wire {wire} = {verilog_expression(netlist.functions[master][pin], inputs)};")
    return wire


def identifier(key):
    return re.sub(r"\W", "_", key.split(":", 1)[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a0", required=True, help="synthesized A0 netlist")
    parser.add_argument("--a1", required=True, help="synthesized A1 netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files")
    parser.add_argument("--scope", default="u_register_port.", help="the only module that the RTL patch changes")
    parser.add_argument("--verilog", required=True, help="patch logic to write, for synthesis onto spare types")
    parser.add_argument("--plan", required=True, help="JSON description of the patch to write")
    args = parser.parse_args()

    functions = read_liberty(args.lib)
    print(f"derive_patch: {sum(len(pins) for pins in functions.values())} cell outputs read from Liberty")
    old = Netlist(args.a0, functions)
    new = Netlist(args.a1, functions)
    print(f"derive_patch: A0 {len(old.instances)} cells, A1 {len(new.instances)} cells")

    # Every register outside the scope must be in both netlists
    outside_old = set(inst.split("$")[0] for inst, (master, _) in old.instances.items() if master.startswith("DFF"))
    outside_new = set(inst.split("$")[0] for inst, (master, _) in new.instances.items() if master.startswith("DFF"))
    stray = sorted(name for name in outside_old ^ outside_new if not name.startswith(args.scope))
    if stray:
        raise SystemExit(f"derive_patch: registers outside {args.scope} differ: {stray[:10]}")

    # Sort the scope's registers into added, changed and kept
    old_registers = set(old.registers(args.scope))
    added = [name for name in new.registers(args.scope) if name not in old_registers]
    removed = sorted(old_registers - set(new.registers(args.scope)))
    if removed:
        raise SystemExit(f"derive_patch: the A1 RTL removes registers {removed}, which metal alone cannot do")
    changed = []
    for name in sorted(old_registers):
        if clock_source(old, name)[0] != clock_source(new, name)[0]:
            raise SystemExit(f"derive_patch: {name} changes its clock gating")
        source = clock_source(old, name)
        enable = None
        old_leaves, new_leaves = {}, {}
        if source[0] == "gate":
            enable = source[1]
            old.cone(enable, set(), old_leaves)
            new.cone(clock_source(new, name)[1], set(), new_leaves)
            if not same_function(old, new, enable, clock_source(new, name)[1], set(old_leaves) | set(new_leaves)):
                raise SystemExit(f"derive_patch: the clock enable of {name} changes")
        old.cone(d_net(old, name), set(), old_leaves)
        new.cone(d_net(new, name), set(), new_leaves)
        keys = set(old_leaves) | set(new_leaves)
        if not same_function(old, new, d_net(old, name), d_net(new, name), keys, enable):
            changed.append(name)
    print(f"derive_patch: {len(added)} registers added: {' '.join(added)}")
    print(f"derive_patch: {len(changed)} registers changed: {' '.join(changed)}")
    for name in added:
        if clock_source(new, name)[0] != "port":
            raise SystemExit(f"derive_patch: added register {name} is behind a clock gate, and a spare flop takes an ungated leaf")

    # Write the patch logic. An added register gets its whole next-state cone. A changed register
    # keeps its A0 data net and takes the difference of the two cones through an XNOR, so that
    # only the changed terms are built from spare cells.
    leaves = {}

    def leaf_port(key):
        port = "leaf_" + identifier(key)
        leaves[port] = key
        return port

    lines = []
    outputs = {}
    new_names = {}
    for name in added:
        outputs[f"d_{identifier('reg:' + name)}"] = {"register": name, "kind": "added",
                                                      "value": cone_verilog(new, d_net(new, name), new_names, lines, leaf_port)}
    for name in changed:
        old_names = {}
        old_value = cone_verilog(old, d_net(old, name), old_names, lines, leaf_port, "a0_w")
        new_value = cone_verilog(new, d_net(new, name), new_names, lines, leaf_port)
        difference = f"({old_value} ^ {new_value})"
        source = clock_source(old, name)
        if source[0] == "gate":
            enable = cone_verilog(old, source[1], old_names, lines, leaf_port, "a0_w")
            difference = f"({difference} & {enable})"
        port = f"d0_{identifier('reg:' + name)}"
        outputs[f"d_{identifier('reg:' + name)}"] = {"register": name, "kind": "changed", "a0_data": port,
                                                      "value": f"{port} ^ {difference}"}
    text_inputs = sorted(leaves) + sorted(output["a0_data"] for output in outputs.values() if "a0_data" in output)
    with open(args.verilog, "w") as verilog:
        verilog.write("// Stepping A1 patch logic, generated by eco/a1/derive_patch.py; do not edit\n\n")
        verilog.write(f"module a1_patch ({', '.join(text_inputs + sorted(outputs))});\n")
        for port in text_inputs:
            verilog.write(f"  input {port};\n")
        for port in sorted(outputs):
            verilog.write(f"  output {port};\n")
        verilog.write("\n".join(lines) + "\n")
        for port, output in sorted(outputs.items()):
            verilog.write(f"  assign {port} = {output['value']};\n")
        verilog.write("endmodule\n")
    with open(args.plan, "w") as plan:
        json.dump({"leaves": leaves, "outputs": outputs, "added": added, "changed": changed}, plan, indent=1)
    print(f"derive_patch: {len(leaves)} leaves, {len(outputs)} outputs, {len(lines)} cone gates written to {args.verilog}")


if __name__ == "__main__":
    sys.exit(main())

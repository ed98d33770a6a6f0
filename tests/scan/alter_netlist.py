#!/usr/bin/env python3
"""Scan chain faults in a netlist copy"""

import argparse
import json
import pathlib
import re
import sys

from netlist import read_netlist
from trace_chains import cell_kind


def instance_pattern(name):
    return re.compile(rf"^(\s*\w+\s+)\\?{re.escape(name)}\s*\(.*?\);", re.S | re.M)


def find_instance(text, name):
    match = instance_pattern(name).search(text)
    if not match:
        sys.exit(f"alter_netlist: no instance {name}")
    return match


def pin_net(text, name, pin):
    match = find_instance(text, name)
    found = re.search(rf"\.{pin}\(([^()]*)\)", match.group(0))
    if not found:
        sys.exit(f"alter_netlist: {name} has no pin {pin}")
    return found.group(1).strip()


def set_pin(text, name, pin, net):
    match = find_instance(text, name)
    # An escaped name ends at white space, which must stay ahead of the closing parenthesis
    if net.startswith("\\"):
        net += " "
    statement = re.sub(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", match.group(0), count=1)
    return text[:match.start()] + statement + text[match.end():]


def add_before_end(text, lines):
    position = text.rindex("endmodule")
    return text[:position] + "".join(f" {line}\n" for line in lines) + text[position:]


def flop(chains, word, record=None):
    """Return a flop by CHAIN:POSITION, or used:INDEX for a used spare flop of the tracer's list, with its
    chain's flops and its position"""
    chain, _, position = word.partition(":")
    if chain == "used":
        used = sorted((record or {}).get("used_flops", {}).items())
        if not used:
            sys.exit("alter_netlist: the tracer found no used spare flops in the netlist")
        _, (chain, position) = used[int(position) % len(used)]
    members = chains[int(chain)]["flops"]
    return members[int(position) % len(members)], members, int(position) % len(members)


def spare_flop(record, word):
    """Return a spare flop of the tracer's list by its index, counted round"""
    spares = record.get("spare_flops", [])
    if not spares:
        sys.exit("alter_netlist: the tracer found no spare flops in the netlist")
    return spares[int(word) % len(spares)]


def clock_gate_of(netlist, name):
    net = netlist.pins[name].get("CLK")
    while net in netlist.drivers:
        instance, _ = netlist.drivers[net][0]
        kind = cell_kind(netlist.cells[instance])
        if kind == "clock_gate":
            return instance
        if kind not in ("buffer", "inverter"):
            return None
        net = netlist.pins[instance]["A"]
    return None


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one scan chain fault")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="the tracer's JSON file for the netlist")
    parser.add_argument("output")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--cut-si", metavar="CHAIN:POSITION", help="leave a flop's SI pin open")
    action.add_argument("--tie-se", metavar="CHAIN:POSITION", help="tie a flop's SE pin low")
    action.add_argument("--swap", nargs=2, metavar="CHAIN:POSITION", help="exchange two flops' places")
    action.add_argument("--invert-si", metavar="CHAIN:POSITION", help="put an inverter ahead of a flop's SI pin")
    action.add_argument("--close-gate", metavar="CHAIN:POSITION",
                        help="hold shut the clock gate of the first gated flop from this one on")
    action.add_argument("--unspare", metavar="INDEX",
                        help="drop the spare_ prefix from the name of a spare flop, taken by its index in the tracer's "
                             "list of spare flops")
    action.add_argument("--clock-spare", nargs=2, metavar=("INDEX", "CHAIN:POSITION"),
                        help="move the clock pin of a spare flop from its tie net to the clock net of a chain flop")
    action.add_argument("--bypass", metavar="CHAIN:POSITION",
                        help="take a flop off its chain: its successor takes its SI net, and its SI is tied low")
    parser.add_argument("--cell-flavour", default="L")
    parser.add_argument("--top", default="mammoth_dfe")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    record = json.loads(pathlib.Path(args.chains).read_text())
    chains = {chain["index"]: chain for chain in record["chains"]}

    # Open an SI pin
    if args.cut_si:
        name, _, _ = flop(chains, args.cut_si, record)
        text = set_pin(text, name, "SI", "")
        change = f"SI of {name} left open"

    # Tie an SE pin low
    elif args.tie_se:
        name, _, _ = flop(chains, args.tie_se)
        text = set_pin(text, name, "SE", "1'b0")
        change = f"SE of {name} tied low"

    # Hold a clock gate shut, with both enables tied low
    elif args.close_gate:
        name, members, position = flop(chains, args.close_gate)
        netlist = read_netlist(args.netlist, args.top)
        gate = None
        for member in members[position:]:
            gate = clock_gate_of(netlist, member)
            if gate:
                break
        if gate is None:
            sys.exit(f"alter_netlist: no gated flop in chain {args.close_gate.split(':')[0]} from {name} on")
        text = set_pin(text, gate, "ENA", "1'b0")
        text = set_pin(text, gate, "SE", "1'b0")
        change = f"clock gate {gate} of {member} held shut"

    # Rename a spare flop, so that it is an off-chain scan flop with a tied clock but no spare's name
    elif args.unspare:
        name = spare_flop(record, args.unspare)
        new_name = name.removeprefix("spare_")
        if re.search(rf"(?<![\w\\]){re.escape(new_name)}(?!\w)", text):
            sys.exit(f"alter_netlist: the netlist already names {new_name}")
        match = find_instance(text, name)
        statement = re.sub(rf"\\?{re.escape(name)}(?=\s*\()", new_name, match.group(0), count=1)
        text = text[:match.start()] + statement + text[match.end():]
        change = f"spare flop {name} renamed {new_name}"

    # Clock a spare flop from the clock net of a chain flop
    elif args.clock_spare:
        index, word = args.clock_spare
        name = spare_flop(record, index)
        clocked, _, _ = flop(chains, word)
        net = pin_net(text, clocked, "CLK")
        tie = pin_net(text, name, "CLK")
        text = set_pin(text, name, "CLK", net)
        change = f"CLK of spare flop {name} moved from {tie} to {net}, the clock net of {clocked}"

    # Take a flop off its chain, the link closed round it
    elif args.bypass:
        name, members, position = flop(chains, args.bypass, record)
        if position + 1 >= len(members):
            sys.exit(f"alter_netlist: {args.bypass} is the last flop of its chain")
        successor = members[position + 1]
        text = set_pin(text, successor, "SI", pin_net(text, name, "SI"))
        text = set_pin(text, name, "SI", "1'b0")
        change = f"{name} taken off its chain, {successor} on its SI net"

    # Put an inverter into one link
    elif args.invert_si:
        name, _, _ = flop(chains, args.invert_si)
        net = pin_net(text, name, "SI")
        text = set_pin(text, name, "SI", "scan_fault_inverted")
        text = add_before_end(text, ["wire scan_fault_inverted;",
                                     f"INVx1_ASAP7_75t_{args.cell_flavour} scan_fault_inverter (.A({net}),",
                                     "    .Y(scan_fault_inverted));"])
        change = f"inverter ahead of SI of {name}"

    # Exchange two flops. Each flop and its successor take the SI nets of the other pair, and the
    # buffers between stay with the flop that drives them.
    else:
        pairs = []
        for word in args.swap:
            name, members, position = flop(chains, word)
            if position + 1 >= len(members):
                sys.exit(f"alter_netlist: {word} is the last flop of its chain")
            successor = members[position + 1]
            pairs.append((name, successor, pin_net(text, name, "SI"), pin_net(text, successor, "SI")))
        (first, first_next, first_in, first_link), (second, second_next, second_in, second_link) = pairs
        text = set_pin(text, first, "SI", second_in)
        text = set_pin(text, second, "SI", first_in)
        text = set_pin(text, first_next, "SI", second_link)
        text = set_pin(text, second_next, "SI", first_link)
        change = f"{first} and {second} exchanged"

    pathlib.Path(args.output).write_text(text)
    print(f"alter_netlist: {change}, written to {args.output}")


if __name__ == "__main__":
    main()

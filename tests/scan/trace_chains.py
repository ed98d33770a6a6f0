#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import json
import pathlib
import re
import sys

from netlist import read_netlist

SUFFIX = re.compile(r"_ASAP7_75t_\w+$")


class TraceError(Exception):
    pass


def base_name(cell):
    return SUFFIX.sub("", cell)


def cell_kind(cell):
    base = base_name(cell)
    if base.startswith("SDFH"):
        return "scan_rise"
    if base.startswith("SDFL"):
        return "scan_fall"
    if base == "ASSIGN" or re.match(r"(BUF|HB|CKBUF)", base):
        return "buffer"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    if base.startswith("ICG"):
        return "clock_gate"
    return "other"


def scan_output(netlist, instance):
    pins = netlist.pins[instance]
    if "QN" in pins:
        return pins["QN"], 1
    if "Q" in pins:
        return pins["Q"], 0
    raise TraceError(f"scan flop {instance} has no output connected")


def follow(netlist, net, inversion):
    """Find the scan inputs and output ports that a net reaches through buffers and inverters"""
    reached = []
    pending = [(net, inversion, 0)]
    seen = set()
    while pending:
        net, inversion, cells = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.outputs and net.startswith("scan_out["):
            reached.append(("port", net, inversion, cells))
        for instance, pin in netlist.loads.get(net, []):
            kind = cell_kind(netlist.cells[instance])
            if kind.startswith("scan") and pin == "SI":
                reached.append(("flop", instance, inversion, cells))
            elif kind in ("buffer", "inverter") and pin == "A":
                output = netlist.pins[instance].get("Y")
                if output is not None:
                    pending.append((output, inversion ^ (kind == "inverter"), cells + 1))
    return reached


def clock_source(netlist, net, cache):
    """Return the input port that clocks a net, and whether the net is inverted from it"""
    path = []
    inversion = 0
    while net not in cache and net not in netlist.inputs:
        path.append((net, inversion))
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            raise TraceError(f"clock net {net} has {len(drivers)} drivers")
        instance, _ = drivers[0]
        kind = cell_kind(netlist.cells[instance])
        if kind in ("buffer", "inverter"):
            net = netlist.pins[instance]["A"]
            inversion ^= kind == "inverter"
        elif kind == "clock_gate":
            net = netlist.pins[instance]["CLK"]
        else:
            raise TraceError(f"clock net {net} comes from {netlist.cells[instance]} {instance}")
        if len(path) > 256:
            raise TraceError(f"clock net {net} loops")
    port, port_inversion = cache.get(net, (net, 0))
    for seen_net, seen_inversion in path:
        cache[seen_net] = (port, port_inversion ^ inversion ^ seen_inversion)
    return port, port_inversion ^ inversion


def domain_of(netlist, instance, cache):
    clock_net = netlist.pins[instance].get("CLK")
    if clock_net is None:
        raise TraceError(f"scan flop {instance} has no clock")
    port, inversion = clock_source(netlist, clock_net, cache)
    falling = inversion ^ (cell_kind(netlist.cells[instance]) == "scan_fall")
    return f"{port} falling" if falling else port


def tied_clock(netlist, instance):
    """Return the tie cell that alone drives a flop's clock net, or None"""
    net = netlist.pins[instance].get("CLK")
    if net is None or net in netlist.inputs:
        return None
    drivers = netlist.drivers.get(net, [])
    if len(drivers) != 1:
        return None
    driver, _ = drivers[0]
    return driver if re.match(r"TIE(LO|HI)", base_name(netlist.cells[driver])) else None


def trace_chain(netlist, index, owner, clock_cache):
    """Follow one chain from scan_in[index] to scan_out[index]"""
    start = f"scan_in[{index}]"
    if start not in netlist.inputs:
        raise TraceError(f"chain {index}: the netlist has no port {start}")
    flops = []
    domains = {}
    net, inversion = start, 0
    link_cells = 0
    while True:
        reached = follow(netlist, net, inversion)
        if not reached and not flops:
            raise TraceError(f"chain {index}: {start} reaches no SI pin and no scan_out")
        if not reached:
            raise TraceError(f"chain {index}: stops after {flops[-1]} ({len(flops)} flops), which reaches no SI "
                             "pin and no scan_out")
        if len(reached) > 1:
            ends = ", ".join(name for _, name, _, _ in reached[:4])
            raise TraceError(f"chain {index}: forks after {flops[-1] if flops else start} into {ends}")
        kind, name, inversion, cells = reached[0]
        link_cells += cells
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise TraceError(f"chain {index}: ends on {name}")
            break
        if name in owner:
            raise TraceError(f"chain {index}: {name} is already flop {owner[name][1]} of chain {owner[name][0]}")
        owner[name] = (index, len(flops))
        flops.append(name)
        domain = domain_of(netlist, name, clock_cache)
        domains.setdefault(domain, name)
        net, flop_inversion = scan_output(netlist, name)
        inversion ^= flop_inversion
    if not flops:
        raise TraceError(f"chain {index}: scan_in[{index}] reaches scan_out[{index}] without a flop")
    if len(domains) > 1:
        examples = ", ".join(f"{flop} on {domain}" for domain, flop in domains.items())
        raise TraceError(f"chain {index}: mixes clock domains ({examples})")
    return {"index": index, "clock": next(iter(domains)), "length": len(flops), "inverted": inversion,
            "link_cells": link_cells, "first": flops[0], "last": flops[-1], "flops": flops}


def link_cells(netlist, net, target):
    """Return the buffers and inverters on the way from a net to a flop's SI pin or to an output port"""
    came_from = {net: None}
    pending = [net]
    end = None
    to_port = target in netlist.outputs
    while pending and end is None:
        current = pending.pop(0)
        if to_port and current == target:
            end = current
            break
        for instance, pin in netlist.loads.get(current, []):
            kind = cell_kind(netlist.cells[instance])
            if not to_port and instance == target and pin == "SI":
                came_from[instance] = (current, None)
                end = instance
                break
            if kind in ("buffer", "inverter") and pin == "A":
                output = netlist.pins[instance].get("Y")
                if output is not None and output not in came_from:
                    came_from[output] = (current, instance)
                    pending.append(output)
    if end is None:
        raise TraceError(f"no path of buffers and inverters from {net} to {target}")
    cells = []
    while came_from[end] is not None:
        end, instance = came_from[end]
        if instance is not None:
            cells.append(instance)
    return cells[::-1]


def cell_inversions(netlist, chain):
    """Count the inverters and QN outputs from scan_in to each flop's SI and on to scan_out"""
    index = chain["index"]
    odd = lambda cells: sum(cell_kind(netlist.cells[cell]) == "inverter" for cell in cells) % 2
    inversions = []
    net, inversion = f"scan_in[{index}]", 0
    for name in chain["flops"]:
        inversion ^= odd(link_cells(netlist, net, name))
        inversions.append(inversion)
        net, turn = scan_output(netlist, name)
        inversion ^= turn
    after_last = turn ^ odd(link_cells(netlist, net, f"scan_out[{index}]"))
    out_inversion = inversions[-1] ^ after_last
    if out_inversion != chain["inverted"]:
        raise TraceError(f"chain {index}: counted inversion {out_inversion} at scan_out, traced {chain['inverted']}")
    return inversions, out_inversion


def chain_file_lines(netlist, chains):
    """Return the chain and cell lines of the chain file"""
    lines = []
    for chain in sorted(chains, key=lambda chain: chain["index"]):
        index = chain["index"]
        if chain["clock"] not in netlist.inputs:
            raise TraceError(f"chain {index}: clocked by {chain['clock']}, not by an input port's rising edge")
        inversions, out_inversion = cell_inversions(netlist, chain)
        lines.append(f"chain {index} {chain['clock']} scan_in[{index}] scan_out[{index}] {chain['length']} "
                     f"{out_inversion}")
        lines += [f"cell {position} {name} {inversion}"
                  for position, (name, inversion) in enumerate(zip(chain["flops"], inversions))]
    return lines


def write_chain_file(path, netlist_path, used_path, netlist, chains):
    header = ["# Scan chains of mammoth_dfe",
              f"# Generated by tests/scan/trace_chains.py from {netlist_path}; do not edit",
              "# chain INDEX CLOCK SCAN_IN SCAN_OUT LENGTH OUT_INVERSION, then its cells from scan_in:",
              "# cell POSITION INSTANCE INVERSION"]
    if used_path:
        header.insert(2, f"# Used spares from {used_path}")
    lines = chain_file_lines(netlist, chains)
    temporary = pathlib.Path(f"{path}.partial")
    temporary.write_text("\n".join(header + lines) + "\n")
    temporary.replace(path)
    return len(lines)


def read_used(path):
    """Return the instances of a table of used spares, whose first line is a comment and second the header"""
    lines = pathlib.Path(path).read_text().splitlines()
    if len(lines) < 3 or not lines[0].startswith("#") or lines[1].split("\t")[:2] != ["instance", "master"]:
        raise ValueError(f"{path} is no table of used spares")
    rows = [line.split("\t") for line in lines[2:] if line.strip()]
    if any(len(row) != 8 for row in rows):
        raise ValueError(f"{path} has rows without the eight fields of the header")
    return {row[0]: row[1] for row in rows}


def used_faults(chains, owner, netlist, used, reference):
    """Place each used spare flop on its chain, and hold each chain's length to the layout before with
    the added flops. Each added SDFH flop turns the polarity at scan_out once, and a link inverter
    added or removed turns it too."""
    faults = []
    placed = {}
    for name in sorted(used):
        if name not in netlist.cells:
            faults.append(f"used spare {name} is not in the netlist")
        elif cell_kind(netlist.cells[name]).startswith("scan"):
            if name in owner:
                placed[name] = owner[name]
            else:
                faults.append(f"used spare flop {name} is on no chain")
    strays = sorted(name for name in owner if name.startswith("spare_") and name not in used)
    if strays:
        faults.append(f"{len(strays)} spare flops are on a chain but not in the used table, such as {', '.join(strays[:3])}")
    before = {chain["index"]: chain for chain in reference["chains"]} if reference else {}
    polarity = lambda inverted: "inverting" if inverted else "not inverting"
    flop_turns = lambda flops: sum("QN" in netlist.pins.get(name, {}) for name in flops)
    for chain in chains:
        added = [name for name in chain["flops"] if name.startswith("spare_")]
        where = ", ".join(f"{name} at {owner[name][1]}" for name in added) or "no used spare flop"
        text = f"chain {chain['index']}: {where}, {chain['length']} flops, {polarity(chain['inverted'])} at scan_out"
        old = before.get(chain["index"])
        if old:
            links = chain["inverted"] ^ flop_turns(chain["flops"]) % 2
            old_links = old["inverted"] ^ flop_turns(old["flops"]) % 2
            text += f"; before {old['length']} flops, {polarity(old['inverted'])}, turned by {len(added)} added flops" + \
                (" and by its links" if links != old_links else "")
            if chain["length"] != old["length"] + len(added):
                faults.append(f"chain {chain['index']}: {chain['length']} flops, not the {old['length']} of before "
                              f"and {len(added)} added")
        print(f"trace_chains: {text}")
    return placed, faults


def parse_domains(text):
    """Read 'core_clk:0-5 fe_clk:6' into {chain: clock}"""
    expected = {}
    for word in text.split():
        clock, _, chains = word.partition(":")
        for part in chains.split(","):
            low, _, high = part.partition("-")
            for index in range(int(low), int(high or low) + 1):
                expected[index] = clock
    return expected


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="mammoth_dfe")
    parser.add_argument("--domains", required=True, help="expected clock of each chain, as 'core_clk:0-5 fe_clk:6'")
    parser.add_argument("--json", help="where to write the chains")
    parser.add_argument("--used", help="table of the spares that a stepping uses, whose flops must be on chains")
    parser.add_argument("--reference", help="the tracer's JSON file of the layout before the stepping")
    parser.add_argument("--chain-file", help="where to write the chain file, each cell with its inversion")
    args = parser.parse_args()

    path = pathlib.Path(args.netlist)
    if not path.is_file():
        print(f"trace_chains: no netlist at {path}")
        sys.exit(1)
    print(f"trace_chains: reading {path}")
    try:
        netlist = read_netlist(path, args.top)
    except (ValueError, IndexError) as error:
        print(f"trace_chains: cannot read {path}: {error}")
        sys.exit(1)
    scan_flops = [name for name, cell in netlist.cells.items() if cell_kind(cell).startswith("scan")]
    print(f"trace_chains: {len(netlist.cells)} cells, {len(scan_flops)} scan flops")

    # Trace every expected chain, and keep going after a fault to report them all
    expected = parse_domains(args.domains)
    if not expected:
        print("trace_chains: no chains expected")
        sys.exit(1)
    chains = []
    faults = []
    owner = {}
    clock_cache = {}
    for index in sorted(expected):
        try:
            chain = trace_chain(netlist, index, owner, clock_cache)
        except TraceError as error:
            faults.append(str(error))
            continue
        if chain["clock"] != expected[index]:
            faults.append(f"chain {index}: clocked by {chain['clock']}, expected {expected[index]}")
        chains.append(chain)
        print(f"trace_chains: chain {index} on {chain['clock']}, {chain['length']} flops, "
              f"{chain['link_cells']} buffers and inverters between them, "
              f"{'inverting' if chain['inverted'] else 'not inverting'}, from {chain['first']} to {chain['last']}")

    # Report ports of chains that were not expected, and scan flops on no chain
    extra = sorted(port for port in netlist.inputs
                   if port.startswith("scan_in[") and int(port[8:-1]) not in expected)
    if extra:
        faults.append(f"scan inputs with no expected chain: {', '.join(extra)}")
    # A spare flop is on no chain: its name starts with spare_ and a tie cell alone drives its clock.
    # Any other scan flop off the chains is a fault, a spare_ one whose clock is not tied too.
    off_chain = [name for name in scan_flops if name not in owner]
    spares = [name for name in off_chain if name.startswith("spare_") and tied_clock(netlist, name)]
    orphans = [name for name in off_chain if name not in set(spares)]
    used_flops = {}
    if args.used:
        try:
            used = read_used(args.used)
            reference = json.loads(pathlib.Path(args.reference).read_text()) if args.reference else None
        except (OSError, ValueError) as error:
            print(f"trace_chains: cannot read the used table or the reference: {error}")
            sys.exit(1)
        used_flops, more = used_faults(chains, owner, netlist, used, reference)
        faults += more
        print(f"trace_chains: {len(used_flops)} used spare flip-flops on the chains")
    print(f"trace_chains: {len(spares)} spare flip-flops, clock tied, on no chain")
    untied = [name for name in orphans if name.startswith("spare_")]
    if untied:
        examples = ", ".join(f"{name} (CLK on {netlist.pins[name].get('CLK')})" for name in untied[:3])
        faults.append(f"{len(untied)} spare flops are on no chain and their clock is not held by a tie cell, "
                      f"such as {examples}")
    others = [name for name in orphans if not name.startswith("spare_")]
    if others:
        faults.append(f"{len(others)} scan flops are on no chain, such as {', '.join(others[:3])}")
    if not scan_flops:
        faults.append("the netlist has no scan flops")

    if args.json:
        cells = sorted(set(netlist.cells.values()) - {"ASSIGN"})
        record = {"netlist": str(path), "top": args.top, "cells": cells, "spares": len(spares),
                  "spare_flops": sorted(spares), "chains": chains}
        if args.used:
            record["used_flops"] = {name: list(place) for name, place in sorted(used_flops.items())}
        pathlib.Path(args.json).write_text(json.dumps(record, indent=1) + "\n")
    # Write the chain file only from a clean trace
    if args.chain_file and not faults:
        try:
            count = write_chain_file(args.chain_file, args.netlist, args.used, netlist, chains)
            print(f"trace_chains: chain file {args.chain_file}, {count} lines, inversions counted from scan_in "
                  "agree with each chain's polarity")
        except TraceError as error:
            faults.append(str(error))
    elif args.chain_file:
        print("trace_chains: no chain file written, because of the faults below")
    for fault in faults:
        print(f"trace_chains: FAULT {fault}")
    if faults:
        print(f"trace_chains: {len(faults)} faults")
        sys.exit(1)
    print(f"trace_chains: {len(chains)} chains, {sum(chain['length'] for chain in chains)} flops, "
          f"longest {max(chain['length'] for chain in chains)}, {len(spares)} spare flops off the chains")


if __name__ == "__main__":
    main()

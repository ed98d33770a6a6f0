#!/usr/bin/env python3
"""Faulty chain files and procedures"""

import argparse
import pathlib
import re
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "scan"))
sys.path.insert(0, str(HERE))

import netlist as netlist_reader  # noqa: E402
from pattern_bench import TOP, functional_inputs, make_patterns, read_chain_file  # noqa: E402
from stil import Stil  # noqa: E402

PASS_THROUGH = re.compile(r"^(BUF|INV|ASSIGN)")


def fail(message):
    sys.exit(f"make_faults: {message}")


def clock_port(design, instance):
    """Return the input port that clocks a flop through buffers and inverters alone, or None behind a gate"""
    net = design.pins[instance].get("CLK")
    for _ in range(64):
        if net in design.inputs:
            return net
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1 or not PASS_THROUGH.match(design.cells[drivers[0][0]]):
            return None
        net = design.pins[drivers[0][0]].get("A")
    return None


def followers(design, instance, owner):
    """Return the chain flops whose D input is this flop's QN through buffers and inverters alone"""
    found = []
    pending = [design.pins[instance].get("QN")]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for load, pin in design.loads.get(net, []):
            cell = design.cells[load]
            if cell.startswith("SDFH") and pin == "D" and load in owner and load != instance:
                found.append(load)
            elif PASS_THROUGH.match(cell) and pin == "A":
                pending.append(design.pins[load].get("Y"))
    return found


def observed_cell(design, chains, owner, chain):
    """Find the cell nearest the middle of a chain that a flop on an ungated clock copies at every capture"""
    middle = chain["length"] // 2
    order = sorted(range(chain["length"]), key=lambda position: (abs(position - middle), position))
    for position in order:
        name = chain["cells"][position][0]
        for follower in followers(design, name, owner):
            if clock_port(design, follower) == chain["clock"]:
                return position, follower
    return None, None


def write_chain_file(source, target, edit):
    lines = pathlib.Path(source).read_text().splitlines()
    changed = 0
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["cell"]:
            result = edit(line, words)
            changed += result != line
            lines[number] = result
    if changed == 0:
        fail(f"no line of {source} changed for {target}")
    pathlib.Path(target).write_text("\n".join(lines) + "\n")


def edit_procedures(source, target, names, old, new):
    """Replace an assignment inside the named procedures or macros of a STIL file"""
    lines = pathlib.Path(source).read_text().splitlines()
    inside = None
    changed = 0
    for number, line in enumerate(lines):
        match = re.match(r'^  "(\w+)" \{$', line)
        if match:
            inside = match.group(1)
        elif line == "  }":
            inside = None
        elif inside in names and old in line:
            lines[number] = line.replace(old, new)
            changed += 1
    if changed != len(names):
        fail(f"changed {changed} lines of {source} for {target}, expected {len(names)}")
    pathlib.Path(target).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write faulty copies of a chain file and a STIL procedure")
    parser.add_argument("netlist")
    parser.add_argument("chain_file")
    parser.add_argument("stil")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, required=True)
    parser.add_argument("--seed", type=int, required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = read_chain_file(args.chain_file)
    stil = Stil(pathlib.Path(args.stil).read_text())
    design = netlist_reader.read_netlist(args.netlist, TOP)
    owner = {name: chain["index"] for chain in chains for name, _ in chain["cells"]}

    # Pick a cell that a flop on an ungated clock copies, so that its loaded value is seen at every capture of
    # its domain; the first core_clk chain with one is taken
    picked = None
    for chain in chains:
        if chain["clock"] != "core_clk":
            continue
        position, follower = observed_cell(design, chains, owner, chain)
        if position is not None:
            picked = (chain, position, follower)
            break
    if picked is None:
        fail("no chain cell is copied by a flop on an ungated core_clk")
    chain, position, follower = picked
    name = chain["cells"][position][0]
    print(f"make_faults: chain {chain['index']} cell {position} ({name}) is copied by {follower} "
          f"on chain {owner[follower]} at every core_clk capture")

    # Swap it with the nearest cell whose loaded state differs in a core_clk capture of these patterns
    patterns = make_patterns(chains, args.patterns, len(functional_inputs(stil, chains)), args.seed)
    number = chains.index(chain)
    partner = None
    for other in sorted(range(chain["length"]), key=lambda other: abs(other - position)):
        if other == position or chain["cells"][other][0] == follower:
            continue
        differing = [count + 1 for count, pattern in enumerate(patterns) if pattern["clock"] == "core_clk"
                     and pattern["states"][number][other] != pattern["states"][number][position]]
        if differing:
            partner = other
            break
    if partner is None:
        fail("no cell of the chain differs from the picked cell in a core_clk capture")
    first, second = chain["cells"][position][0], chain["cells"][partner][0]

    def swap(line, words):
        if words[2] == first:
            return f"cell {words[1]} {second} {words[3]}"
        if words[2] == second:
            return f"cell {words[1]} {first} {words[3]}"
        return line

    write_chain_file(args.chain_file, out / "swapped_chains.txt", swap)
    print(f"make_faults: swapped_chains.txt exchanges cells {position} and {partner} of chain {chain['index']}, "
          f"loaded differently in patterns {', '.join(map(str, differing[:8]))}")

    # Flip the inversion of the same cell
    def flip(line, words):
        if words[2] == first:
            return f"cell {words[1]} {words[2]} {1 - int(words[3])}"
        return line

    write_chain_file(args.chain_file, out / "flipped_chains.txt", flip)
    print(f"make_faults: flipped_chains.txt turns the inversion of cell {position} of chain {chain['index']}")

    # Hold scan_en at 1 in every capture, and test_mode at 0 in the core_clk capture
    captures = [name for name in stil.procedures if name.startswith("capture_")]
    edit_procedures(args.stil, out / "capture_scan_en.stil", captures, '"scan_en" = 0;', '"scan_en" = 1;')
    print(f"make_faults: capture_scan_en.stil holds scan_en at 1 in {', '.join(captures)}")
    edit_procedures(args.stil, out / "capture_test_mode.stil", ["capture_core_clk"], '"test_mode" = 1;',
                    '"test_mode" = 0;')
    print("make_faults: capture_test_mode.stil holds test_mode at 0 in capture_core_clk")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""STIL test procedure of mammoth_dfe"""

import argparse
import pathlib
import re
import sys

TOP = "mammoth_dfe"
CLOCKS = ["core_clk", "fe_clk", "cfg_clk"]
RESETS = ["core_rst_n", "fe_rst_n", "cfg_rst_n"]
WAVEFORM_TABLE = "tester_cycle"
PORT = re.compile(r"^\s*(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*(//.*)?$")

# Tester cycle, in ns. The clocks rise 4 ns before the end of the cycle, so that inputs change 4 ns after
# the previous edge and outputs are strobed 9 ns after it, which are the 4.0 ns port budgets of test.
PERIOD = 10
INPUT_TIME = 0
STROBE_TIME = 5
CLOCK_RISE = 6
CLOCK_FALL = 8


def read_ports(path):
    """Return the ports of the top module in declaration order, one bit each, with their directions"""
    text = pathlib.Path(path).read_text()
    header = re.search(rf"module\s+{TOP}\b.*?\)\s*;", text, re.S)
    if not header:
        sys.exit(f"write_stil: no module {TOP} in {path}")
    ports = []
    for line in header.group(0).splitlines():
        match = PORT.match(line)
        if not match:
            continue
        direction, high, low, name = match.group(1), match.group(2), match.group(3), match.group(4)
        if high is None:
            ports.append((name, direction))
        else:
            step = 1 if int(high) >= int(low) else -1
            ports += [(f"{name}[{bit}]", direction) for bit in range(int(low), int(high) + step, step)]
    if not ports:
        sys.exit(f"write_stil: no ports read from {path}")
    return ports


def read_chain_file(path):
    """Return the generating netlist and the chains of a chain file, each with its cells and inversions"""
    source = None
    chains = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0].startswith("#"):
            match = re.search(r"from (\S+?);", line)
            if match and source is None:
                source = match.group(1)
            continue
        if words[0] == "chain" and len(words) == 7:
            chains.append({"index": int(words[1]), "clock": words[2], "scan_in": words[3], "scan_out": words[4],
                           "length": int(words[5]), "out_inversion": int(words[6]), "cells": []})
        elif words[0] == "cell" and len(words) == 4 and chains and int(words[1]) == len(chains[-1]["cells"]):
            if words[3] not in ("0", "1"):
                sys.exit(f"write_stil: {path} line {number}: inversion must be 0 or 1")
            chains[-1]["cells"].append((words[2], int(words[3])))
        else:
            sys.exit(f"write_stil: {path} line {number}: cannot read '{line}'")
    for chain in chains:
        if len(chain["cells"]) != chain["length"]:
            sys.exit(f"write_stil: chain {chain['index']} lists {len(chain['cells'])} cells, "
                     f"its length is {chain['length']}")
    if not chains:
        sys.exit(f"write_stil: no chains in {path}")
    return source, chains


def quoted(name):
    return f'"{name}"'


def group(names):
    return "'" + " + ".join(quoted(name) for name in names) + "'"


def scan_cells(chain):
    """List the cells from scan_in with a '!' wherever the data turns over on the way in"""
    words = []
    previous = 0
    for name, inversion in chain["cells"]:
        if inversion != previous:
            words.append("!")
        words.append(quoted(name))
        previous = inversion
    if chain["out_inversion"] != previous:
        words.append("!")
    return words


def wrap(words, indent, width=110):
    lines = []
    line = indent
    for word in words:
        if len(line) + len(word) + 1 > width and line.strip():
            lines.append(line.rstrip())
            line = indent
        line += word + " "
    lines.append(line.rstrip())
    return lines


def flush_bits(length):
    return ("0011" * (length // 4 + 1))[:length]


def chain_test(chains, longest):
    """Load the flush bits, then unload them while loading zeros"""
    first = []
    second = []
    for chain in chains:
        loaded = "0" * (longest - chain["length"]) + flush_bits(chain["length"])
        # The first bit in is the first out, turned by the chain's inversion
        held = loaded[longest - chain["length"]:]
        unloaded = "".join("LH"[int(bit) ^ chain["out_inversion"]] for bit in held)
        unloaded += "X" * (longest - chain["length"])
        first.append(f'      {quoted(chain["scan_in"])} = {loaded};')
        first.append(f'      {quoted(chain["scan_out"])} = {"X" * longest};')
        second.append(f'      {quoted(chain["scan_in"])} = {"0" * longest};')
        second.append(f'      {quoted(chain["scan_out"])} = {unloaded};')
    return first, second


def write_stil(chain_path, period, ports, source, chains):
    inputs = [name for name, direction in ports if direction == "input"]
    outputs = [name for name, direction in ports if direction == "output"]
    scan_inputs = [chain["scan_in"] for chain in chains]
    scan_outputs = [chain["scan_out"] for chain in chains]
    for name in CLOCKS + RESETS + ["scan_en", "test_mode"] + scan_inputs:
        if name not in inputs:
            sys.exit(f"write_stil: {name} is not an input of {TOP}")
    for name in scan_outputs:
        if name not in outputs:
            sys.exit(f"write_stil: {name} is not an output of {TOP}")
    for chain in chains:
        if chain["clock"] not in CLOCKS:
            sys.exit(f"write_stil: chain {chain['index']} has clock {chain['clock']}, not one of {', '.join(CLOCKS)}")
    control = set(CLOCKS + RESETS + ["scan_en", "test_mode"] + scan_inputs)
    functional_inputs = [name for name in inputs if name not in control]
    functional_outputs = [name for name in outputs if name not in scan_outputs]
    longest = max(chain["length"] for chain in chains)
    held = ["\"test_mode\" = 1;", "\"core_rst_n\" = 1;", "\"fe_rst_n\" = 1;", "\"cfg_rst_n\" = 1;"]

    text = ["STIL 1.0;", ""]

    # Header
    text += ["Header {",
             f'  Title "{TOP} scan test procedure";',
             f'  Source "{chain_path}";',
             "  History {",
             f"    Ann {{* Generated by scripts/write_stil.py from the chain file {chain_path}; do not edit *}}"]
    if source:
        text.append(f"    Ann {{* The chain file was traced from the netlist {source} *}}")
    text += [f"    Ann {{* At-speed period of core_clk for this grade: {period:g} ns *}}", "  }", "}", ""]

    # Signals
    text.append("Signals {")
    for name, direction in ports:
        attribute = " { ScanIn; }" if name in scan_inputs else " { ScanOut; }" if name in scan_outputs else ";"
        text.append(f"  {quoted(name)} {'In' if direction == 'input' else 'Out'}{attribute}")
    text += ["}", ""]

    # Signal groups
    groups = [("all_inputs", inputs), ("all_outputs", outputs), ("scan_inputs", scan_inputs),
              ("scan_outputs", scan_outputs), ("clocks", CLOCKS), ("resets", RESETS),
              ("functional_inputs", functional_inputs), ("functional_outputs", functional_outputs)]
    text.append("SignalGroups {")
    for name, members in groups:
        lines = wrap(group(members).split(" "), "    ")
        text.append(f"  {quoted(name)} =")
        text += lines[:-1] + [lines[-1] + ";"]
    text += ["}", ""]

    # Tester cycle
    text += ["Timing {",
             f"  WaveformTable {quoted(WAVEFORM_TABLE)} {{",
             f"    Period '{PERIOD}ns';",
             "    Waveforms {",
             f"      \"all_inputs\" {{ 01N {{ '{INPUT_TIME}ns' D/U/N; }} }}",
             f"      \"clocks\" {{ P {{ '0ns' D; '{CLOCK_RISE}ns' U; '{CLOCK_FALL}ns' D; }} }}",
             f"      \"all_outputs\" {{ X {{ '0ns' X; }} LHT {{ '0ns' X; '{STROBE_TIME}ns' L/H/T; }} }}",
             "    }", "  }", "}", ""]

    # Chains
    text.append("ScanStructures {")
    for chain in chains:
        text += [f"  ScanChain \"chain_{chain['index']}\" {{",
                 f"    ScanLength {chain['length']};",
                 f"    ScanIn {quoted(chain['scan_in'])};",
                 f"    ScanOut {quoted(chain['scan_out'])};",
                 f"    ScanInversion {chain['out_inversion']};",
                 "    ScanCells"]
        cells = wrap(scan_cells(chain), "      ")
        text += cells[:-1] + [cells[-1] + ";"]
        text += [f"    ScanMasterClock {quoted(chain['clock'])};", "  }"]
    text += ["}", ""]

    # Burst
    text += ['PatternBurst "mammoth_dfe_burst" {', '  PatList { "chain_test"; }', "}", "",
             "PatternExec {", '  PatternBurst "mammoth_dfe_burst";', "}", ""]

    # Procedures
    scan_data = "#" * len(chains)
    text += ["Procedures {",
             "  Ann {* A capture pulses the clock of one domain and holds the other two at 0, because the three clocks",
             "          are asynchronous. At-speed capture (launch on capture) applies to core_clk alone: the chip's",
             f"          clock controller gives two pulses {period:g} ns apart, the grade's period, and this 10 ns",
             "          procedure does not time them. *}",
             '  "load_unload" {',
             f"    W {quoted(WAVEFORM_TABLE)};",
             "    C { " + " ".join(held) + " \"scan_en\" = 1; \"clocks\" = 000; "
             f"\"scan_outputs\" = {'X' * len(chains)}; }}",
             f"    Shift {{ V {{ \"clocks\" = PPP; \"scan_inputs\" = {scan_data}; \"scan_outputs\" = {scan_data}; }} }}",
             "  }"]
    for clock in CLOCKS:
        pulses = "".join("P" if other == clock else "0" for other in CLOCKS)
        text += [f'  "capture_{clock}" {{',
                 f"    W {quoted(WAVEFORM_TABLE)};",
                 "    C { \"scan_outputs\" = " + "X" * len(chains) + "; }",
                 "    V { " + " ".join(held) + f" \"scan_en\" = 0; \"clocks\" = {pulses}; "
                 f"\"functional_inputs\" = \\r{len(functional_inputs)} #; }}",
                 "  }"]
    text += ["}", ""]

    # Test setup
    text += ["MacroDefs {",
             '  "test_setup" {',
             f"    W {quoted(WAVEFORM_TABLE)};",
             "    V { " + " ".join(held) + " \"scan_en\" = 0; \"clocks\" = 000; "
             f"\"scan_inputs\" = {'0' * len(chains)}; \"functional_inputs\" = \\r{len(functional_inputs)} 0; "
             f"\"all_outputs\" = \\r{len(outputs)} X; }}",
             "  }", "}", ""]

    # Chain test
    first, second = chain_test(chains, longest)
    text += ['Pattern "chain_test" {',
             f"  W {quoted(WAVEFORM_TABLE)};",
             '  Macro "test_setup";',
             '  Call "load_unload" {'] + first + ["  }", '  Call "load_unload" {'] + second + ["  }", "}"]
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description=f"Write the STIL test procedure of {TOP} from a chain file")
    parser.add_argument("chain_file")
    parser.add_argument("--grade-period-ns", type=float, required=True, help="functional period of core_clk")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl", default="rtl/mammoth_dfe.sv", help="source of the port list")
    args = parser.parse_args()
    if not pathlib.Path(args.chain_file).is_file():
        sys.exit(f"write_stil: no chain file at {args.chain_file}")
    if not 0 < args.grade_period_ns < PERIOD:
        sys.exit(f"write_stil: grade period {args.grade_period_ns} ns is not between 0 and {PERIOD} ns")

    ports = read_ports(args.rtl)
    source, chains = read_chain_file(args.chain_file)
    text = write_stil(args.chain_file, args.grade_period_ns, ports, source, chains)
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    cells = sum(chain["length"] for chain in chains)
    print(f"write_stil: {len(ports)} signals, {len(chains)} chains, {cells} cells, "
          f"at-speed period {args.grade_period_ns:g} ns, written to {out}")


if __name__ == "__main__":
    main()

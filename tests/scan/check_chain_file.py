#!/usr/bin/env python3
"""Chain file read-back"""

import argparse
import json
import pathlib
import re
import subprocess
import sys

from netlist import read_netlist
from trace_chains import TraceError, chain_file_lines, parse_domains, read_used, trace_chain, used_faults

CHAIN = re.compile(r"chain (\d+) (\w+) (scan_in\[\d+\]) (scan_out\[\d+\]) (\d+) ([01])")
CELL = re.compile(r"cell (\d+) (\S+) ([01])")
REPOSITORY = pathlib.Path(__file__).resolve().parents[2]


def say(text):
    print(f"check_chain_file: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def flow_domains():
    script = ("source flow/settings/scan.tcl; foreach {clock chains} $scan_chains "
              "{ lappend words $clock:[join $chains ,] }; puts [join $words]")
    result = subprocess.run(["tclsh"], input=script, text=True, capture_output=True, cwd=REPOSITORY)
    if result.returncode != 0 or not result.stdout.strip():
        fail(f"cannot read the chains by clock from flow/settings/scan.tcl: {result.stderr.strip()}")
    return result.stdout.strip()


def read_chain_file(path):
    """Return the header comments and the numbered chain and cell lines, failing on any other line"""
    header = []
    body = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            if body:
                fail(f"{path}:{number}: comment after the first chain")
            header.append(line)
        elif CHAIN.fullmatch(line) or CELL.fullmatch(line):
            body.append((number, line))
        else:
            fail(f"{path}:{number}: cannot parse '{line[:80]}'")
    return header, body


def main():
    parser = argparse.ArgumentParser(description="Compare a chain file with a fresh trace of its netlist")
    parser.add_argument("netlist")
    parser.add_argument("chain_file")
    parser.add_argument("--top", default="mammoth_dfe")
    parser.add_argument("--domains", help="expected clock of each chain, as 'core_clk:0-5 fe_clk:6'; "
                        "by default from the flow's scan settings")
    parser.add_argument("--used", help="table of the spares that the stepping uses")
    parser.add_argument("--reference", help="the tracer's JSON file of the layout before the stepping")
    args = parser.parse_args()

    # Read the chain file
    netlist_path = pathlib.Path(args.netlist)
    chain_path = pathlib.Path(args.chain_file)
    for path in (netlist_path, chain_path):
        if not path.is_file():
            fail(f"no file at {path}")
    header, body = read_chain_file(chain_path)
    if not any("generated" in line.lower() and "do not edit" in line.lower() for line in header):
        fail(f"{chain_path} has no header saying that it is generated and must not be edited")
    if not body:
        fail(f"{chain_path} holds no chain")
    source = next((line for line in header if " from " in line), "")
    say(f"{chain_path}: {len(body)} lines, header '{source.lstrip('# ')}'")

    # Trace the netlist afresh
    say(f"reading {netlist_path}")
    try:
        netlist = read_netlist(netlist_path, args.top)
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read {netlist_path}: {error}")
    expected = parse_domains(args.domains or flow_domains())
    chains = []
    owner = {}
    clock_cache = {}
    faults = []
    for index in sorted(expected):
        try:
            chains.append(trace_chain(netlist, index, owner, clock_cache))
        except TraceError as error:
            faults.append(str(error))
    for chain in chains:
        if chain["clock"] != expected[chain["index"]]:
            faults.append(f"chain {chain['index']}: clocked by {chain['clock']}, expected {expected[chain['index']]}")
    if args.used:
        try:
            used = read_used(args.used)
            reference = json.loads(pathlib.Path(args.reference).read_text()) if args.reference else None
        except (OSError, ValueError) as error:
            fail(f"cannot read the used table or the reference: {error}")
        _, more = used_faults(chains, owner, netlist, used, reference)
        faults += more
    try:
        fresh = chain_file_lines(netlist, chains)
    except TraceError as error:
        faults.append(str(error))
    if faults:
        for fault in faults:
            say(f"FAULT {fault}")
        fail(f"the fresh trace of {netlist_path} has {len(faults)} faults")
    say(f"traced {len(chains)} chains, {sum(chain['length'] for chain in chains)} flops")

    # Compare line by line, and name the first differences of each chain
    differences = []
    per_chain = {}
    chain_of_line = None
    for position in range(max(len(fresh), len(body))):
        want = fresh[position] if position < len(fresh) else None
        number, got = body[position] if position < len(body) else (None, None)
        if want and want.startswith("chain "):
            chain_of_line = want.split()[1]
        if want == got:
            continue
        per_chain[chain_of_line] = per_chain.get(chain_of_line, 0) + 1
        where = f"line {number}" if number else "end of file"
        differences.append(f"chain {chain_of_line}, {where}: file has '{got or 'nothing'}', trace gives "
                           f"'{want or 'nothing'}'")
    file_chains = {line.split()[1] for _, line in body if line.startswith("chain ")}
    missing = sorted(str(index) for index in expected if str(index) not in file_chains)
    if missing:
        differences.insert(0, f"chains missing from the file: {', '.join(missing)}")
    for chain in chains:
        compared = [line for line in fresh if line.startswith(f"chain {chain['index']} ")][0].split()
        count = per_chain.get(str(chain["index"]), 0)
        state = "missing" if str(chain["index"]) in missing else f"{count} lines differ" if count else "matches"
        say(f"chain {chain['index']} {compared[2]} {compared[5]} flops, out inversion {compared[6]}: {state}")
    for difference in differences[:10]:
        say(f"DIFFERENCE {difference}")
    if differences:
        fail(f"{chain_path} differs from the trace of {netlist_path} in {len(differences)} lines")
    say(f"PASS {chain_path} matches the trace of {netlist_path} in all {len(body)} lines")


if __name__ == "__main__":
    main()

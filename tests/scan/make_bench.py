#!/usr/bin/env python3
"""Scan shift testbench inputs"""

import argparse
import json
import os
import pathlib
import random
import re
import sys

KIT_SUFFIX = "_ASAP7_75t_R"
CELL = re.compile(r"^(\w+)_ASAP7_75t_(\w+)$")
DEFINITION = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)


def read_kit(folder):
    """Collect the modules and primitives of the kit's behavioural models, the first of each name"""
    modules = {}
    primitives = {}
    # Skip the flow's stand-in flops, because the kit's own models cover them
    for path in sorted(folder.glob("*.v")):
        if path.name == "dff.v":
            continue
        for match in DEFINITION.finditer(path.read_text()):
            table = modules if match.group(1) == "module" else primitives
            table.setdefault(match.group(2), match.group(0))
    return modules, primitives


def delay_output(cell, model):
    # Give each flop 10 ps from clock to output. Cells and clock trees have no delay here, and the delay
    # keeps a flop late in its tree from taking its neighbour's new output, whatever order the simulator
    # takes within a time step.
    model, count = re.subn(r"\bbuf\s*\((QN?),", r"buf #(0.01) (\1,", model)
    if count != 1:
        sys.exit(f"make_bench: cannot find the output buffer of {cell}")
    return model


def write_cells(cells, kit_folder, model_folder, target):
    """Write the kit models of the used cells under their flavour's names, and list the macro models"""
    modules, primitives = read_kit(kit_folder)
    if not modules:
        sys.exit(f"make_bench: no cell models in {kit_folder}")
    text = ["`timescale 1ns/10ps", "`celldefine"]
    text.extend(primitives.values())
    macros = []
    missing = []
    for cell in cells:
        match = CELL.match(cell)
        kit_name = f"{match.group(1)}{KIT_SUFFIX}" if match else None
        if kit_name in modules:
            model = re.sub(rf"\bmodule\s+{kit_name}\b", f"module {cell}", modules[kit_name], count=1)
            if re.match(r"(SDF|DFF)", match.group(1)):
                model = delay_output(cell, model)
            text.append(model)
            continue
        models = [path for path in (model_folder / f"{cell}.sv", model_folder / f"{cell}.v") if path.is_file()]
        if models:
            macros.append(models[0])
        else:
            missing.append(cell)
    if missing:
        sys.exit(f"make_bench: no model for {', '.join(missing)}")
    text.append("`endcelldefine")
    target.write_text("\n\n".join(text) + "\n")
    return macros


def make_pattern(seed, bits):
    """Return a flush sequence, walking ones and zeros, then random bits"""
    pattern = [0, 0, 1, 1] * 8
    for gap in range(1, 17):
        pattern += [1] + [0] * gap
    for gap in range(1, 17):
        pattern += [0] + [1] * gap
    generator = random.Random(seed)
    pattern += [generator.getrandbits(1) for _ in range(bits - len(pattern))]
    return pattern[:bits]


def sv_array(values):
    return "'{" + ", ".join(values) + "}"


def write_header(chains, bits, seed, target):
    """Write the chain table and the patterns as constants for the testbench"""
    lines = [f"localparam int CHAINS = {len(chains)};",
             f"localparam int PATTERN_BITS = {bits};",
             f"localparam int LONGEST = {max(chain['length'] for chain in chains)};",
             f"localparam int INDEX [CHAINS] = {sv_array(str(chain['index']) for chain in chains)};",
             f"localparam int LENGTH [CHAINS] = {sv_array(str(chain['length']) for chain in chains)};",
             f"localparam bit INVERTED [CHAINS] = {sv_array(str(chain['inverted']) for chain in chains)};",
             f"localparam string CLOCK [CHAINS] = {sv_array(chr(34) + chain['clock'] + chr(34) for chain in chains)};"]
    patterns = []
    for chain in chains:
        value = 0
        for position, bit in enumerate(make_pattern(seed * 1000 + chain["index"], bits)):
            value |= bit << position
        patterns.append(f"\n    {bits}'h{value:x}")
    lines.append(f"localparam bit [PATTERN_BITS-1:0] PATTERN [CHAINS] = {sv_array(patterns)};")
    target.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the cell models, chain table and source list of the scan shift testbench")
    parser.add_argument("chains", help="the tracer's JSON file")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--models", default="rtl/models", help="folder of the macro models")
    parser.add_argument("--extra-bits", type=int, default=64, help="pattern bits beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    record = json.loads(pathlib.Path(args.chains).read_text())
    chains = record["chains"]
    if not chains:
        sys.exit("make_bench: no chains to shift")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Write the models, the chain table and the source list
    macros = write_cells(record["cells"], pathlib.Path(args.kit), pathlib.Path(args.models), out / "cells.v")
    bits = max(chain["length"] for chain in chains) + args.extra_bits
    write_header(chains, bits, args.seed, out / "scan_chains.svh")
    bench = pathlib.Path(__file__).resolve().parent / "scan_shift_tb.sv"
    sources = [out / "cells.v", *macros, pathlib.Path(record["netlist"]), bench]
    (out / "sources.f").write_text(f"+incdir+{out.resolve()}\n" + "".join(f"{path.resolve()}\n" for path in sources))
    print(f"make_bench: {len(record['cells'])} cell types, {len(macros)} macro models, "
          f"{len(chains)} chains, {bits} pattern bits each, files in {out}")


if __name__ == "__main__":
    main()

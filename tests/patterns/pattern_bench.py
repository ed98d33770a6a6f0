#!/usr/bin/env python3
"""Pattern simulation testbench inputs"""

import argparse
import os
import pathlib
import random
import re
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "scan"))
sys.path.insert(0, str(HERE))

import netlist as netlist_reader  # noqa: E402
from make_bench import CELL, KIT_SUFFIX, delay_output, read_kit  # noqa: E402
from stil import PULSE, Stil, StilError  # noqa: E402

TOP = "mammoth_dfe"
BIT = re.compile(r"^(\w+)\[(\d+)\]$")
# Core captures come four times in every six, because six of the eight chains are on core_clk
ROTATION = ["core_clk", "fe_clk", "core_clk", "core_clk", "cfg_clk", "core_clk"]
# Capture state of the specification, which the reference copy applies
REFERENCE_CAPTURE = {"test_mode": 1, "scan_en": 0, "reset": 1}


def fail(message):
    sys.exit(f"pattern_bench: {message}")


def read_chain_file(path):
    """Return the chains of a chain file: clock, ports, length, out inversion and (instance, inversion) cells"""
    if not pathlib.Path(path).is_file():
        fail(f"no chain file at {path}")
    chains = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 7 and words[1].isdigit() and words[5].isdigit() \
                and words[6] in ("0", "1"):
            chains.append({"index": int(words[1]), "clock": words[2], "scan_in": words[3], "scan_out": words[4],
                           "length": int(words[5]), "out_inversion": int(words[6]), "cells": []})
        elif words[0] == "cell" and len(words) == 4 and chains and words[1] == str(len(chains[-1]["cells"])) \
                and words[3] in ("0", "1"):
            chains[-1]["cells"].append((words[2], int(words[3])))
        else:
            fail(f"{path} line {number}: cannot read '{line}'")
    if not chains:
        fail(f"no chains in {path}")
    names = set()
    for chain in chains:
        if len(chain["cells"]) != chain["length"] or chain["length"] == 0:
            fail(f"chain {chain['index']} lists {len(chain['cells'])} cells for a length of {chain['length']}")
        for name, _ in chain["cells"]:
            if name in names:
                fail(f"{name} is listed twice")
            names.add(name)
    return chains


def procedure_values(stil, chains):
    """Read the shift, capture and setup values that the testbench applies"""
    clocks = stil.members("clocks")
    resets = stil.members("resets")
    scan_inputs = [chain["scan_in"] for chain in chains]
    for name in ["test_mode", "scan_en"] + scan_inputs:
        if stil.signals.get(name) != "In":
            raise StilError(f"{name} is not an input signal")

    def controls(vector, where):
        values = {"test_mode": stil.level(vector, "test_mode"), "scan_en": stil.level(vector, "scan_en"),
                  "reset": [stil.level(vector, name) for name in resets],
                  "pulse": [stil.level(vector, name) == PULSE for name in clocks]}
        for name in ("test_mode", "scan_en"):
            if values[name] not in (0, 1, "X"):
                raise StilError(f"{where}: {name} is {values[name]}, not a level")
        if any(value not in (0, 1, "X") for value in values["reset"]):
            raise StilError(f"{where}: a reset is not held at a level")
        return values

    # Shift
    shifts = [vector for vector in stil.run("load_unload") if vector["shift"]]
    if len(shifts) != 1:
        raise StilError(f"load_unload has {len(shifts)} shift vectors, the testbench applies one")
    shift = controls(shifts[0], "load_unload")
    for chain in chains:
        for name in (chain["scan_in"], chain["scan_out"]):
            if shifts[0]["values"].get(name) != "#":
                raise StilError(f"load_unload does not take {name} as scan data")
    shift_times = timing(stil, shifts[0], clocks, shift["pulse"])

    # Captures
    captures = []
    for clock in clocks:
        name = f"capture_{clock}"
        vectors = stil.run(name)
        if len(vectors) != 1:
            raise StilError(f"{name} has {len(vectors)} vectors, the testbench applies one")
        values = controls(vectors[0], name)
        functional = [signal for signal in functional_inputs(stil, chains)
                      if vectors[0]["values"].get(signal) != "#"]
        if functional:
            raise StilError(f"{name} does not take {functional[0]} from the pattern")
        values["scan_in"] = []
        for signal in scan_inputs:
            level = stil.level(vectors[0], signal) if signal in vectors[0]["values"] else "X"
            values["scan_in"].append("X" if level in ("#", PULSE) else level)
        values.update(name=name, clock=clock)
        if timing(stil, vectors[0], clocks, values["pulse"]) != shift_times:
            raise StilError(f"{name} uses other times than load_unload")
        captures.append(values)

    # Setup
    vectors = stil.run("test_setup")
    if not vectors:
        raise StilError("test_setup applies no vector")
    setup = controls(vectors[-1], "test_setup")
    if any(setup["pulse"]):
        raise StilError("test_setup pulses a clock")
    return {"clocks": clocks, "resets": resets, "shift": shift, "captures": captures, "setup": setup,
            "times": shift_times}


def timing(stil, vector, clocks, pulses):
    """Return the period, input time, strobe time and clock edges of a vector"""
    table = stil.tables[vector["table"]]
    pulsed = [clock for clock, pulse in zip(clocks, pulses) if pulse]
    edges = set()
    for clock in pulsed:
        events = stil.times(vector, clock)
        rise = [time for time, event in events if event == "U"]
        fall = [time for time, event in events if event == "D" and rise and time > rise[0]]
        edges.add((rise[0], fall[0]))
    if len(edges) > 1:
        raise StilError("the pulsed clocks have different edges")
    strobes = {time for signal, waves in table["waves"].items() if stil.signals[signal] == "Out"
               for character in "LH" for time, event in waves.get(character, []) if event == character}
    drives = {time for signal, waves in table["waves"].items() if stil.signals[signal] == "In"
              for character in "01" for time, event in waves.get(character, []) if event in "DU"}
    if len(strobes) != 1 or len(drives) != 1:
        raise StilError("the table needs one strobe time and one input time")
    rise, fall = edges.pop() if edges else (None, None)
    times = {"period": table["period"], "input": drives.pop(), "strobe": strobes.pop(), "rise": rise, "fall": fall}
    if rise is not None and not times["input"] <= times["strobe"] < rise < fall < times["period"]:
        raise StilError("the testbench needs inputs, then the strobe, then the clock pulse within the period")
    return times


def functional_inputs(stil, chains):
    control = set(stil.members("clocks") + stil.members("resets") + ["test_mode", "scan_en"])
    control.update(chain["scan_in"] for chain in chains)
    return [name for name, direction in stil.signals.items() if direction == "In" and name not in control]


def ports_of(names):
    """Group signal bits by port: name -> list of bit indices, or None for a single bit"""
    ports = {}
    for name in names:
        match = BIT.match(name)
        if match:
            ports.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            ports[name] = None
    return ports


def sv_bits(values):
    return "'{" + ", ".join("1'bx" if value == "X" else f"1'b{value}" for value in values) + "}"


def write_cells(cells, deposit_cells, kit_folder, model_folder, target):
    """Write the kit models of the used cells, and a twin of each chain flop type whose state can be set"""
    modules, primitives = read_kit(kit_folder)
    if not modules:
        fail(f"no cell models in {kit_folder}")
    text = ["`timescale 1ns/10ps", "`celldefine"]
    text.extend(primitives.values())
    macros = []
    missing = []
    for cell in sorted(cells):
        match = CELL.match(cell)
        kit_name = f"{match.group(1)}{KIT_SUFFIX}" if match else None
        if kit_name in modules:
            model = re.sub(rf"\bmodule\s+{kit_name}\b", f"module {cell}", modules[kit_name], count=1)
            if re.match(r"(SDF|DFF)", match.group(1)):
                model = delay_output(cell, model)
            text.append(model)
            if cell in deposit_cells:
                text.append(deposit_twin(cell, model))
            continue
        models = [path for path in (model_folder / f"{cell}.sv", model_folder / f"{cell}.v") if path.is_file()]
        if models:
            macros.append(models[0])
        else:
            missing.append(cell)
    if missing:
        fail(f"no model for {', '.join(missing)}")
    text.append("`endcelldefine")
    target.write_text("\n\n".join(text) + "\n")
    return macros


def deposit_twin(cell, model):
    # Give a chain flop of the reference copy ports to set and read its state. The kit keeps the state in a
    # primitive, which cannot be written, so a loaded value drives QN in its place until the next clock edge.
    # Ports, not hierarchical names, carry the states, because the simulator slows down a hundredfold when the
    # testbench reaches into thousands of cells.
    header = "(QN, D, SE, SI, CLK);"
    output = re.search(r"buf #\(0\.01\) \(QN, (\w+)\);", model)
    if header not in model or not output:
        fail(f"cannot make a loadable twin of {cell}")
    twin = model[:output.start()] + (
        "reg deposited = 1'b0;\n\treg deposit_qn;\n"
        "\talways @(posedge LOAD) begin\n\t\tdeposit_qn = ~VALUE;\n\t\tdeposited = 1'b1;\n\tend\n"
        "\talways @(posedge CLK) deposited <= 1'b0;\n"
        f"\twire state_qn = deposited ? deposit_qn : {output.group(1)};\n"
        "\tbuf #(0.01) (QN, state_qn);\n\tnot (STATE, QN);") + model[output.end():]
    twin = twin.replace(header, "(QN, D, SE, SI, CLK, LOAD, VALUE, STATE);\n\tinput LOAD, VALUE;\n\toutput STATE;", 1)
    return re.sub(rf"\bmodule\s+{re.escape(cell)}\b", f"module {cell}_load", twin, count=1)


def write_unknown_macros(model_files, target):
    """Write a twin of each macro model whose read data are always unknown"""
    text = []
    for path in model_files:
        source = pathlib.Path(path).read_text()
        header = re.search(r"module\s+(\w+)\s*\((.*?)\);", source, re.S)
        if not header or "rdata_out" not in header.group(2):
            fail(f"cannot read the ports of the macro model {path}")
        text.append(f"module {header.group(1)}_unknown ({header.group(2)});\n  assign rdata_out = 'x;\nendmodule")
    target.write_text("\n\n".join(text) + "\n")


def write_reference_netlist(path, chains, target):
    """Copy the netlist as the reference module, each chain flop replaced by its loadable twin"""
    index = {}
    for chain in chains:
        for name, _ in chain["cells"]:
            index[name] = len(index)
    text = pathlib.Path(path).read_text()
    header = re.search(rf"^module\s+{TOP}\s*\(", text, re.M)
    if not header:
        fail(f"no module {TOP} in {path}")
    found = set()

    def twin(match):
        cell, instance = match.group(1), match.group(2)
        name = instance[1:].rstrip() if instance.startswith("\\") else instance
        if cell.startswith("fakeregfile"):
            return f" {cell}_unknown {instance} ("
        if name not in index:
            return match.group(0)
        found.add(name)
        bit = index[name]
        return f" {cell}_load {instance} (.LOAD(deposit_load), .VALUE(deposit_value[{bit}]), .STATE(state[{bit}]),\n    "

    body = re.sub(r"^ *(SDFH\w+|fakeregfile\w+) +(\\\S+ |\w+) *\(", twin, text[header.end():], flags=re.M)
    missing = [name for name in index if name not in found]
    if missing:
        fail(f"{len(missing)} cells of the chain file are not scan flops of the netlist, first {missing[0]}")

    # Put the new ports first in the list, and declare them after it
    last = len(index) - 1
    head_end = body.index(");") + 2
    declarations = f"\n input deposit_load;\n input [{last}:0] deposit_value;\n output [{last}:0] state;"
    target.write_text(f"module {TOP}_reference (deposit_load, deposit_value, state,\n    "
                      + body[:head_end] + declarations + body[head_end:])
    return len(index)


def make_patterns(chains, count, width, seed):
    """Return the cell states, functional inputs and capture of each pattern"""
    generator = random.Random(seed)
    patterns = []
    for number in range(count):
        states = [[generator.getrandbits(1) for _ in range(chain["length"])] for chain in chains]
        inputs = [generator.getrandbits(1) for _ in range(width)]
        patterns.append({"states": states, "inputs": inputs, "clock": ROTATION[number % len(ROTATION)]})
    return patterns


def load_stream(chain, states, longest):
    """Return the scan_in bit of each shift cycle that leaves each cell holding its state"""
    # The last bit in goes to cell 0, nearest scan_in
    stream = [state ^ inversion for state, (_, inversion) in zip(states, chain["cells"])]
    return [0] * (longest - chain["length"]) + stream[::-1]


def flush_stream(longest):
    return [int(bit) for bit in ("0011" * (longest // 4 + 1))[:longest]]


def bits_line(bits, width):
    # $readmemb puts the first character in the top bit, so write the last cycle first
    return "".join(str(bit) for bit in reversed(list(bits) + [0] * (width - len(bits))))


def write_memories(chains, patterns, longest, out):
    streams = [bits_line(flush_stream(longest), longest) for _ in chains]
    states = []
    for pattern in patterns:
        streams += [bits_line(load_stream(chain, pattern["states"][position], longest), longest)
                    for position, chain in enumerate(chains)]
        states += [bits_line(pattern["states"][position], longest) for position in range(len(chains))]
    streams += ["0" * longest for _ in chains]
    (out / "streams.mem").write_text("\n".join(streams) + "\n")
    (out / "states.mem").write_text("\n".join(states) + "\n")
    (out / "inputs.mem").write_text("\n".join(bits_line(pattern["inputs"], len(pattern["inputs"]))
                                              for pattern in patterns) + "\n")


def write_setup(chains, values, patterns, width, longest, out):
    captures = values["captures"]
    clocks = values["clocks"]
    capture_of = [next(index for index, capture in enumerate(captures) if capture["clock"] == pattern["clock"])
                  for pattern in patterns]
    names = lambda items: "'{" + ", ".join(f'"{item}"' for item in items) + "}"
    inversions = [f"\n    {longest}'b{bits_line([inversion for _, inversion in chain['cells']], longest)}"
                  for chain in chains]
    shift, setup = values["shift"], values["setup"]
    times = values["times"]
    lines = [f'localparam string FOLDER = "{out.resolve()}";',
             f"localparam int CHAINS = {len(chains)};",
             f"localparam int SCAN_PORTS = {max(chain['index'] for chain in chains) + 1};",
             f"localparam int LONGEST = {longest};",
             f"localparam int PATTERNS = {len(patterns)};",
             f"localparam int FUNCTIONAL = {width};",
             f"localparam int CLOCKS = {len(clocks)};",
             f"localparam int RESETS = {len(values['resets'])};",
             f"localparam int CAPTURES = {len(captures)};",
             f"localparam realtime PERIOD = {times['period']}ns;",
             f"localparam realtime INPUT_AT = {times['input']}ns;",
             f"localparam realtime STROBE_AT = {times['strobe']}ns;",
             f"localparam realtime RISE_AT = {times['rise']}ns;",
             f"localparam realtime FALL_AT = {times['fall']}ns;",
             f"localparam int PORT [CHAINS] = '{{{', '.join(str(chain['index']) for chain in chains)}}};",
             f"localparam int CELLS = {sum(chain['length'] for chain in chains)};",
             f"localparam int OFFSET [CHAINS] = '{{{', '.join(str(sum(c['length'] for c in chains[:n])) for n in range(len(chains)))}}};",
             f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(chain['length']) for chain in chains)}}};",
             f"localparam bit OUT_INVERSION [CHAINS] = '{{{', '.join(str(chain['out_inversion']) for chain in chains)}}};",
             f"localparam string CHAIN_CLOCK [CHAINS] = {names(chain['clock'] for chain in chains)};",
             f"localparam bit [LONGEST-1:0] CELL_INVERSION [CHAINS] = '{{{', '.join(inversions)}}};",
             f"localparam string CLOCK_NAME [CLOCKS] = {names(clocks)};",
             f"localparam logic SETUP_TEST_MODE = {sv_bits([setup['test_mode']])[2:-1]};",
             f"localparam logic SETUP_SCAN_EN = {sv_bits([setup['scan_en']])[2:-1]};",
             f"localparam logic SETUP_RESET [RESETS] = {sv_bits(setup['reset'])};",
             f"localparam logic SHIFT_TEST_MODE = {sv_bits([shift['test_mode']])[2:-1]};",
             f"localparam logic SHIFT_SCAN_EN = {sv_bits([shift['scan_en']])[2:-1]};",
             f"localparam logic SHIFT_RESET [RESETS] = {sv_bits(shift['reset'])};",
             f"localparam bit SHIFT_PULSE [CLOCKS] = {sv_bits([int(pulse) for pulse in shift['pulse']])};",
             f"localparam string CAPTURE_NAME [CAPTURES] = {names(capture['name'] for capture in captures)};",
             f"localparam logic CAPTURE_TEST_MODE [CAPTURES] = {sv_bits([c['test_mode'] for c in captures])};",
             f"localparam logic CAPTURE_SCAN_EN [CAPTURES] = {sv_bits([c['scan_en'] for c in captures])};",
             "localparam logic CAPTURE_RESET [CAPTURES][RESETS] = '{"
             + ", ".join(sv_bits(c["reset"]) for c in captures) + "};",
             "localparam bit CAPTURE_PULSE [CAPTURES][CLOCKS] = '{"
             + ", ".join(sv_bits([int(pulse) for pulse in c["pulse"]]) for c in captures) + "};",
             "localparam logic CAPTURE_SCAN_IN [CAPTURES][CHAINS] = '{"
             + ", ".join(sv_bits(c["scan_in"]) for c in captures) + "};",
             f"localparam int REFERENCE_CLOCK [CAPTURES] = '{{{', '.join(str(clocks.index(c['clock'])) for c in captures)}}};",
             f"localparam logic REFERENCE_TEST_MODE = 1'b{REFERENCE_CAPTURE['test_mode']};",
             f"localparam logic REFERENCE_SCAN_EN = 1'b{REFERENCE_CAPTURE['scan_en']};",
             f"localparam logic REFERENCE_RESET = 1'b{REFERENCE_CAPTURE['reset']};",
             f"localparam int CAPTURE_OF [PATTERNS] = '{{{', '.join(str(index) for index in capture_of)}}};"]
    (out / "pattern_setup.svh").write_text("\n".join(lines) + "\n")


def write_ports(stil, chains, values, functional, out):
    """Connect the two copies of the design: the tester's through the procedures, the reference's directly"""
    clocks, resets = values["clocks"], values["resets"]
    nets = {"tester": {}, "reference": {}}
    for copy, prefix in (("tester", ""), ("reference", "reference_")):
        table = nets[copy]
        table.update({name: f"functional[{position}]" for position, name in enumerate(functional)})
        table.update({name: f"{prefix}clock[{position}]" for position, name in enumerate(clocks)})
        table.update({name: f"{prefix}reset[{position}]" for position, name in enumerate(resets)})
        table.update(test_mode=f"{prefix}test_mode", scan_en=f"{prefix}scan_en")
        table.update({chain["scan_in"]: f"{prefix}scan_in[{chain['index']}]" for chain in chains})
    inputs = [name for name, direction in stil.signals.items() if direction == "In"]
    outputs = [name for name, direction in stil.signals.items() if direction == "Out"]
    scan_outputs = {chain["scan_out"] for chain in chains}
    if len(scan_outputs) != len(chains) or any(name not in outputs for name in scan_outputs):
        raise StilError("the chains' scan outputs are not distinct output signals")
    if any(BIT.match(name) is None or BIT.match(name).group(1) != "scan_out" for name in scan_outputs):
        raise StilError("the scan outputs are not bits of the port scan_out")

    def connections(copy):
        lines = []
        for port, bits in ports_of(inputs).items():
            if bits is None:
                lines.append(f"    .{port}({nets[copy][port]})")
            else:
                bus = ", ".join(nets[copy][f"{port}[{bit}]"] for bit in sorted(bits, reverse=True))
                lines.append(f"    .{port}({{{bus}}})")
        for port in ports_of(outputs):
            target = ("scan_out" if copy == "tester" else "reference_scan_out") if port == "scan_out" else ""
            lines.append(f"    .{port}({target})")
        return ",\n".join(lines)

    (out / "tester_ports.svh").write_text(f"  {TOP} tester (\n{connections('tester')}\n  );\n")
    (out / "reference_ports.svh").write_text(
        f"  {TOP}_reference reference (\n    .deposit_load(deposit_load),\n    .deposit_value(deposit_value),\n"
        f"    .state(reference_state),\n{connections('reference')}\n  );\n")


def main():
    parser = argparse.ArgumentParser(description="Write the pattern simulation testbench from a chain file and STIL")
    parser.add_argument("netlist")
    parser.add_argument("chain_file")
    parser.add_argument("stil")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--models", default="rtl/models")
    args = parser.parse_args()
    if args.patterns < 1:
        fail("at least one pattern is needed")
    for path in (args.netlist, args.stil):
        if not pathlib.Path(path).is_file():
            fail(f"no file at {path}")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read the chain file and the procedures
    chains = read_chain_file(args.chain_file)
    try:
        stil = Stil(pathlib.Path(args.stil).read_text())
        values = procedure_values(stil, chains)
        functional = functional_inputs(stil, chains)
    except StilError as error:
        fail(f"{args.stil}: {error}")
    shift = values["shift"]
    print(f"pattern_bench: load_unload holds test_mode {shift['test_mode']}, scan_en {shift['scan_en']}, "
          f"resets {''.join(str(value) for value in shift['reset'])}, pulses "
          f"{', '.join(clock for clock, pulse in zip(values['clocks'], shift['pulse']) if pulse) or 'no clock'}")
    for capture in values["captures"]:
        pulsed = [clock for clock, pulse in zip(values["clocks"], capture["pulse"]) if pulse]
        print(f"pattern_bench: {capture['name']} holds test_mode {capture['test_mode']}, scan_en {capture['scan_en']}, "
              f"resets {''.join(str(value) for value in capture['reset'])}, pulses {', '.join(pulsed) or 'no clock'}")

    # Check the chain file against the netlist
    design = netlist_reader.read_netlist(args.netlist, TOP)
    for chain in chains:
        if chain["clock"] not in values["clocks"]:
            fail(f"chain {chain['index']} is clocked by {chain['clock']}, which has no capture procedure")
        for name, _ in chain["cells"]:
            if not design.cells.get(name, "").startswith("SDFH"):
                fail(f"chain {chain['index']}: {name} is not a scan flop of the netlist")
    macros = sorted(name for name, cell in design.cells.items() if cell.startswith("fakeregfile"))

    # Write the models, the patterns and the testbench files
    cell_types = {cell for cell in design.cells.values() if cell != "ASSIGN"}
    chain_types = {design.cells[name] for chain in chains for name, _ in chain["cells"]}
    model_files = write_cells(cell_types, chain_types, pathlib.Path(args.kit), pathlib.Path(args.models),
                              out / "cells.v")
    write_unknown_macros(model_files, out / "macros_unknown.sv")
    write_reference_netlist(args.netlist, chains, out / "reference.v")
    longest = max(chain["length"] for chain in chains)
    patterns = make_patterns(chains, args.patterns, len(functional), args.seed)
    write_memories(chains, patterns, longest, out)
    write_setup(chains, values, patterns, len(functional), longest, out)
    write_ports(stil, chains, values, functional, out)
    bench = HERE / "pattern_tb.sv"
    runs = {"reference": ["+define+REFERENCE_RUN", out / "cells.v", out / "macros_unknown.sv", out / "reference.v",
                          bench],
            "tester": [out / "cells.v", *model_files, pathlib.Path(args.netlist), bench]}
    for run, sources in runs.items():
        (out / f"{run}.f").write_text(f"+incdir+{out.resolve()}\n" + "".join(
            f"{source}\n" if isinstance(source, str) else f"{source.resolve()}\n" for source in sources))
    counts = {clock: sum(pattern["clock"] == clock for pattern in patterns) for clock in values["clocks"]}
    print(f"pattern_bench: {len(chains)} chains, {sum(chain['length'] for chain in chains)} cells, {len(macros)} macros, "
          f"{args.patterns} patterns (captures {', '.join(f'{clock} {count}' for clock, count in counts.items())}), "
          f"{longest} shift cycles a load, seed {args.seed}, files in {out}")


if __name__ == "__main__":
    main()

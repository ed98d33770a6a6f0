#!/usr/bin/env python3
"""Macro read data in register cones"""

import argparse
import pathlib
import re
import sys
import textwrap
import time

REPOSITORY = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPOSITORY / "tests" / "scan"))
from netlist import read_netlist  # noqa: E402

SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
COMBINATIONAL = re.compile(r"(AND[2-5]|NAND[2-5]|OR[2-5]|NOR[2-5]|XOR2|XNOR2|AOI?\d+|OAI?\d+|A2O1A1I|A2O1A1O1I|"
                           r"O2A1O1I|BUF|HB[1-4]|INV|CKINVDC|MAJI?|FA|HA)x\w+")
SEQUENTIAL = re.compile(r"(DFFH|DFFL|DFFASRHQN|ASYNC_DFFH|SDFH|SDFL|DHL|DLL)\w*")
CLOCK_GATE = re.compile(r"ICGx\w+")
TIE = re.compile(r"TIE(HI|LO)x\w+")
PHYSICAL = re.compile(r"DECAPx\w+|FILLER\w*|TAPCELL\w*")
CELL_OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
MACROS = ("fakeregfile_128x64", "fakeregfile_64x64")
MACRO_COUNT = 9


class Failure(Exception):
    pass


def say(text):
    print(f"macro_unknowns: {text}", flush=True)


def model_outputs(name):
    """Return the output ports of a macro model as pin names, one per bit"""
    path = REPOSITORY / "rtl" / "models" / f"{name}.sv"
    if not path.is_file():
        raise Failure(f"no model of {name} at {path}")
    pins = []
    for high, low, port in re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)",
                                      path.read_text()):
        if high:
            pins += [f"{port}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
        else:
            pins.append(port)
    if not pins:
        raise Failure(f"the model {path} has no outputs")
    return pins


def cell_kind(cell):
    if cell in MACROS:
        return "macro"
    if cell == "ASSIGN":
        return "combinational"
    base = SUFFIX.sub("", cell)
    if base == cell:
        raise Failure(f"cell {cell} is neither a macro nor an ASAP7 cell")
    for kind, pattern in (("sequential", SEQUENTIAL), ("clock_gate", CLOCK_GATE), ("tie", TIE),
                          ("physical", PHYSICAL), ("combinational", COMBINATIONAL)):
        if pattern.fullmatch(base):
            return kind
    raise Failure(f"cell {cell} is of no known kind")


class Cones:
    """Which macros' read data each net depends on, through combinational cells"""

    def __init__(self, netlist, kinds, macro_pins, macro_index):
        self.netlist = netlist
        self.kinds = kinds
        self.macro_pins = macro_pins
        self.macro_index = macro_index
        self.mask = {}
        self.undriven = set()
        self.driver = {}
        for instance, pins in netlist.pins.items():
            outputs = macro_pins.get(netlist.cells[instance], CELL_OUTPUTS)
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.driver:
                        raise Failure(f"net {net} has two drivers, {self.driver[net][0]} and {instance}")
                    self.driver[net] = (instance, pin)

    def source(self, net):
        """Return the mask of a net that ends a cone, or None and the inputs of its combinational driver"""
        if net.startswith("const:") or net in self.netlist.inputs:
            return 0, None
        if net not in self.driver:
            self.undriven.add(net)
            return 0, None
        instance = self.driver[net][0]
        kind = self.kinds[instance]
        if kind == "macro":
            return 1 << self.macro_index[instance], None
        if kind != "combinational":
            return 0, None
        return None, [input_net for input_pin, input_net in self.netlist.pins[instance].items()
                      if input_pin not in CELL_OUTPUTS]

    def of(self, net):
        # Walk depth first without recursion, because adder chains are deep
        stack = [(net, None)]
        on_path = set()
        while stack:
            current, inputs = stack.pop()
            if current in self.mask:
                continue
            if inputs is not None:
                value = 0
                for input_net in inputs:
                    value |= self.mask[input_net]
                self.mask[current] = value
                on_path.discard(current)
                continue
            value, inputs = self.source(current)
            if inputs is None:
                self.mask[current] = value
                continue
            on_path.add(current)
            stack.append((current, inputs))
            for input_net in inputs:
                if input_net in on_path:
                    raise Failure(f"combinational loop through net {input_net}")
                if input_net not in self.mask:
                    stack.append((input_net, None))
        return self.mask[net]


def clock_gates_of(netlist, kinds, driver, net, cache, depth=0):
    """Return the clock gates between a clock net and its port, through buffers and inverters"""
    if net in cache:
        return cache[net]
    gates = frozenset()
    source = driver.get(net)
    if source is not None and depth < 256:
        cell = source[0]
        base = SUFFIX.sub("", netlist.cells[cell])
        if kinds[cell] == "clock_gate":
            gates = frozenset([cell]) | clock_gates_of(netlist, kinds, driver, netlist.pins[cell].get("CLK"), cache,
                                                       depth + 1)
        elif re.match(r"(BUF|HB|INV|CKINV|ASSIGN)", base):
            gates = clock_gates_of(netlist, kinds, driver, netlist.pins[cell].get("A"), cache, depth + 1)
    cache[net] = gates
    return gates


def register_name(instance):
    return re.sub(r"\$_\w+$", "", instance)


def ranges(values):
    values = sorted(values)
    parts = []
    start = previous = values[0]
    for value in values[1:] + [None]:
        if value is not None and value == previous + 1:
            previous = value
            continue
        parts.append(str(start) if start == previous else f"{start}:{previous}")
        if value is not None:
            start = previous = value
    return ",".join(parts)


def groups(names):
    """Fold names that differ only in their indices into lines like lane[0:15].coef_q[0:9]"""
    by_template = {}
    for name in names:
        template = re.sub(r"\[\d+\]", "[#]", name)
        indices = tuple(int(index) for index in re.findall(r"\[(\d+)\]", name))
        by_template.setdefault(template, []).append(tuple(frozenset([index]) for index in indices))
    lines = []
    for template, entries in sorted(by_template.items()):
        dimensions = len(entries[0])
        # Merge along each index in turn, last index first; each merge keeps the set an exact product
        for dimension in reversed(range(dimensions)):
            merged = {}
            for entry in entries:
                key = entry[:dimension] + entry[dimension + 1:]
                merged[key] = merged.get(key, frozenset()) | entry[dimension]
            entries = [key[:dimension] + (values,) + key[dimension:] for key, values in merged.items()]
        for entry in sorted(entries, key=lambda entry: [sorted(values) for values in entry]):
            text = template
            count = 1
            for values in entry:
                text = text.replace("[#]", f"[{ranges(values)}]", 1)
                count *= len(values)
            lines.append((text, count))
    return lines


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    line = lambda row: " ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def literal(lines):
    width = max(len(text) for text, _ in lines)
    return ["::", ""] + [f"   {text.ljust(width)}  {count}" for text, count in lines] + [""]


def write_rst(path, netlist_path, macros, cells, registers_of, gates_of, behind_of, all_registers, all_gates,
              all_behind, register_count, gate_count):
    title = "Macro read data in capture"
    text = ("The read data of the nine register-file macros depend on contents that no pattern sets, so they "
             "are unknown (X) in a four-state simulation of a capture. The tables count the registers whose D pin "
             "has a macro read-data bit in its combinational fan-in, and separately the clock gates whose enable "
             "has one, with the registers that those gates clock. The fan-in is traced through combinational "
             "cells and stops at register and macro outputs and at input ports. Constant inputs in test "
             "(scan_en 0 in capture, test_mode 1) are not applied, so a cone can hold a read bit that a "
             f"pattern blocks. The design has {register_count} registers, not counting the spare flip-flops "
             f"whose clock is tied, and {gate_count} clock gates.")
    lines = [title, "=" * len(title), "",
             f".. Generated by scripts/macro_unknowns.py from {netlist_path}; do not edit.", ""]
    lines += textwrap.wrap(text, 100) + [""]
    rows = [(f"``{name}``", cells[name], len(registers_of[name]), len(gates_of[name]), len(behind_of[name]))
            for name in macros]
    rows.append(("all macros (distinct)", "", len(all_registers), len(all_gates), len(all_behind)))
    lines += ["Counts", "------", ""]
    lines += table(("Macro", "Cell", "Registers (D)", "Clock gates (enable)", "Registers behind those gates"),
                   rows) + [""]
    lines += ["Registers by macro", "------------------", ""]
    lines += textwrap.wrap("Each line is a register name without its cell-type suffix and with its indices "
                           "folded into ranges (low:high), followed by the number of registers it stands for.",
                           100) + [""]
    for name in macros:
        heading = f"``{name}``"
        lines += [heading, "~" * len(heading), ""]
        if registers_of[name]:
            lines += [f"{len(registers_of[name])} registers with a read bit in their D cone:", ""]
            lines += literal(groups(register_name(register) for register in registers_of[name]))
        else:
            lines += ["No register has a read bit of this macro in its D cone.", ""]
        if gates_of[name]:
            lines += [f"{len(gates_of[name])} clock gates with a read bit in their enable cone, which clock "
                      f"{len(behind_of[name])} registers:", ""]
            lines += literal(groups(gates_of[name]))
    pathlib.Path(path).write_text("\n".join(lines).rstrip() + "\n")


def analyse(args):
    path = pathlib.Path(args.netlist)
    if not path.is_file():
        raise Failure(f"no netlist at {path}")
    say(f"reading {path}")
    try:
        netlist = read_netlist(path, args.top)
    except (ValueError, IndexError) as error:
        raise Failure(f"cannot read {path}: {error}")
    kinds = {instance: cell_kind(cell) for instance, cell in netlist.cells.items()}
    say(f"{len(netlist.cells)} cells, every one of a known kind")

    # Find the macros and their read-data pins
    macro_pins = {name: set(model_outputs(name)) for name in MACROS}
    macros = sorted(instance for instance, kind in kinds.items() if kind == "macro")
    if len(macros) != MACRO_COUNT:
        raise Failure(f"{len(macros)} instances of {' or '.join(MACROS)}, expected {MACRO_COUNT}")
    cells = {name: netlist.cells[name] for name in macros}
    for name in macros:
        missing = sorted(macro_pins[cells[name]] - set(netlist.pins[name]))
        if missing:
            raise Failure(f"macro {name} has {len(missing)} read-data pins unconnected, such as {missing[0]}")
        say(f"macro {name} ({cells[name]}), {len(macro_pins[cells[name]])} read-data pins")
    macro_index = {name: index for index, name in enumerate(macros)}
    cones = Cones(netlist, kinds, macro_pins, macro_index)

    # Pick the registers, leaving out spare flip-flops with a tied clock
    tied = lambda instance: kinds.get(cones.driver.get(netlist.pins[instance].get("CLK"), ("", ""))[0]) == "tie"
    sequential = [instance for instance, kind in kinds.items() if kind == "sequential"]
    registers = [instance for instance in sequential if not tied(instance)]
    gates = [instance for instance, kind in kinds.items() if kind == "clock_gate" and not tied(instance)]
    without_d = [instance for instance in registers if "D" not in netlist.pins[instance]]
    if without_d:
        raise Failure(f"{len(without_d)} clocked registers have no D pin connected, such as {without_d[0]}")
    say(f"{len(registers)} registers, {len(sequential) - len(registers)} spare flip-flops with a tied clock "
        f"left out, {len(gates)} clock gates")

    # Trace the D and enable cones
    registers_of = {name: [] for name in macros}
    gates_of = {name: [] for name in macros}
    all_registers = set()
    for count, instance in enumerate(sorted(registers), 1):
        mask = cones.of(netlist.pins[instance]["D"])
        for name in macros:
            if mask >> macro_index[name] & 1:
                registers_of[name].append(instance)
                all_registers.add(instance)
        if count % 2000 == 0:
            say(f"{count} of {len(registers)} D cones traced, {len(cones.mask)} nets resolved")
    for instance in sorted(gates):
        if "ENA" not in netlist.pins[instance]:
            raise Failure(f"clock gate {instance} has no ENA pin connected")
        mask = cones.of(netlist.pins[instance]["ENA"])
        for name in macros:
            if mask >> macro_index[name] & 1:
                gates_of[name].append(instance)
    all_gates = set().union(*gates_of.values())
    say(f"D and enable cones traced, {len(cones.mask)} nets resolved, {len(cones.undriven)} undriven nets "
        "in them")

    # Find the registers behind each gate
    cache = {}
    behind = {}
    for instance in registers:
        for gate in clock_gates_of(netlist, kinds, cones.driver, netlist.pins[instance].get("CLK"), cache):
            behind.setdefault(gate, set()).add(instance)
    behind_of = {name: set().union(*(behind.get(gate, set()) for gate in gates_of[name])) for name in macros}
    all_behind = set().union(*behind_of.values())
    say(f"{len(behind)} clock gates clock {len(set().union(*behind.values()))} registers")

    for name in macros:
        say(f"{name}: {len(registers_of[name])} registers, {len(gates_of[name])} clock gates with "
            f"{len(behind_of[name])} registers behind them")
    say(f"all macros: {len(all_registers)} distinct registers, {len(all_gates)} clock gates with "
        f"{len(all_behind)} registers behind them")
    if args.out:
        write_rst(args.out, args.netlist, macros, cells, registers_of, gates_of, behind_of, all_registers,
                  all_gates, all_behind, len(registers), len(gates))
        say(f"table in {args.out}")


def main():
    parser = argparse.ArgumentParser(description="Count the registers whose D cone holds macro read data")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="mammoth_dfe")
    parser.add_argument("--out", help="where to write the table as reStructuredText")
    args = parser.parse_args()
    start = time.time()
    try:
        analyse(args)
    except Failure as error:
        say(f"FAIL {error}")
        sys.exit(1)
    say(f"done in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()

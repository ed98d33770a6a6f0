# Read-back of the hand-off GDS
#
# Run by KLayout from the project's root: klayout -zz -r scripts/handoff_check_gds.py -rd handoff_dir=..

import re
import subprocess
import sys

import pya


def platform_settings():
    """Return the technology file, the top cell's name, the routing layers and the macro names."""
    script = """source flow/settings/platform.tcl
source flow/settings/synth.tcl
source flow/settings/route.tcl
puts $klayout_tech
puts $top
puts [list $route_bottom_layer $route_top_layer]
puts $macro_names
"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    lyt, top, layer_range, macros = result.stdout.splitlines()[:4]
    return lyt, top, layer_range.split(), macros.split()


def layer_numbers(lyt):
    """Return the GDS layer and datatype of each layer name in the technology's LEF/DEF map."""
    with open(lyt) as technology:
        text = technology.read()
    return {name: (int(layer), int(datatype)) for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}


def lef_die_and_pins(path):
    """Return the size and the pin names of the abstract."""
    size = None
    pins = []
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pins.append(words[1])
    return size, pins


def main():
    lyt, top_name, (bottom, top_layer), macro_names = platform_settings()
    numbers = layer_numbers(lyt)
    faults = []

    def fault(message):
        faults.append(message)
        print(f"handoff-check: FAULT {message}")

    # Read the stream
    gds_path = f"{handoff_dir}/{top_name}.gds"
    layout = pya.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        print(f"handoff-check: FAULT {gds_path} cannot be read: {error}")
        sys.exit(1)

    # Check the top cell and its box against the abstract's die
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        fault(f"top cells {tops}, not {top_name}")
        sys.exit(1)
    top = layout.top_cell()
    box = top.dbbox()
    size, pins = lef_die_and_pins(f"{handoff_dir}/{top_name}.lef")
    if size is None or box.left != 0 or box.bottom != 0 or abs(box.width() - size[0]) > 0.001 or abs(box.height() - size[1]) > 0.001:
        fault(f"bounding box {box} is not the die {size}")
    print(f"handoff-check: {top_name}.gds, top cell {top.name}, {box.width():.3f} x {box.height():.3f} um from the origin")

    # Check that every metal and via layer of the routing range holds shapes
    first = int(bottom[1:])
    last = int(top_layer[1:])
    names = [f"M{index}" for index in range(first, last + 1)] + [f"V{index}" for index in range(first, last)]
    counts = {}
    for name in names:
        index = layout.find_layer(*numbers[name])
        count = 0 if index is None else sum(1 for _ in top.begin_shapes_rec(index))
        counts[name] = count
        if not count:
            fault(f"no shapes on {name}")
    listed = ", ".join(f"{name} {count}" for name, count in counts.items())
    print(f"handoff-check: {len(layout.layer_infos())} layers, shapes on {listed}")

    # Check a label for every pin of the abstract
    labels = set()
    for info in layout.layer_infos():
        for shape in top.shapes(layout.layer(info)).each(pya.Shapes.STexts):
            labels.add(shape.text.string)
    missing = [pin for pin in pins if pin not in labels]
    if missing:
        fault(f"{len(missing)} pins without a label, such as {', '.join(missing[:5])}")
    print(f"handoff-check: labels for {len(pins) - len(missing)} of {len(pins)} pins")

    # Check the register-file macros, held as empty cells in place of their layout
    for name in macro_names:
        cell = layout.cell(name)
        placed = 0 if cell is None else sum(1 for _ in cell.each_parent_inst())
        if cell is None or not placed:
            fault(f"no placed cell {name}")
            continue
        kind = "an abstract without shapes" if cell.bbox().empty() else "a cell with shapes"
        print(f"handoff-check: {name}, {placed} instances, {kind}")

    if faults:
        print(f"handoff-check: {len(faults)} faults in {top_name}.gds")
        sys.exit(1)
    print(f"handoff-check: {top_name}.gds read back clean")


main()

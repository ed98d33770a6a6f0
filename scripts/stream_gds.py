# GDS stream of a routed DEF
#
# Run by KLayout from the project's root: klayout -zz -r scripts/stream_gds.py -rd def_file=.. -rd gds_file=..

import re
import subprocess
import sys

import pya


def platform_settings():
    """Return the technology file, LEF files, cell layouts and the pattern of cells without layout."""
    script = """source flow/settings/platform.tcl
puts $klayout_tech
puts [concat $tech_lef $cell_lefs $macro_lefs]
puts $cell_gds
puts $gds_allow_empty
"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    lyt, lefs, cell_files, allow_empty = result.stdout.splitlines()[:4]
    return lyt, lefs.split(), cell_files.split(), allow_empty


def lef_macros(paths):
    """Return the names of the macros that the LEF files define."""
    names = set()
    for path in paths:
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def main():
    lyt, lef_paths, cell_files, allow_empty = platform_settings()
    empty = re.compile(allow_empty)

    # Read the DEF with the kit's layer map and the LEF files named here, since the technology file
    # gives them relative to its own folder
    print(f"stream: reading {def_file}")
    technology = pya.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_paths
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Read the cell layouts
    cells = pya.Layout()
    for path in cell_files:
        print(f"stream: reading {path}")
        cells.read(path)

    # Replace each placed macro's abstract by its layout
    macros = lef_macros(lef_paths)
    replaced = 0
    abstract = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros:
            continue
        source = cells.cell(cell.name)
        if source is None:
            if empty.fullmatch(cell.name):
                abstract.append(cell.name)
            else:
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    if missing:
        print(f"stream: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
        sys.exit(1)
    print(f"stream: {replaced} cells from their layouts, {len(abstract)} kept as abstracts ({', '.join(sorted(abstract))})")

    layout.write(gds_file)
    print(f"stream: wrote {gds_file}, top cell {top.name}")


main()
